# Flagstone-TXDFE

Flagstone-TXDFE is the eight-chain transmit digital front end of a Wi-Fi 7 access-point radio, hardened as an ASAP7 macro at 900 MHz.
Each chain takes one complex Q1.15 sample per core cycle from a 256-bit AXI4-Stream, passes it through a memory-polynomial predistorter (three memory taps, 16 complex gains each, indexed by |x|^2) and drives two fourth-order error-feedback noise shapers that send a 5-bit code per rail to its DAC slice.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables in every chain, exchanges gain banks on a frame strobe, and reads back a capture of one chain from eight SRAMs.

The design has two levels: `txdfe_tile` (one chain, hardened once and placed eight times) and the top `txdfe` (stream feeders, control, capture memory, sync bus, DAC registers).
The specification is in `doc/`: the plan with floorplan and clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

![Release 1.0.2, routed (make signoff of da78e98 from an empty build folder): eight tiles in a row, the SRAMs and stream feeders in the top strip, the clock trunk, sync and DAC registers in the south strip](doc/images/txdfe_routed.png)

**Status: release 1.0.2 is the layout that `make signoff` of commit da78e98 builds from an empty build folder.** Both levels give SIGNOFF PASS on it with the record written from it (`runs/signoff.csv`, commit 1b48b11): the tile with 28 checks passed, the top with 30, in `make signoff` of commit 1b48b11 on that build (every stage's stamp kept, so only the sign-off runs, own checks, hand-off and pair timing ran again, with every own-check figure equal to the first run's). `signoff run --release` at 1b48b11 on the same build gives SIGNOFF PASS at both levels (tile 28 checks passed, top 30). Every own check passes but the plan's split of the clock insertion between the levels (a row of `signoff/pending`), and the hand-off views (GDS, LEF, the late and early Liberty models at SS, TT and FF, netlist, SPEF, SDC) are built from this layout and pass their check. The `make signoff` run from the empty build folder gave SIGNOFF FAIL at the top on the record alone, since the record was that of release 1.0.1 until it was written from this layout.

Release 1.0.2 differs from release 1.0.1 in three things:
- the RTL of the reset block: the AHB slave takes the core reset state from one register without a clear, `u_reset.core_ready`, behind its synchronizer (`rtl/txdfe_reset.sv`; Flagstone-TXDFE design review, section Defect of release 1.0 in the core reset state), and the interface states the edges at which the fabric side sees a core reset; `make reset-fanout` and `make reset-edges` run in CI and fail on the reset block before that register;
- the top's supply grid joins the M2 rails to the M7 stripes with via stacks of three cuts a layer (`flow/txdfe/pdn.tcl`), which leave M3 tracks under the stripes for the feeder rows' cells beneath them;
- the top's tree stage moves a clock leaf buffer that stands more than 40 um from its flip-flops to them, below the nearest node of its own tree (`flow/txdfe/clock_split.tcl`); it moves two leaves of the capture tree's first pair.

Releases 1.0 (commit e1129b8) and 1.0.1 (commit 2b452c5) have the defect of the reset block; their status, tables and open items are in `runs/earlier_releases.md`.
The runs that led to release 1.0.2 are in `runs/reset_state.rst` and `runs/layout_1_0_2.rst`, and every run is a row of `runs/runs.rst`.

## Targets and results of release 1.0.2

