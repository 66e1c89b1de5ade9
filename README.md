# Flagstone-TXDFE

Flagstone-TXDFE is the eight-chain transmit digital front end of a Wi-Fi 7 access-point radio, hardened as an ASAP7 macro at 900 MHz.
Each chain takes one complex Q1.15 sample per core cycle from a 256-bit AXI4-Stream, passes it through a memory-polynomial predistorter (three memory taps, 16 complex gains each, indexed by |x|^2) and drives two fourth-order error-feedback noise shapers that send a 5-bit code per rail to its DAC slice.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables in every chain, exchanges gain banks on a frame strobe, and reads back a capture of one chain from eight SRAMs.

The design has two levels: `txdfe_tile` (one chain, hardened once and placed eight times) and the top `txdfe` (stream feeders, control, capture memory, sync bus, DAC registers).
The specification is in `doc/`: the plan with floorplan and clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

![The macro routed: eight tiles in a row, the SRAMs and stream feeders in the top strip, the clock trunk, sync and DAC registers in the south strip](doc/images/txdfe_routed.png)

**Status: both levels sign off on a build from an empty build folder; release 1.0 is not made.** The tile gives SIGNOFF PASS on its routed database and GDS (`signoff run --release` at commit 6179b9b, 28 passed, the same figures as at commits a29dcc9 and 7d45eaa).
The top, rebuilt by the flow of commit 6179b9b (whose ECO stage repairs output hold with the output delays counted from the mean clock arrival, as the hand-off SDCs count them), gives SIGNOFF PASS in its whole sign-off at that commit with 29 checks passed (setup +44.6 ps and hold +4.6 ps in `func` and `shift` at SS, TT and FF; output hold +37.0 ps; clock slew 44.1 ps at TT; static drop 1.88%; `runs/top_rebuild.rst`).
The project's flat timing across both levels passes against the hand-off SDCs (output hold +15.0 ps at FF, where the layout of commit 41b723a missed by 8.7 ps), and clock insertion and skew pass against the specification's limits; the plan's split of the insertion between the levels stays open (`signoff/pending`).
Not signed off as a release: `make signoff` from a clean checkout and the top's `signoff run --release` have not run on this layout, and the pair's drc stays open under a 'tool:' row.
`make signoff` last ran from a clean checkout on the layout of commit 294e144 (4 h 18 min 24 s, `runs/top_third_route.rst`).
The RTL is frozen at commit 5d676b7 (see RTL freeze in `doc/plan.rst`).
Each row below names the run and commit of its figure; "6179b9b" is the build of both levels from an empty build folder by the flow of that commit (`runs/top_rebuild.rst`), "41b723a" the top routed by the flow of cefb950 with the ECO stage of 41b723a, and "cefb950" the same route with the earlier ECO stage (`runs/top_fifth_route.rst`).

