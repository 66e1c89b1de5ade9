# Flagstone-TXDFE

Flagstone-TXDFE is the eight-chain transmit digital front end of a Wi-Fi 7 access-point radio, hardened as an ASAP7 macro at 900 MHz.
Each chain takes one complex Q1.15 sample per core cycle from a 256-bit AXI4-Stream, passes it through a memory-polynomial predistorter (three memory taps, 16 complex gains each, indexed by |x|^2) and drives two fourth-order error-feedback noise shapers that send a 5-bit code per rail to its DAC slice.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables in every chain, exchanges gain banks on a frame strobe, and reads back a capture of one chain from eight SRAMs.

The design has two levels: `txdfe_tile` (one chain, hardened once and placed eight times) and the top `txdfe` (stream feeders, control, capture memory, sync bus, DAC registers).
The specification is in `doc/`: the plan with floorplan and clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

**Status: not signed off.** Both levels are synthesized at full size, the tile is placed and repaired, and the testbench passes at both levels.
Clock trees, routing, GDS and the sign-off runs of layout and timing are still to come.
Figures below are from commit 5d676b7 (bench) and 661a95f (tile placement) unless a row says otherwise.

## Targets and results

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV | 1.111 ns | tile placed WNS +183.3 ps, TNS 0 (ideal clocks, scan flops, clock gates) | tile placement, 661a95f |
| top placed timing | 1.111 ns | not placed yet | |
| hold at FF | 8 ps uncertainty | tile placed +14.1 ps | tile placement, 661a95f |
| port budgets (stream 445, sync 610, DAC 500, AHB 1,500 ps) | in the SDCs | early sign-off PARTIAL with no failure at both levels | `make tile-early top-early`, 5d676b7 |
| core clock insertion | 600 ps | not measured (no clock tree yet) | |
| core clock skew | 100 ps | not measured (no clock tree yet) | |
| tile utilization | 58% | 52.6% after placement and repair, before the clock tree | tile placement, 661a95f |
| channels between tiles | 12 um | 6 um planned, top not placed yet | |
| SLVT share | 35% of cells | 14.4% in the tile | tile placement, 661a95f |
| static IR drop per rail | 3% (tile 1%, top 2%) | not measured | |
| stream beat to DAC code | 16 cycles, equal in all chains | 14 cycles, equal in all chains | bench `test=workload`, 5d676b7 |
| throughput | 8 complex samples per cycle | 8 | bench `test=workload`, 5d676b7 |
| Liberty models against the routed macro | 10 ps | not built yet | |
| cells | tile 26,000, top 12,000 | tile 25,182 synthesized and 26,855 placed with taps and repair buffers (`TAPS` = 3); top 8,164 synthesized with its eight SRAMs | synthesis, 5d676b7 |

## What is closed and what is open

Closed:
- specification, reference model and testbench (12 runs, 38.5 s together), passing at both levels with `signoff run --only lock,design,bench`;
- RTL of both levels at full size, `TAPS` = 3;
- constraints per level and mode, and the early sign-off of both levels;
- the tile's flow through synthesis, floorplan, power grid, scan, placement and timing repair, and the check of its floorplan and scan targets.

Open:
- the top's floorplan and placement with eight abstracts of the placed tile;
- clock trees, routing, GDS, the hand-off views and the full sign-off at both levels;
- the project's own checks of flat timing, insertion and skew, IR drop with each tile's current, scan shift and the four-state reset simulation;
- coverage in CI (it runs from RTL freeze on).

## Using the repository

The tools it needs are those of the machine: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.
The ASAP7 platform of OpenROAD-flow-scripts is used where it lies.

- `make test` is the test command that CI runs (`.ci/run` installs what it needs first).
  It runs the model's tests, the locked limits, the bench at both levels, the mutants, the tile's flow through placement and its checks, and the early sign-off of both levels.
- `make tile` builds the tile through timing repair and checks it. Each stage runs again only when the content of its inputs changes.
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