Every figure is from `make signoff` of commit da78e98 from an empty build folder ("da78e98" below, `runs/layout_1_0_2.rst`) unless the row names another run. Figures that rest on the SRAMs' typical-only view (the top's timing, power and drop) are estimates.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV, tile | 1.111 ns | setup slack +161.3 ps, TNS 0 (sign-off, routed and extracted) | tile sign-off, da78e98 |
| core clock, top | 1.111 ns | setup +46.1 ps at SS (`u_feeder.read_pointer[0]` to chain 7's read data across the top strip), `func` and `shift` at SS, TT, FF | top sign-off, da78e98 |
| hold at FF | 8 ps uncertainty | tile +4.2 ps; top +6.9 ps (`s_axis_tdata[237]` into the stream feeder); output hold +33.6 ps at FF | sign-off of both levels, da78e98 |
| flat timing across both levels | setup and hold met | `func` setup +46.1 ps at SS, hold +7.5 ps at FF; `shift` setup +679.7 ps, hold +9.6 ps; between the levels setup +206.2 ps, hold +7.5 ps | `make flat-timing`, da78e98 |
| core clock insertion, pin to any flip-flop | 600 ps (tile tree 250 ps) | 568.7 ps at SS, 393.7 ps at FF; tile trees 208.9 ps at SS; the top's flip-flops miss the plan's 300 ps (pending) | `make clock-insertion`, da78e98 |
| core clock skew | 100 ps (50 ps inside a level) | 82.5 ps at SS, 77.8 ps at FF over both levels; inside the top 63.8 and 77.8 ps (misses the plan's 50 ps, pending); inside the tile 38.3 and 22.4 ps; between the levels' means 13.7 and 20.5 ps | `make clock-insertion`, da78e98 |
| clock slew at TT | 60 ps (sign-off) | top 59.0 ps (at `u_dac_output.dac_code[37]`), tile 18.7 ps, no pin over | sign-off of both levels, da78e98 |
| tile utilization | 58% | 57.3% routed | `make level-figures`, da78e98 |
| channels between tiles | 12 um | 5.994 um, free of cells | `make level-figures`, da78e98 |
| SLVT share | 35% of cells | tile 13.1%, top 7.4% | `make level-figures`, da78e98 |
| static IR drop per rail | 3% (tile 1%, top 2%) | tile 0.168% VDD, 0.240% VSS; top 1.924% (at `clock_sram_6`) and 1.457%; both levels 2.092% and 1.697% (estimates) | sign-off and `make ir-total`, da78e98 |
| Liberty models within 10 ps of the routed level | 10 ps | tile 0.37, 0.36, 0.37 ps; macro 0.33, 0.33, 0.33 ps at SS, TT, FF | `make liberty-check`, da78e98 |
| scan shift through every chain | all chains | tile 2 of 2, top 17 of 17 (2,095 or 2,096 flip-flops a core chain, 80 in the fabric chain with `u_reset.core_ready`) | `make scan-sim-tile scan-sim-top`, da78e98 |
| no control output unknown after reset | four-state | passes (416 core edges, 2,897 output checks, 0 failed) | `make reset-sim`, da78e98 |
| fabric side of a core reset | the interface's edges | `make reset-fanout` and `make reset-edges` pass (12 checks), and fail on the reset block before the mend | CI, every run since 9ed1fc6 |
| stream beat to DAC code, throughput | 16 cycles, 8 samples a cycle | 14 cycles, 8 | bench in sign-off, da78e98 |
| power | (recorded) | top 79.15 mW at TT on the workload with the tiles' own runs (estimate), tile 2.972 mW | sign-off of both levels, da78e98 |
| cells | about 220,000 placed | 246,909 placed: 8 tiles of 28,568 and the top's own 18,365 (8,037 synthesized) | `make level-figures` and sign-off, da78e98 |
| hand-off views and the abutted pair | built, checked, timed | `make handoff-check` passes (and fails on its bad pin file); across the sync bus the east instance's `core_clk` may come from 546.7 ps before to 325.6 ps after the west one's; the east instance's drop under the same bump grid is 1.990% and 1.066% (`make ir-east`, estimates); the pair's drc is open with 5,501 M4.W.3 markers, all on the SRAMs' abstract pins (below) | `make handoff handoff-check pair-timing`, da78e98; `make ir-east` and `make pair-drc`, 1b48b11 on the same build |
| `make signoff` from an empty build folder | runs in one go | 8,630 s (2 h 24 min), with the top's stages up to route run twice at once for 45 min; status 1 from the record, then written, and the plan's clock split; again at 1b48b11 with every stage's stamp kept, 2,987 s, both levels SIGNOFF PASS, status 1 from the plan's clock split alone | da78e98 |

## What is closed and what is open

Closed for release 1.0.2 (commits 9ed1fc6 to the present):
- the defect of the reset block: the AHB slave acts on one registered sample of the core reset state, with the interface's edges for it (the fabric side sees a core reset from the second `ahb_hclk` edge after the assertion to the third after the release), the SDC reasons, integration notes and sign-off crossing entries of every path from `core_rst_n` and `ahb_hresetn`, and the two other fan-outs of asynchronously cleared synchronizer outputs kept with their reasons (`make reset-fanout` lists them by their exact destinations);
- the interface's edges and values that were left open: the immediate capture start, the capture state edges and the edge at which CAPTURE_TIME takes a new timestamp, the zero-mask swap, the reset value of every field, an access pending at a core reset, the LEVEL write, an access at a fabric reset and the fabric reset's outputs;
- the layout of that RTL: `make signoff` from an empty build folder to the end, SIGNOFF PASS of both levels with its record, `--release` at both levels, the crossing check with `u_reset.core_ready` in the routed netlist, every own check but the plan's clock split, the hand-off views with their check and the pair's timing (table above; `runs/layout_1_0_2.rst`).

Open:
- the plan's split of the clock budget (`signoff/pending`): the top's flip-flops reach 568.7 ps at SS against 300 ps and the tiles' clock pins 315 to 321 ps, because the top's trees are balanced to the tiles' flip-flops and the ECO stage's balance puts delay ahead of the tiles' pins to meet the top's later taps; the top's own skew is 63.8 ps at SS and 77.8 ps at FF against 50 ps, most of it in the gate tap 2's capture memory gates (506.7 to 568.7 ps at SS); the specification's 600 ps and 100 ps hold;
- the pair's drc (the 'tool:' row of `signoff/pending`): on the views of release 1.0.2 (`make pair-drc` at 1b48b11 on the same build, 3,613 s on 11 workers) it is open with 5,501 M4.W.3 markers in the 386 windows read, and `make pair-abstract` finds all of them on the capture SRAMs' abstract pins, where the macro grid's vias land, as at release 1.0; the SRAMs have no layout in the kit, and the chip's own drc with their layout decides these shapes;
- margins that are thin: clock slew 59.0 ps at TT against 60 at `u_dac_output.dac_code[37]` in the south strip, and the top's hold +6.9 ps at FF from `s_axis_tdata[237]`; both pass;
- release 1.0.2 was built once from an empty build folder; a second build beside it, whose synthesis to placement came from an earlier empty-folder build of the same stage inputs and which ran the tree stage and route again, gave databases equal byte for byte up to route and was stopped in the ECO stage, so that the later stages' repeat rests on release 1.0.1's (`runs/earlier_releases.md`);
- the top's surviving mutant (the reset value of the broadcast swap register's bit 0, which no input can tell apart) and the unscanned synchronizer stages (ASAP7 has no scan flip-flop with an asynchronous clear), as at release 1.0 (`runs/earlier_releases.md`);
- release 1.1, the sync alignment of the abutted pair: its specification, RTL patch, model, bench and two-macro simulation are done, and its hand-made ECO (`eco/sync_align/`) was signed off twice on the release 1.0.1 layout and failed on hold, signal slew, its goals and the record (`runs/eco_sync_align.rst`). Its files are outside the build and CI, because its ECO patches the release 1.0.1 layout; the Makefile includes `eco/sync_align/sync_align.mk` and CI runs its checks at commit 076925f. It must start again from the release 1.0.2 layout.

## Using the repository

The tools it needs are those of the machine: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.
The ASAP7 platform of OpenROAD-flow-scripts is used where it lies.

- `make test` is the test command that CI runs (`.ci/run` installs what it needs first).
  It runs the model's tests, the locked limits, the bench at both levels, the mutants, the reset simulation, the reset block's checks (`make reset-fanout`: no asynchronously cleared flip-flop sampled by more than one register outside its reset unless listed with a reason; `make reset-edges`: the edges at which the AHB slave sees a core reset), each also on the reset block before its mend, where it must fail, the tile's flow through placement and its checks, and the early sign-off of both levels.
- `make tile` builds the tile through timing repair and checks it, `make tile-signoff` takes it to GDS and runs its sign-off, and `make -k own-checks` runs the project's own checks. Each stage runs again only when the content of its inputs changes.
- `make signoff` builds both levels to GDS, runs the sign-off command at each level and then the project's own checks (flat timing, clock insertion and skew, Liberty agreement, IR drop of both levels, utilization, channels and SLVT share, scan shift of both levels, reset simulation), and writes its wall time to `build/signoff_time.txt`; from an empty build folder it took 8,630 s at da78e98 (release 1.0.2), and 2,987 s at 1b48b11 with every stage's stamp kept; two builds side by side need most of this machine's 47 GB while both top routers run (13 to 20 GB each), and it exits with status 1 while an own check fails, as the plan's clock split does.
  It then builds and checks the hand-off views (`make handoff handoff-check`) and times the sync bus of two abutted macros (`make pair-timing`).
- `make pair` and `make pair-drc` build two abutted macros from the hand-off GDS and LEF and run sign-off's drc on them, and `make pair-abstract` checks that every marker of a failed rule lies on the capture SRAMs' abstract pins; `make handoff-sdc` writes the hand-off SDCs alone, which `make flat-timing` reads; `make ir-east` runs sign-off's drop analysis with the bumps over the east instance; `make clock-path` tabulates the latest clock paths of both levels at SS.
- At commit 076925f, where the Makefile includes `eco/sync_align/sync_align.mk`, `make sync-align-src` writes the release 1.1 sources (the 1.0 sources with the patches of `eco/sync_align/`) and their vectors into `build/eco/sync_align/src`, `make sync-align-pair-sim` simulates two abutted macros of release 1.1, and `make sync-align-signoff` runs the ECO from the patched synthesis to GDS and its sign-off (`signoff/txdfe_sync_align.toml`); after that commit these targets are outside the build and CI.
- `build/` holds every result. Make it a link to a folder under `/var/cache` before the first run.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | testbench, model tests and generated vectors (`model/gen_vectors.py`) |
| `model/` | bit-exact reference model |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/` | synthesis settings, the Tcl stages of each level and the checks |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `runs/` | the runs table and the records of runs that decided something |
| `eco/sync_align/` | release 1.1: the RTL, model and bench changes as patches, the patch tool and the ECO stage, outside the build after commit 076925f |