## Targets and results

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV, tile | 1.111 ns | setup slack +155.1 ps, TNS 0, routed and extracted (sign-off) | tile sign-off, 7d45eaa and 6179b9b |
| core clock, top | 1.111 ns | setup +44.6 ps (sign-off, routed, `func` and `shift` at SS, TT, FF) | top sign-off, 6179b9b |
| hold at FF | 8 ps uncertainty | tile +10.9 ps; top +4.6 ps (sign-off, at SRAM 5's write data, an estimate on the SRAMs' typical-only view) | 6179b9b (tile and top) |
| flat timing across both levels | setup and hold met | against the hand-off SDCs: `func` setup +44.6 ps at SS, hold +4.6 ps at FF; `shift` setup +547.7 ps, hold +5.5 ps; outputs' hold +15.0 ps at FF (`dac_code[10]`; -8.7 ps on 41b723a); between the levels setup +195.4 ps, hold +12.8 ps | `make flat-timing`, 6179b9b |
| port budgets (stream 445, sync 610, DAC 500, AHB 1,500 ps) | in the SDCs | every port constrained; setup and hold met at both levels in sign-off (output hold +37.0 ps at FF) | 6179b9b |
| core clock insertion, pin to any flip-flop | 600 ps (tile tree 250 ps) | 522.0 ps at SS over both levels, 359.2 ps at FF; tile trees 210.1 ps at SS; the top's flip-flops miss the plan's 300 ps for the trunk and top trees | `make clock-insertion`, 6179b9b |
| core clock skew | 100 ps (50 ps inside a level) | 94.0 ps at SS and 80.6 ps at FF over both levels; inside the top 79.1 ps at SS and 80.6 ps at FF (misses the plan's 50 ps); inside the tile 24.1 ps and between the levels' means 21.6 ps at FF | `make clock-insertion`, 6179b9b |
| clock slew at TT | 60 ps (sign-off) | 44.1 ps, no pin of 2,685 over (74.0 ps on 7 pins before the leaf split, c92d7be) | top sign-off, 6179b9b |
| tile utilization | 58% | 57.3% routed | `make level-figures`, 6179b9b |
| channels between tiles | 12 um | 5.994 um, free of cells | `make level-figures`, 6179b9b |
| SLVT share | 35% of cells | tile 13.0%, top 11.0% routed | `make level-figures`, 6179b9b |
| static IR drop per rail | 3% (tile 1%, top 2%) | tile 0.201% on VDD, 0.189% on VSS; top 1.879% and 1.449% (west instance); both levels 2.080% and 1.638%; east instance under the same bump grid 1.986% and 1.048% (estimates) | tile and top sign-off, `make ir-total` and `make ir-east`, 6179b9b |
| stream beat to DAC code | 16 cycles, equal in all chains | 14 cycles, equal in all chains | bench `test=workload`, every run since 5d676b7 |
| throughput | 8 complex samples per cycle | 8 | bench `test=workload`, every run since 5d676b7 |
| Liberty models within 10 ps of the routed level | 10 ps | late and early model of each level: tile 0.29, 0.28 and 0.29 ps, macro 0.34, 0.33 and 0.33 ps at SS, TT and FF | `make liberty-check`, 6179b9b |
| scan shift through every chain | all chains | tile 2 of 2, top 17 of 17 on the routed netlist with the tile inlined (2,095 or 2,096 flip-flops a core chain, 79 in the fabric chain) | `make scan-sim-tile`, every CI run; `make scan-sim-top`, 6179b9b |
| no control output unknown after reset | four-state | passes (416 core edges, 2,897 output checks) | `make reset-sim`, every CI run and c92d7be |
| cells | about 220,000 placed (tile 26,000, top 12,000 in the plan) | 247,127 placed: 8 tiles of 28,601 (25,182 synthesized) and the top's own 18,319 (8,148 synthesized, with taps, clock tree, repair and ECO buffers); `TAPS` = 3 because three taps come nearest the plan's 26,000 cells a tile (18,410 at `TAPS` = 2) | tile and top sign-off, 6179b9b |
| `make signoff` from a clean checkout | runs in one go | 4 h 18 min 24 s (15,504 s) on the layout of 294e144; not yet run on the later layouts; the stages alone, from an empty build folder, took 3 h 35 min at 6179b9b (`make top-gds`) | `runs/top_third_route.rst`, `runs/top_rebuild.rst` |

Figures that rest on the SRAMs' typical-only view (the top's timing, power and drop) are estimates.

## What is closed and what is open

Closed:
- specification, reference model and testbench (12 runs, about 30 s together), passing at both levels, with 100% line and branch coverage (in CI) and 29 of 30 and 20 of 20 mutants caught;
- RTL of both levels at full size, `TAPS` = 3, frozen at commit 5d676b7;
- constraints per level and mode, and the early sign-off of both placed levels;
- the tile's sign-off (SIGNOFF PASS) and its hand-off views, written one corner a session from an SDC without driving cell and load;
- the top's sign-off (SIGNOFF PASS on the build of 6179b9b, as on the layout of 41b723a before it): hold into the stream feeder and the SRAMs (+4.6 ps worst at FF), output hold (+37.0 ps), signal slew across the tile row, static drop (1.88% against 2%, both levels 2.08%), the router's rule check (0 violations), and clock slew (44.1 ps at TT);
- clock insertion and skew against the specification's 600 ps and 100 ps at SS and FF;
- flat timing of both levels against the hand-off SDCs, including hold at the outputs: the ECO stage's hold repair now counts the output delays from the mean clock arrival, as the hand-off SDCs do, and no longer from the macro's reference register, which came earlier than that mean at FF, and the flat output hold went from -8.7 ps (41b723a) to +15.0 ps (`runs/top_rebuild.rst`);
- the four-state reset simulation, the scan shift through every chain of both levels, and the Liberty agreement of both levels at SS, TT and FF.

