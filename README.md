# Flagstone-TXDFE

Flagstone-TXDFE is the eight-chain transmit digital front end of a Wi-Fi 7 access-point radio, hardened as an ASAP7 macro at 900 MHz.
Each chain takes one complex Q1.15 sample per core cycle from a 256-bit AXI4-Stream, passes it through a memory-polynomial predistorter (three memory taps, 16 complex gains each, indexed by |x|^2) and drives two fourth-order error-feedback noise shapers that send a 5-bit code per rail to its DAC slice.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables in every chain, exchanges gain banks on a frame strobe, and reads back a capture of one chain from eight SRAMs.

The design has two levels: `txdfe_tile` (one chain, hardened once and placed eight times) and the top `txdfe` (stream feeders, control, capture memory, sync bus, DAC registers).
The specification is in `doc/`: the plan with floorplan and clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

![The macro routed: eight tiles in a row, the SRAMs and stream feeders in the top strip, the clock trunk, sync and DAC registers in the south strip](doc/images/txdfe_routed.png)

**Status: not signed off.** The tile signs off on its own: `signoff run signoff/txdfe_tile.toml` gives SIGNOFF PASS on its routed database and GDS (commit a29dcc9).
The top is routed to GDS with its designed clock trunk and trees (commit 6562adc, `runs/top_first_route.rst`); its first whole sign-off run found the misses listed in `signoff/pending` and was stopped during drc, so the macro as a whole is not signed off.
Each row below names the run and commit of its figure.

## Targets and results

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV, tile | 1.111 ns | setup slack +155.1 ps, TNS 0, routed and extracted (sign-off) | tile sign-off, a29dcc9 |
| core clock, top | 1.111 ns | setup +17.1 ps at SS in `func` (sign-off, routed); shift setup -63.2 ps on `core_rst_n` from its constraint | top sign-off checks, 6562adc |
| hold at FF | 8 ps uncertainty | tile +10.9 ps (sign-off); top -38.2 ps at FF on 305 endpoints (fails, no hold repair after the tree) | a29dcc9, 6562adc |
| port budgets (stream 445, sync 610, DAC 500, AHB 1,500 ps) | in the SDCs | tile: sign-off timing passes; top: early sign-off PARTIAL with no failure on the placed top | a29dcc9, 4c12b00 |
| core clock insertion, pin to any flip-flop | 600 ps (tile tree 250 ps) | tile tree mean 208 ps at SS (sign-off); top flip-flops 545 to 623 ps and tile flip-flops 561 ps at SS on placement parasitics, over the limit | a29dcc9, 1c53360 |
| core clock skew | 100 ps (50 ps inside a level) | tile 36.5 ps (sign-off); over both levels not measured on a routed top | a29dcc9 |
| tile utilization | 58% | 57.3% routed | tile sign-off, a29dcc9 |
| channels between tiles | 12 um | 5.994 um, free of cells | `make level-figures` on the placed top, 4c12b00 |
| SLVT share | 35% of cells | tile 13.0% routed, top 16.8% placed | `make level-figures`, 1a35a8a and 4c12b00 |
| static IR drop per rail | 3% (tile 1%, top 2%) | tile 0.20% on VDD, 0.19% on VSS; top 17.2% on VDD and 6.2% on VSS at clock cells beside the tile row (fails, cause not found) | a29dcc9, 6562adc |
| stream beat to DAC code | 16 cycles, equal in all chains | 14 cycles, equal in all chains | bench `test=workload`, every run since 5d676b7 |
| throughput | 8 complex samples per cycle | 8 | bench `test=workload`, every run since 5d676b7 |
| Liberty models within 10 ps of the routed level | 10 ps | tile views 28.6 ps at SS, 18.9 at TT, 13.4 at FF on clock-to-output (fails); macro models not written yet | `make liberty-check`, 1a35a8a |
| cells | tile 26,000, top 12,000 | tile 25,182 synthesized, 28,601 routed with taps, clock and hold buffers (`TAPS` = 3); top 15,356 placed, of which 3,468 taps and 3,741 repair buffers | a29dcc9, 4c12b00 |

Figures that rest on the SRAMs' typical-only view (the top's timing, power and drop) are estimates.

## What is closed and what is open

Closed:
- specification, reference model and testbench (12 runs, about 30 s together), passing at both levels, with 100% line and branch coverage and 29 of 30 and 20 of 20 mutants caught;
- RTL of both levels at full size, `TAPS` = 3;
- constraints per level and mode, and the early sign-off of both placed levels;
- both levels placed on the designed floorplan (532.278 um by 177.66 um), with their floorplan and scan checks;
- the tile routed to GDS with its hand-off views, and its whole sign-off run (SIGNOFF PASS);
- the four-state reset simulation (`make reset-sim`) and the scan shift through the tile's two chains (`make scan-sim-tile`).

Open (each own check's miss is listed in `signoff/pending`):
- the top's sign-off misses (hold at FF, clock and signal slew, IR drop, the GDS merge that doubles the tile's via cells in lvs, the tile scan inputs in equiv and rtl, the shift-mode reset constraint), its drc and record checks, which were not reached, and `make signoff` from a clean checkout;
- clock insertion over both levels, over 600 ps at the top's tree stage (623 ps on placement parasitics), and its balance on routed wires;
- the tile's Liberty views miss the 10 ps agreement on clock-to-output; the cause is known (the views' SDC copy keeps `set_load`), the fix is not yet run;
- flat timing, IR drop across the levels and the scan shift through the top's 17 chains, which wait for the routed top;
- one surviving mutant (the reset value of the broadcast swap register's bit 0), which no input can make visible at the ports as far as the analysis goes;
- the reset synchronizers' second stages and the handshake synchronizers' first stages are not scanned (ASAP7 has no scan flip-flop with an asynchronous clear);
- RTL freeze.

## Using the repository

The tools it needs are those of the machine: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.
The ASAP7 platform of OpenROAD-flow-scripts is used where it lies.

- `make test` is the test command that CI runs (`.ci/run` installs what it needs first).
  It runs the model's tests, the locked limits, the bench at both levels, the mutants, the tile's flow through placement and its checks, and the early sign-off of both levels.
- `make tile` builds the tile through timing repair and checks it, `make tile-signoff` takes it to GDS and runs its sign-off, and `make -k own-checks` runs the project's own checks. Each stage runs again only when the content of its inputs changes.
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
