# Flagstone-TXDFE

Flagstone-TXDFE is the eight-chain transmit digital front end of a Wi-Fi 7 access-point radio, hardened as an ASAP7 macro at 900 MHz.
Each chain takes one complex Q1.15 sample per core cycle from a 256-bit AXI4-Stream, passes it through a memory-polynomial predistorter (three memory taps, 16 complex gains each, indexed by |x|^2) and drives two fourth-order error-feedback noise shapers that send a 5-bit code per rail to its DAC slice.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables in every chain, exchanges gain banks on a frame strobe, and reads back a capture of one chain from eight SRAMs.

The design has two levels: `txdfe_tile` (one chain, hardened once and placed eight times) and the top `txdfe` (stream feeders, control, capture memory, sync bus, DAC registers).
The specification is in `doc/`: the plan with floorplan and clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

![The macro routed: eight tiles in a row, the SRAMs and stream feeders in the top strip, the clock trunk, sync and DAC registers in the south strip](doc/images/txdfe_routed.png)

**Status: not signed off.** The tile signs off on its own: `signoff run signoff/txdfe_tile.toml` gives SIGNOFF PASS on its routed database and GDS (commit a29dcc9, and again in the clean checkout's run below).
The top is routed to GDS with its designed clock trunk and trees and an ECO stage on the extracted wires (`runs/top_second_route.rst`).
Its whole sign-off run meets setup and hold in both modes at SS, TT and FF, and leaves the open items of `signoff/pending`: signal slew on six repeater nets across the tile row, clock slew below the westmost feeder's clock gates, and IR drop at the SRAMs; the project's own checks add clock insertion and skew on routed wires, the tile views' agreement at SS and the drop of both levels together.
That run, on the layout that the stages of `make signoff` built with the flow of commit 607d86e in a clean checkout, gives SIGNOFF FAIL: 25 checks pass, drc and lvs among them; ir, clocks and electrical are open items, and record failed because one figure (`timed_endpoints`) had not been written to `runs/signoff.csv`, which has been written since (`signoff run --record --only constrained,sdc`).
Each row below names the run and commit of its figure.

## Targets and results

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV, tile | 1.111 ns | setup slack +155.1 ps, TNS 0, routed and extracted (sign-off) | tile sign-off, a29dcc9 |
| core clock, top | 1.111 ns | setup +20.6 ps (sign-off, routed, `func` and `shift` at SS, TT, FF) | top sign-off slack, 607d86e |
| hold at FF | 8 ps uncertainty | tile +10.9 ps; top +6.7 ps (sign-off) | a29dcc9, 607d86e |
| flat timing across both levels | setup and hold met | `func`: setup +20.6 ps at SS, hold +6.1 ps at FF; `shift`: setup +515 ps, hold +2.0 ps at FF; between the levels setup +161 ps, hold +6.6 ps | `make flat-timing`, 607d86e |
| port budgets (stream 445, sync 610, DAC 500, AHB 1,500 ps) | in the SDCs | met at both levels (sign-off slack, every port constrained) | a29dcc9, 607d86e |
| core clock insertion, pin to any flip-flop | 600 ps (tile tree 250 ps) | 633.0 ps at SS over both levels (fails; the westmost feeder's gated flip-flops), 438.3 ps at FF; tile trees 211.5 ps at SS | `make clock-insertion`, 607d86e |
| core clock skew | 100 ps (50 ps inside a level) | 117.9 ps at SS over both levels (fails), 90.6 ps at FF; inside the tile 41.3 ps, inside the top 95.9 ps (fails), between the levels' means 2.6 ps | `make clock-insertion`, 607d86e |
| tile utilization | 58% | 57.3% routed | `make level-figures`, a29dcc9 |
| channels between tiles | 12 um | 5.994 um, free of cells | `make level-figures`, 607d86e |
| SLVT share | 35% of cells | tile 13.0%, top 11.8% routed | `make level-figures`, a29dcc9 and 607d86e |
| static IR drop per rail | 3% (tile 1%, top 2%) | tile 0.20% on VDD, 0.19% on VSS; top 3.84% on VDD, 4.21% on VSS at the SRAMs (fails, estimate); both levels 4.04% and 4.40% (fails) | tile and top sign-off, `make ir-total`, a29dcc9 and 607d86e |
| stream beat to DAC code | 16 cycles, equal in all chains | 14 cycles, equal in all chains | bench `test=workload`, every run since 5d676b7 |
| throughput | 8 complex samples per cycle | 8 | bench `test=workload`, every run since 5d676b7 |
| Liberty models within 10 ps of the routed level | 10 ps | tile views 13.18 ps at SS (fails), 8.93 ps at TT, 6.35 ps at FF; the macro's models 31.14, 23.26 and 18.63 ps (fail), all on early output arrivals, late ones within 0.33 ps | `make liberty-check`, 4cefca1 (tile views) and 607d86e |
| scan shift through every chain | all chains | tile 2 of 2, top 17 of 17 on the routed netlist with the tile inlined | `make scan-sim-tile`, `make scan-sim-top`, 607d86e |
| no control output unknown after reset | four-state | passes | `make reset-sim`, every CI run |
| cells | tile 26,000, top 12,000 | tile 25,182 synthesized, 28,601 routed; top 8,148 synthesized, 17,433 routed with taps, clock, repair and 780 ECO hold buffers | a29dcc9, 607d86e |

Figures that rest on the SRAMs' typical-only view (the top's timing, power and drop) are estimates.

## What is closed and what is open

Closed:
- specification, reference model and testbench (12 runs, about 30 s together), passing at both levels, with 100% line and branch coverage (in CI) and 29 of 30 and 20 of 20 mutants caught;
- RTL of both levels at full size, `TAPS` = 3;
- constraints per level and mode, and the early sign-off of both placed levels;
- both levels routed to GDS, the tile's hand-off views written one corner a session from an SDC without driving cell and load, and the whole sign-off run at both levels;
- the four-state reset simulation (`make reset-sim`), the scan shift through every chain of both levels, and flat timing in both modes.

Open:
- `make signoff` in one go from a clean checkout: in a fresh clone, its build of both levels to GDS took 2 h 45 min and the tile's sign-off passed beside it, but the top's sign-off on the 4 cores it then had would have taken about three hours more in drc, so it was stopped and run by hand on 12 cores (47 min), followed by the own checks; the target now gives sign-off 12 cores, and its wall time in one run is not yet measured (`runs/top_second_route.rst`);
- RTL freeze, which follows once the item above is done; the RTL has not changed since commit 5d676b7.

Open items of the sign-off and of the own checks (each is a row of `signoff/pending` with its figure and cause):
- signal slew: six repeater nets of 126 um across the tile row, driven from BUFx2 cells by the ECO stage's repair (560.8 ps at SS against 320 ps);
- clock slew (102.0 ps at TT against 60 ps) and clock insertion and skew (633.0 ps and 117.9 ps at SS) at the westmost feeder's gated flip-flops, whose trees come later on routed wires than on placement parasitics;
- IR drop at the SRAMs (3.84% on VDD, 4.21% on VSS), whose supply reaches M7 only through thin M5 and M6 straps;
- the tile views' agreement at SS (13.18 ps against 10 ps) and the macro's own models' (31.14 ps at SS on `sync_out[0]`), since a timing model holds one clock-to-output per edge;
- the top's drop analysis gives the tiles no current (review case S3 in `doc/design_review.rst`); `make ir-total` adds the tile's own drop to the top's instead;
- one surviving mutant (the reset value of the broadcast swap register's bit 0), which no input can make visible at the ports as far as the analysis goes;
- the reset synchronizers' stages and the handshake synchronizers' first stages are not scanned (ASAP7 has no scan flip-flop with an asynchronous clear).

## Using the repository

The tools it needs are those of the machine: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.
The ASAP7 platform of OpenROAD-flow-scripts is used where it lies.

- `make test` is the test command that CI runs (`.ci/run` installs what it needs first).
  It runs the model's tests, the locked limits, the bench at both levels, the mutants, the tile's flow through placement and its checks, and the early sign-off of both levels.
- `make tile` builds the tile through timing repair and checks it, `make tile-signoff` takes it to GDS and runs its sign-off, and `make -k own-checks` runs the project's own checks. Each stage runs again only when the content of its inputs changes.
- `make signoff` builds both levels to GDS, runs the sign-off command at each level and then the project's own checks (flat timing, clock insertion and skew, Liberty agreement, IR drop of both levels, utilization, channels and SLVT share, scan shift of both levels, reset simulation), and writes its wall time to `build/signoff_time.txt`.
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
