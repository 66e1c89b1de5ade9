# Flagstone-TXDFE

Flagstone-TXDFE is the eight-chain transmit digital front end of a Wi-Fi 7 access-point radio, hardened as an ASAP7 macro at 900 MHz.
Each chain takes one complex Q1.15 sample per core cycle from a 256-bit AXI4-Stream, passes it through a memory-polynomial predistorter (three memory taps, 16 complex gains each, indexed by |x|^2) and drives two fourth-order error-feedback noise shapers that send a 5-bit code per rail to its DAC slice.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables in every chain, exchanges gain banks on a frame strobe, and reads back a capture of one chain from eight SRAMs.

The design has two levels: `txdfe_tile` (one chain, hardened once and placed eight times) and the top `txdfe` (stream feeders, control, capture memory, sync bus, DAC registers).
The specification is in `doc/`: the plan with floorplan and clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

![The macro routed: eight tiles in a row, the SRAMs and stream feeders in the top strip, the clock trunk, sync and DAC registers in the south strip](doc/images/txdfe_routed.png)

**Status: not signed off.** The tile signs off on its own: `signoff run signoff/txdfe_tile.toml` gives SIGNOFF PASS on its routed database and GDS (commit a29dcc9, and again at 7d45eaa, whose tile inputs are those of the current flow).
The top is routed to GDS with its designed clock trunk and trees, the closure fixes of the plan, the clock leaf split of the tree stage and an ECO stage on the extracted wires; the figures below come from the layout that the flow of commit cefb950 built (`runs/top_fifth_route.rst`), unless a row names another.
Its whole sign-off gives SIGNOFF FAIL with 28 checks passed, drc, lvs, routing, clocks, electrical and ir among them (setup +56.4 ps in `func` and `shift` at SS, TT and FF; clock slew 40.8 ps at TT; static drop 1.88%):
slack fails on hold at FF, -4.1 ps on 39 of 6,567 endpoints, all from `s_axis_tdata` inputs into the stream feeder's `beat_data` registers, against sign-off's port reference (a capture-tree register whose early arrival at FF is 279.3 ps, 22 ps before the mean); the ECO stage had chosen its reference before loading the routed parasitics and read these paths above +7.4 ps, which the flow at HEAD corrects but has not yet run (`signoff/pending`).
The project's own checks pass for flat timing (against the hand-off SDCs), clock insertion and skew against the specification's limits, Liberty agreement, IR drop of both levels, utilization, channels, SLVT share and scan shift; the plan's split of the insertion between the levels stays open (`signoff/pending`).
`make signoff` has not run from a clean checkout on this layout; its last clean-checkout run was on the layout of commit 294e144 (4 h 18 min 24 s, `runs/top_third_route.rst`).
The RTL is frozen at commit 5d676b7 (see RTL freeze in `doc/plan.rst`).
Each row below names the run and commit of its figure; "cefb950" is the top built by the flow of that commit from the tile of 7d45eaa, and "c92d7be" the one before it (`runs/top_fourth_route.rst`).

## Targets and results

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV, tile | 1.111 ns | setup slack +155.1 ps, TNS 0, routed and extracted (sign-off) | tile sign-off, a29dcc9 and 7d45eaa |
| core clock, top | 1.111 ns | setup +56.4 ps (sign-off, routed, `func` and `shift` at SS, TT, FF) | top sign-off, cefb950 |
| hold at FF | 8 ps uncertainty | tile +10.9 ps; top -4.1 ps on 39 endpoints (sign-off, from `s_axis_tdata[163]` into `u_feeder.beat_data[163]`; fails, open) | 7d45eaa, cefb950 |
| flat timing across both levels | setup and hold met | against the hand-off SDCs: `func` setup +56.4 ps at SS, hold +5.1 ps at FF; `shift` setup +549.1 ps, hold +5.1 ps; between the levels setup +192.3 ps, hold +13.0 ps | `make flat-timing`, cefb950 |
| port budgets (stream 445, sync 610, DAC 500, AHB 1,500 ps) | in the SDCs | every port constrained; setup met at both levels; input hold of 39 stream inputs misses by up to 4.1 ps at FF | 7d45eaa, cefb950 |
| core clock insertion, pin to any flip-flop | 600 ps (tile tree 250 ps) | 519.9 ps at SS over both levels, 357.9 ps at FF; tile trees 210.1 ps at SS; the top's flip-flops miss the plan's 300 ps for the trunk and top trees | `make clock-insertion`, cefb950 |
| core clock skew | 100 ps (50 ps inside a level) | 92.1 ps at SS and 79.5 ps at FF over both levels; inside the tile 41.3 ps, inside the top 77.3 ps at SS (misses the plan's 50 ps), between the levels' means 27.2 ps | `make clock-insertion`, cefb950 |
| clock slew at TT | 60 ps (sign-off) | 40.8 ps, no pin of 2,685 over (74.0 ps on 7 pins before the leaf split, c92d7be) | top sign-off, cefb950 |
| tile utilization | 58% | 57.3% routed | `make level-figures`, 7d45eaa |
| channels between tiles | 12 um | 5.994 um, free of cells | `make level-figures`, cefb950 |
| SLVT share | 35% of cells | tile 13.0%, top 11.3% routed | `make level-figures`, 7d45eaa and cefb950 |
| static IR drop per rail | 3% (tile 1%, top 2%) | tile 0.201% on VDD, 0.189% on VSS; top 1.881% and 1.449% (west instance; cefb950); east instance under the same bump grid 1.986% and 1.127%; both levels 2.082% and 1.638% (estimates) | tile and top sign-off, `make ir-total`, `make ir-east`, cefb950 |
| stream beat to DAC code | 16 cycles, equal in all chains | 14 cycles, equal in all chains | bench `test=workload`, every run since 5d676b7 |
| throughput | 8 complex samples per cycle | 8 | bench `test=workload`, every run since 5d676b7 |
| Liberty models within 10 ps of the routed level | 10 ps | late and early model of each level: tile 0.29, 0.28 and 0.29 ps, macro 0.34, 0.33 and 0.33 ps at SS, TT and FF | `make liberty-check`, cefb950 |
| scan shift through every chain | all chains | tile 2 of 2 (7d45eaa), top 17 of 17 on the routed netlist with the tile inlined (2,095 or 2,096 flip-flops a core chain, 79 in the fabric chain) | `make scan-sim-tile`, `make scan-sim-top`, cefb950 |
| no control output unknown after reset | four-state | passes (416 core edges, 2,897 output checks) | `make reset-sim`, every CI run and c92d7be |
| cells | about 220,000 placed (tile 26,000, top 12,000 in the plan) | 246,663 placed: 8 tiles of 28,601 (25,182 synthesized) and the top's own 17,855 (8,148 synthesized, with taps, clock tree, repair and ECO buffers); `TAPS` = 3 because three taps come nearest the plan's 26,000 cells a tile (18,410 at `TAPS` = 2) | tile and top sign-off, 7d45eaa and cefb950 |
| `make signoff` from a clean checkout | runs in one go | 4 h 18 min 24 s (15,504 s) on the layout of 294e144; not yet run on the layouts of c92d7be and cefb950 | `runs/top_third_route.rst` |

Figures that rest on the SRAMs' typical-only view (the top's timing, power and drop) are estimates.

