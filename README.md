# Flagstone-TXDFE

Flagstone-TXDFE is the eight-chain transmit digital front end of a Wi-Fi 7 access-point radio, hardened as an ASAP7 macro at 900 MHz.
Each chain takes one complex Q1.15 sample per core cycle from a 256-bit AXI4-Stream, passes it through a memory-polynomial predistorter (three memory taps, 16 complex gains each, indexed by |x|^2) and drives two fourth-order error-feedback noise shapers that send a 5-bit code per rail to its DAC slice.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables in every chain, exchanges gain banks on a frame strobe, and reads back a capture of one chain from eight SRAMs.

The design has two levels: `txdfe_tile` (one chain, hardened once and placed eight times) and the top `txdfe` (stream feeders, control, capture memory, sync bus, DAC registers).
The specification is in `doc/`: the plan with floorplan and clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

![The macro placed: eight tiles in a row, the SRAMs and stream feeders in the top strip, the DAC registers in the south strip](doc/images/txdfe_placed.png)

**Status: not signed off.** Both levels are synthesized at full size and placed on the designed floorplan, and the testbench passes at both levels.
The tile is also routed, with its clock tree, GDS and hand-off views; the top's clock tree and routing and the sign-off runs of layout and timing are under way.
Each row below names the run and commit of its figure.

## Targets and results

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV, tile | 1.111 ns | routed WNS +155.9 ps (router's own extraction, not yet sign-off's) | tile route, 0578705 |
| core clock, top | 1.111 ns | placed WNS +24.6 ps, TNS 0 (ideal clocks, placed tile's views) | top placement, 4c12b00 |
| hold at FF | 8 ps uncertainty | tile routed +5.4 ps; top placed +11.3 ps | 0578705, 4c12b00 |
| port budgets (stream 445, sync 610, DAC 500, AHB 1,500 ps) | in the SDCs | early sign-off PARTIAL with no failure, tile and top placed | `make tile-early top-early`, 4c12b00 |
| core clock insertion, pin to any flip-flop | 600 ps (tile tree 250 ps) | tile tree 196 to 227 ps at SS; top tree not built | tile clock tree, 2e7c084 |
| core clock skew | 100 ps (50 ps inside a level) | tile 31 ps at SS; top not built | tile clock tree, 2e7c084 |
| tile utilization | 58% | 52.6% after placement and repair, before the clock tree | tile placement, 661a95f |
| channels between tiles | 12 um | 5.994 um, free of cells | top placement, 4c12b00 |
| SLVT share | 35% of cells | 14.4% in the tile | tile placement, 661a95f |
| static IR drop per rail | 3% (tile 1%, top 2%) | not measured | |
| stream beat to DAC code | 16 cycles, equal in all chains | 14 cycles, equal in all chains | bench `test=workload`, 5d676b7 |
| throughput | 8 complex samples per cycle | 8 | bench `test=workload`, 5d676b7 |
| Liberty models against the routed macro | 10 ps | not measured | |
| cells | tile 26,000, top 12,000 | tile 25,182 synthesized and 26,855 placed (`TAPS` = 3); top 15,356 placed, of which 3,468 taps and 3,741 repair buffers; about 230,000 in the macro | 661a95f, 4c12b00 |

## What is closed and what is open

Closed:
- specification, reference model and testbench (12 runs, about 30 s together), passing at both levels, with 100% line and branch coverage and 28 of 30 and 20 of 20 mutants caught;
- RTL of both levels at full size, `TAPS` = 3;
- constraints per level and mode, and the early sign-off of both placed levels;
- both levels placed on the designed floorplan (532.278 um by 177.66 um) within the placed timing target, with their floorplan and scan checks;
- the four-state reset simulation (`make reset-sim`) and the scan shift through the placed tile's two chains (`make scan-sim-tile`).

Open:
- the top's clock tree, routing and GDS, and the full sign-off at both levels;
- the project's own checks of flat timing, insertion and skew over both levels, IR drop with each tile's current, Liberty agreement, and the scan shift through the top's 17 chains;
- two surviving mutants, each to get a better test;
- the reset synchronizers' second stages and the handshake synchronizers' first stages are not scanned (ASAP7 has no scan flip-flop with an asynchronous clear);
- RTL freeze.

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
