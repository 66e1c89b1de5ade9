# Flagstone-TXDFE

Flagstone-TXDFE is the eight-chain transmit digital front end of a Wi-Fi 7 access-point radio, hardened as an ASAP7 macro at 900 MHz.
Each chain takes one complex Q1.15 sample per core cycle from a 256-bit AXI4-Stream, passes it through a memory-polynomial predistorter (three memory taps, 16 complex gains each, indexed by |x|^2) and drives two fourth-order error-feedback noise shapers that send a 5-bit code per rail to its DAC slice.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables in every chain, exchanges gain banks on a frame strobe, and reads back a capture of one chain from eight SRAMs.

The design has two levels: `txdfe_tile` (one chain, hardened once and placed eight times) and the top `txdfe` (stream feeders, control, capture memory, sync bus, DAC registers).
The specification is in `doc/`: the plan with floorplan and clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

![The macro routed: eight tiles in a row, the SRAMs and stream feeders in the top strip, the clock trunk, sync and DAC registers in the south strip](doc/images/txdfe_routed.png)

**Status: not signed off.** The tile signs off on its own: `signoff run signoff/txdfe_tile.toml` gives SIGNOFF PASS on its routed database and GDS (commit a29dcc9, and again at 7d45eaa, whose tile inputs are those of the current flow).
The top is routed to GDS with its designed clock trunk and trees, the closure fixes of the plan and an ECO stage on the extracted wires; the figures below come from the layout that the flow of commit c92d7be built (`runs/top_fourth_route.rst`).
Its whole sign-off gives SIGNOFF FAIL with 27 checks passed, drc, lvs, slack, electrical and ir among them (setup +17.4 ps, hold +1.8 ps, `func` and `shift` at SS, TT and FF; static drop 1.88%):
routing fails on one M3 spacing miss that the ECO stage's detailed route left between VSS and one signal net, and clocks stay open at 74.0 ps of clock slew at TT on 7 of 2,685 clock pins (`signoff/pending`).
The project's own checks pass for clock insertion and skew against the specification's limits, Liberty agreement, IR drop of both levels, utilization, channels, SLVT share, scan shift and the reset simulation; the plan's split of the insertion between the levels and the flat hold of the stream inputs are open (`signoff/pending`).
The tree stage now also splits the two clock leaf nets that carry the slew misses (`flow/txdfe/clock_split.tcl`, tried at the tree stage only); no routed figure of it exists, and `make top-gds` at HEAD builds the top again from its tree stage (about 4 h 20 min: detailed route 1 h 51 min, ECO stage 2 h 25 min).
`make signoff` has not run from a clean checkout on this layout; its last clean-checkout run was on the layout of commit 294e144 (4 h 18 min 24 s, `runs/top_third_route.rst`).
The RTL is frozen at commit 5d676b7 (see RTL freeze in `doc/plan.rst`).
Each row below names the run and commit of its figure; "c92d7be" is the top built by the flow of that commit from the tile of 7d45eaa.