## What is closed and what is open

Closed:
- specification, reference model and testbench (12 runs, about 30 s together), passing at both levels, with 100% line and branch coverage (in CI) and 29 of 30 and 20 of 20 mutants caught;
- RTL of both levels at full size, `TAPS` = 3, frozen at commit 5d676b7;
- constraints per level and mode, and the early sign-off of both placed levels;
- the tile's sign-off (SIGNOFF PASS) and its hand-off views, written one corner a session from an SDC without driving cell and load;
- on the top: signal slew across the tile row, static drop (1.88% against 2%, both levels 2.08%), the router's rule check (0 violations; one M3 spacing miss on the layout of c92d7be), and clock slew (40.8 ps at TT after the tree stage's leaf split, from 74.0 ps on 7 pins);
- clock insertion and skew against the specification's 600 ps and 100 ps at SS and FF;
- flat timing of both levels, now against the hand-off SDCs, whose output delays had the mean clock arrival added where it must be taken off (fixed in `scripts/handoff_sdc.tcl`; `runs/top_fourth_route.rst`);
- the four-state reset simulation, the scan shift through every chain of both levels, and the Liberty agreement of both levels at SS, TT and FF.

Open, on the layout of commit cefb950 unless named (each is a row of `signoff/pending` or a failing sign-off item, with its figure and cause):
- hold at FF into the stream feeder: -4.1 ps on 39 endpoints from `s_axis_tdata` into `u_feeder.beat_data`. Sign-off's port reference at FF is the capture-tree register nearest the mean, whose early arrival (279.3 ps) lies 22 ps before the mean of 301.3 ps. The ECO stage read these paths above +7.4 ps because it read the SDC before its extraction, and the SDC chose its reference register on estimated wires; the flat check against the hand-off SDCs (mean taken as a number) reads +5.1 ps. The ECO stage now reads the SDC after the SPEF (`flow/txdfe/eco.tcl`), and on this layout's routed database it then reads -17.2 ps on `u_feeder.beat_data[163]` before repair, so its hold repair takes these inputs to its 15 ps margin; that stage has not been run to GDS (`make top-gds` at HEAD reruns it, about 2 h, then fill and GDS), and an incremental detailed route after 18 buffers grew to 388,029 violations in its first pass (`runs/top_fifth_route.rst`);
- the plan's split of the clock budget: the top's flip-flops reach 519.9 ps at SS against 300 ps for the trunk and top trees, because they are balanced to the tiles' flip-flops (427.8 to 477.5 ps), and the top's own skew is 77.3 ps at SS against 50 ps;
- the pair's drc judges the capture SRAMs' abstract pins, which sign-off of the macro leaves to the abstract: 5,501 M4.W.3 markers on the views of c92d7be, all on the SRAMs' 96 nm M4 supply pins (`make pair-abstract`, which fails on a marker anywhere else); a pending row that starts with 'tool:';
- one surviving mutant (the reset value of the broadcast swap register's bit 0), which no input can make visible at the ports as far as the analysis goes;
- the reset synchronizers' stages and the handshake synchronizers' first stages are not scanned (ASAP7 has no scan flip-flop with an asynchronous clear).

Hand-off, from the layout of cefb950: `make handoff` builds every view and `make handoff-check` passes (its SDC item now requires the mean arrival added to input delays and taken off output delays); the Liberty models agree within 0.34 ps at SS and 0.33 ps at TT and FF; `make pair-timing` passes and allows the east instance's `core_clk` from 528.5 ps before to 330.1 ps after the west one's. `make ir-east` gives the east instance 1.986% and 1.127%. From the views of c92d7be (not rerun on cefb950): `make pair-drc` (2 h 47 min at 6 workers) leaves drc open under the 'tool:' row, with all 5,501 M4.W.3 markers on the SRAMs' pins (`make pair-abstract`). Release 1.0 has not been made: the macro is not signed off, and `make signoff` from a clean checkout and `signoff run --release` have not run on this layout.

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