Open, on the build of commit 6179b9b unless named (each is a row of `signoff/pending` or a failing sign-off item, with its figure and cause):
- the plan's split of the clock budget: the top's flip-flops reach 522.0 ps at SS against 300 ps for the trunk and top trees, because they are balanced to the tiles' flip-flops, and the top's own skew is 79.1 ps at SS and 80.6 ps at FF against 50 ps;
- the pair's drc judges the capture SRAMs' abstract pins, which sign-off of the macro leaves to the abstract: 5,501 M4.W.3 markers on the views of c92d7be, all on the SRAMs' 96 nm M4 supply pins (`make pair-abstract`, which fails on a marker anywhere else); a pending row that starts with 'tool:', not rerun since;
- one surviving mutant (the reset value of the broadcast swap register's bit 0), which no input can make visible at the ports as far as the analysis goes;
- the reset synchronizers' stages and the handshake synchronizers' first stages are not scanned (ASAP7 has no scan flip-flop with an asynchronous clear).

Hand-off, from the build of 6179b9b: `make handoff` builds every view and `make handoff-check` passes (and fails, as it must, on its bad pin file); the Liberty models agree within 0.34 ps at SS and 0.33 ps at TT and FF; `make pair-timing` passes and allows the east instance's `core_clk` from 528.7 ps before to 330.8 ps after the west one's. `make ir-east` gives the east instance 1.986% on VDD (at SRAM 7) and 1.048% on VSS (1.127% on cefb950), estimates. From the views of c92d7be (not rerun since): `make pair-drc` (2 h 47 min at 6 workers) leaves drc open under the 'tool:' row, with all 5,501 M4.W.3 markers on the SRAMs' pins (`make pair-abstract`). Release 1.0 has not been made: `make signoff` from a clean checkout has not run on this build. The top's `signoff run --release` on this build (20:59 to 21:40) was stopped unfinished at the landing deadline, with 26 checks passed, none failed and drc not finished, so its verdict is not known.

## Using the repository

The tools it needs are those of the machine: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.
The ASAP7 platform of OpenROAD-flow-scripts is used where it lies.

- `make test` is the test command that CI runs (`.ci/run` installs what it needs first).
  It runs the model's tests, the locked limits, the bench at both levels, the mutants, the tile's flow through placement and its checks, and the early sign-off of both levels.
- `make tile` builds the tile through timing repair and checks it, `make tile-signoff` takes it to GDS and runs its sign-off, and `make -k own-checks` runs the project's own checks. Each stage runs again only when the content of its inputs changes.
- `make signoff` builds both levels to GDS, runs the sign-off command at each level and then the project's own checks (flat timing, clock insertion and skew, Liberty agreement, IR drop of both levels, utilization, channels and SLVT share, scan shift of both levels, reset simulation), and writes its wall time to `build/signoff_time.txt`; it took 4 h 18 min in a clean checkout on this machine's 15 cores, and exits with status 1 while an own check fails.
  It then builds and checks the hand-off views (`make handoff handoff-check`) and times the sync bus of two abutted macros (`make pair-timing`).
- `make pair` and `make pair-drc` build two abutted macros from the hand-off GDS and LEF and run sign-off's drc on them, and `make pair-abstract` checks that every marker of a failed rule lies on the capture SRAMs' abstract pins; `make handoff-sdc` writes the hand-off SDCs alone, which `make flat-timing` reads; `make ir-east` runs sign-off's drop analysis with the bumps over the east instance; `make clock-path` tabulates the latest clock paths of both levels at SS.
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