## Targets and results

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV, tile | 1.111 ns | setup slack +155.1 ps, TNS 0, routed and extracted (sign-off) | tile sign-off, a29dcc9 and 7d45eaa |
| core clock, top | 1.111 ns | setup +17.4 ps (sign-off, routed, `func` and `shift` at SS, TT, FF) | top sign-off, c92d7be |
| hold at FF | 8 ps uncertainty | tile +10.9 ps; top +1.8 ps (sign-off, from `s_axis_tdata[73]` into `u_feeder.beat_data[73]`) | 7d45eaa, c92d7be |
| flat timing across both levels | setup and hold met | `func`: setup +17.4 ps at SS, hold -15.4 ps at FF (fails, see open items); `shift`: setup +518.3 ps at SS, hold -19.5 ps at FF (fails); between the levels setup +186.3 ps, hold +17.8 ps | `make flat-timing`, c92d7be |
| port budgets (stream 445, sync 610, DAC 500, AHB 1,500 ps) | in the SDCs | met at both levels (sign-off slack, every port constrained) | 7d45eaa, c92d7be |
| core clock insertion, pin to any flip-flop | 600 ps (tile tree 250 ps) | 521.3 ps at SS over both levels, 359.5 ps at FF; tile trees 210.0 ps at SS; the top's flip-flops miss the plan's 300 ps for the trunk and top trees | `make clock-insertion`, c92d7be |
| core clock skew | 100 ps (50 ps inside a level) | 92.9 ps at SS and 80.6 ps at FF over both levels; inside the tile 41.3 ps, inside the top 78.1 ps at SS (misses the plan's 50 ps), between the levels' means 22.8 ps | `make clock-insertion`, c92d7be |
| clock slew at TT | 60 ps (sign-off) | 74.0 ps on 7 of 2,685 clock pins (fails, open) | top sign-off, c92d7be |
| tile utilization | 58% | 57.3% routed | `make level-figures`, 7d45eaa |
| channels between tiles | 12 um | 5.994 um, free of cells | `make level-figures`, c92d7be |
| SLVT share | 35% of cells | tile 13.0%, top 11.4% routed | `make level-figures`, 7d45eaa and c92d7be |
| static IR drop per rail | 3% (tile 1%, top 2%) | tile 0.201% on VDD, 0.189% on VSS; top 1.882% and 1.449% (west instance), 1.986% and 1.027% (east instance under the same bump grid); both levels 2.083% and 1.638% (estimates) | tile and top sign-off, `make ir-total`, `make ir-east`, c92d7be |
| stream beat to DAC code | 16 cycles, equal in all chains | 14 cycles, equal in all chains | bench `test=workload`, every run since 5d676b7 |
| throughput | 8 complex samples per cycle | 8 | bench `test=workload`, every run since 5d676b7 |
| Liberty models within 10 ps of the routed level | 10 ps | late and early model of each level: tile 0.29, 0.28 and 0.29 ps, macro 0.33, 0.33 and 0.33 ps at SS, TT and FF | `make liberty-check`, c92d7be |
| scan shift through every chain | all chains | tile 2 of 2, top 17 of 17 on the routed netlist with the tile inlined (2,095 or 2,096 flip-flops a core chain, 79 in the fabric chain) | `make scan-sim-tile`, `make scan-sim-top`, c92d7be |
| no control output unknown after reset | four-state | passes (416 core edges, 2,897 output checks) | `make reset-sim`, every CI run and c92d7be |
| cells | about 220,000 placed (tile 26,000, top 12,000 in the plan) | 246,507 placed: 8 tiles of 28,601 (25,182 synthesized) and the top's own 17,699 (8,148 synthesized, with taps, clock tree, repair and ECO buffers); `TAPS` = 3 because three taps come nearest the plan's 26,000 cells a tile (18,410 at `TAPS` = 2) | tile and top sign-off, 7d45eaa and c92d7be |
| `make signoff` from a clean checkout | runs in one go | 4 h 18 min 24 s (15,504 s) on the layout of 294e144; not yet run on the layout of c92d7be | `runs/top_third_route.rst` |

Figures that rest on the SRAMs' typical-only view (the top's timing, power and drop) are estimates.

## What is closed and what is open

Closed:
- specification, reference model and testbench (12 runs, about 30 s together), passing at both levels, with 100% line and branch coverage (in CI) and 29 of 30 and 20 of 20 mutants caught;
- RTL of both levels at full size, `TAPS` = 3, frozen at commit 5d676b7;
- constraints per level and mode, and the early sign-off of both placed levels;
- the tile's sign-off (SIGNOFF PASS) and its hand-off views, written one corner a session from an SDC without driving cell and load;
- the top's signal slew across the tile row (no pin over 320 ps since M3 and M5 are closed in the channels) and its static drop (1.88% against 2%, both levels 2.08%), which were open on the layout of 294e144;
- clock insertion and skew against the specification's 600 ps and 100 ps at SS and FF;
- the four-state reset simulation, the scan shift through every chain of both levels, and the Liberty agreement of both levels at SS, TT and FF.

Open, on the layout of commit c92d7be (each is a row of `signoff/pending` or a failing sign-off item, with its figure and cause):
- routing: one M3 spacing miss between VSS and `net4053` (a capture-tree fanout net, x = 304.5 um, y = 135.6 um) that the ECO stage's reroute left after 64 passes; three reroutes of that net on the routed database stopped with DRT-1231 (no access point) on an unrelated scan-enable pin, with pin access computed again, without it and with the stored access points only, so the miss is to be removed by the ECO stage's next full reroute;
- clock slew: 74.0 ps at TT against 60 ps on 7 pins of two leaf nets that span 66 um (`clknet_leaf_9_clock_north_10`, `clknet_2_0_0_clock_south_tap_1`); the tree stage now splits both (at the tree stage: setup +80.3 ps against +82.2 ps, the same 2,768 hold buffers), not yet routed; in the ECO stage, on extracted wires, the same split took the parent nets' parasitics away and hold repair stopped at its buffer limit (RSZ-0060 after 1,907 buffers);
- the plan's split of the clock budget: the top's flip-flops reach 521.3 ps at SS against 300 ps for the trunk and top trees, because they are balanced to the tiles' flip-flops (428.4 to 477.2 ps), and the top's own skew is 78.1 ps at SS against 50 ps;
- flat timing: input hold of the stream registers reads -15.4 ps at FF in the flat session, whose port reference is the mean clock arrival over all 33,531 flip-flops, where sign-off's mean over the top's own registers gives +1.8 ps; the hand-off SDCs state sign-off's mean;
- design rules: the pair's drc finds 5,501 M4.W.3 markers (an M4 vertical width that is an even multiple of the minimum) inside the east instance's top strip, first at (380.37, 142.99) um, in windows that the top's own drc did not draw; cause not yet found;
- one surviving mutant (the reset value of the broadcast swap register's bit 0), which no input can make visible at the ports as far as the analysis goes;
- the reset synchronizers' stages and the handshake synchronizers' first stages are not scanned (ASAP7 has no scan flip-flop with an asynchronous clear).

Hand-off, from the layout of c92d7be: `make handoff` builds every view and `make handoff-check` passes; the Liberty models agree within 0.33 ps at SS, TT and FF; `make pair-timing` passes and allows the east instance's `core_clk` from 533.5 ps before to 334.6 ps after the west one's; `make ir-east` gives the east instance 1.986% and 1.027%; `make pair-drc` gives SIGNOFF FAIL on drc: 5,501 markers of rule M4.W.3 (an M4 vertical width that is an even multiple of the minimum), the first at (912.65, 142.99) um, which is (380.37, 142.99) um inside the east instance, in its top strip and not at the seam; the top's own drc passed because its 195 drawn windows missed them, so the macro itself breaks M4.W.3 there, cause not yet found (2 h 29 min). Release 1.0 has not been made: the macro is not signed off, and `make signoff` from a clean checkout and `signoff run --release` have not run on this layout.

## Using the repository

The tools it needs are those of the machine: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.
The ASAP7 platform of OpenROAD-flow-scripts is used where it lies.

- `make test` is the test command that CI runs (`.ci/run` installs what it needs first).
  It runs the model's tests, the locked limits, the bench at both levels, the mutants, the tile's flow through placement and its checks, and the early sign-off of both levels.
- `make tile` builds the tile through timing repair and checks it, `make tile-signoff` takes it to GDS and runs its sign-off, and `make -k own-checks` runs the project's own checks. Each stage runs again only when the content of its inputs changes.
- `make signoff` builds both levels to GDS, runs the sign-off command at each level and then the project's own checks (flat timing, clock insertion and skew, Liberty agreement, IR drop of both levels, utilization, channels and SLVT share, scan shift of both levels, reset simulation), and writes its wall time to `build/signoff_time.txt`; it took 4 h 18 min in a clean checkout on this machine's 15 cores, and exits with status 1 while an own check fails.
  It then builds and checks the hand-off views (`make handoff handoff-check`) and times the sync bus of two abutted macros (`make pair-timing`).
- `make pair` and `make pair-drc` build two abutted macros from the hand-off GDS and LEF and run sign-off's drc on them; `make ir-east` runs sign-off's drop analysis with the bumps over the east instance; `make clock-path` tabulates the latest clock paths of both levels at SS.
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
