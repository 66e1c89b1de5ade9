# Releases 1.0 and 1.0.1

Both releases were built from the RTL before the core reset-state register (Flagstone-TXDFE design review, section Defect of release 1.0 in the core reset state), so both have that defect; release 1.0.2 replaces them.
This record keeps their status, tables and open items as they stood at those releases.

## Release 1.0.1

Release 1.0.1 (RTL of release 1.0) is the layout that `make signoff` of commit 2b452c5 builds from an empty build folder: both levels give SIGNOFF PASS (tile 28 checks passed, top 30, the record check included), and every own check passes but the plan's split of the clock insertion (a row of `signoff/pending`). Its build differs from release 1.0's in three ways (`runs/rebuild_repeat.rst`): `optimize_mirroring`, whose result depended on addresses in memory, is left out, so that a rebuild repeats; the top's ECO stage balances the register trees again on the extracted wires (`flow/txdfe/clock_balance.tcl`), which took the skew over both levels to 55.8 ps at SS (94.0 ps in 1.0); and the stage runs in two parts, the repair with a first detailed route (`eco_route`) and the routing on from that database with every wire kept (`eco`), which fails on any marker left. That build's every database of both levels, its views and its figures equal, byte for byte (the GDS as layouts), those of an earlier build of the same stage inputs from an empty build folder on this machine; a second `make signoff` of 2b452c5, started beside it, was stopped by the kernel's out-of-memory killer in the top's route stage and was not run again. The top's setup slack is +4.9 ps at SS against +44.6 ps in 1.0; the record figures were written again from this layout (`runs/signoff.csv`, 2b452c5). `signoff run --release` at 2b452c5 on that build gives SIGNOFF PASS at both levels (tile 28 checks passed, top 30).

### Targets and results of release 1.0.1

Every figure is from `make signoff` of commit 2b452c5 from an empty build folder ("2b452c5" below, `runs/rebuild_repeat.rst`); an earlier build of the same stage inputs gave equal databases and figures. Figures that rest on the SRAMs' typical-only view (the top's timing, power and drop) are estimates.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV, tile | 1.111 ns | setup slack +161.3 ps, TNS 0 (sign-off, routed and extracted) | tile sign-off, 2b452c5 |
| core clock, top | 1.111 ns | setup +4.9 ps at SS (`u_feeder.read_pointer[1]` to chain 7's read data across the top strip), `func` and `shift` at SS, TT, FF | top sign-off, 2b452c5 |
| hold at FF | 8 ps uncertainty | tile +4.2 ps; top +8.4 ps; output hold +35.8 ps at FF | sign-off of both levels, 2b452c5 |
| flat timing across both levels | setup and hold met | `func` setup +4.9 ps at SS, hold +8.4 ps at FF; `shift` setup +552.4 ps, hold +10.6 ps; between the levels setup +240.0 ps, hold +14.6 ps | `make flat-timing`, 2b452c5 |
| core clock insertion, pin to any flip-flop | 600 ps (tile tree 250 ps) | 522.8 ps at SS, 357.6 ps at FF; tile trees 208.3 ps at SS; the top's flip-flops miss the plan's 300 ps (pending) | `make clock-insertion`, 2b452c5 |
| core clock skew | 100 ps (50 ps inside a level) | 55.8 ps at SS, 56.4 ps at FF over both levels; inside the top 50.2 and 53.7 ps (misses the plan's 50 ps, pending); inside the tile 38.3 and 22.4 ps; between the levels' means 1.2 and 11.2 ps | `make clock-insertion`, 2b452c5 |
| clock slew at TT | 60 ps (sign-off) | top 46.9 ps, tile 18.7 ps, no pin over | sign-off of both levels, 2b452c5 |
| tile utilization | 58% | 57.3% routed | `make level-figures`, 2b452c5 |
| channels between tiles | 12 um | 5.994 um, free of cells | `make level-figures`, 2b452c5 |
| SLVT share | 35% of cells | tile 13.1%, top 11.2% | `make level-figures`, 2b452c5 |
| static IR drop per rail | 3% (tile 1%, top 2%) | tile 0.168% VDD, 0.240% VSS; top 1.879% and 1.449%; both levels 2.047% and 1.689% (estimates) | sign-off and `make ir-total`, 2b452c5 |
| Liberty models within 10 ps of the routed level | 10 ps | tile 0.37, 0.36, 0.37 ps; macro 0.36, 0.31, 0.34 ps at SS, TT, FF | `make liberty-check`, 2b452c5 |
| scan shift through every chain | all chains | tile 2 of 2, top 17 of 17 (2,095 or 2,096 flip-flops a core chain, 79 in the fabric chain) | `make scan-sim-tile scan-sim-top`, 2b452c5 |
| no control output unknown after reset | four-state | passes | `make reset-sim`, 2b452c5 |
| stream beat to DAC code, throughput | 16 cycles, 8 samples a cycle | 14 cycles, 8 | bench in sign-off, 2b452c5 |
| cells | about 220,000 placed | 246,524 placed: 8 tiles of 28,568 and the top's own 17,980 | sign-off of both levels, 2b452c5 |
| `make signoff` from an empty build folder | runs in one go | 13,339 s (3 h 42 min) on cores shared with a second build and the sync alignment trials; status 1 from the plan's clock split alone | 2b452c5 |

Closed at release 1.0.1 (`make signoff` of 2b452c5 from an empty build folder, `runs/rebuild_repeat.rst`):
- a rebuild repeats: every database of both levels equal byte for byte to an earlier build of the same stage inputs from an empty build folder, the views equal but the SPEF date line, the GDS equal as layouts (`strmcmp`), and every sign-off and own-check figure equal;
- the top's ECO stage routes in two parts and fails on any marker left (one restart after a pin without access, DRT-1231, in both builds);
- SIGNOFF PASS of both levels with the record compared (tile 28 passed, top 30), and `--release` at 2b452c5 passes at both levels (28 and 30);
- clock insertion and skew against the specification's 600 ps and 100 ps (522.8 ps and 55.8 ps at SS), flat timing of both levels in both modes, Liberty agreement within 0.37 ps, drop of both levels 2.047%, level figures, scan shift of all 2 and 17 chains, the reset simulation, the hand-off views with their check, and the pair's timing across the sync bus (the east instance's `core_clk` from 516.4 ps before to 303.6 ps after the west one's).

Open at release 1.0.1:
- the plan's split of the clock budget (`signoff/pending`): the top's flip-flops at 522.8 ps at SS against 300 ps, and the top's own skew 50.2 ps at SS and 53.7 ps at FF against 50 ps;
- the pair's drc (the 'tool:' row of `signoff/pending`), tried again with sign-off 1.6d and the macro's own passing report named: the same M4.W.3 markers in the first windows read, and the run was stopped;
- the top's setup margin is +4.9 ps at SS (release 1.0: +44.6 ps), on the stream feeder's read pointer into chain 7's read data; its cause between the two layouts was not traced;
- the second `make signoff` of 2b452c5 from an empty build folder was stopped by the out-of-memory killer (two top routers of 20 GB and a sign-off run on 47 GB) and not run again; the repeat rests on the earlier build of the same stage inputs;
- the top's surviving mutant and the unscanned synchronizer stages, as at release 1.0 (below).


## Release 1.0

**Release 1.0 is commit e1129b8.** At that commit `make signoff`, run from a clean checkout on this machine, gives SIGNOFF PASS for `txdfe_tile` (27 passed) and `txdfe` (29 passed), and every own check passes but the plan's split of the clock insertion between the levels (a row of `signoff/pending`); it took 1 h 55 min 29 s (6,929 s), with every stage's stamp kept from the build of commit 6179b9b (`runs/release.rst`).
`signoff run --release` at e1129b8 gives SIGNOFF PASS at both levels: the tile with 28 checks passed, the top with 30 (setup +44.6 ps and hold +4.6 ps in `func` and `shift` at SS, TT and FF; output hold +37.0 ps; clock slew 44.1 ps at TT; static drop 1.88%).
The hand-off views are built and checked from that layout, the Liberty models agree with it within 0.34 ps, and two abutted macros are timed across the sync bus.
Open at the release, each with its figure and cause below: the plan's split of the clock insertion (the specification's 600 ps and 100 ps hold), and the pair's drc, which judges the capture SRAMs' abstract pins (a 'tool:' row, with the project's own check standing in).
The layout is the build of both levels from an empty build folder by the flow of commit 6179b9b, whose ECO stage repairs output hold with the output delays counted from the mean clock arrival, as the hand-off SDCs count them (`runs/top_rebuild.rst`); the commits after it change the bench vectors, the pair's configuration and the records, and no stage.
The RTL of release 1.0 was frozen at commit 5d676b7; the one change since is the reset block's reset-state register (see RTL freeze in `doc/plan.rst`).
Each row below names the run and commit of its figure; "e1129b8" is `make signoff` and the `--release` runs at that commit, on the layout of 6179b9b (`runs/release.rst`), and "6179b9b" the build itself (`runs/top_rebuild.rst`).

### Targets and results of release 1.0

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C with 5% OCV, tile | 1.111 ns | setup slack +155.1 ps, TNS 0, routed and extracted (sign-off) | tile sign-off and `--release`, e1129b8 (the same as on 7d45eaa and 6179b9b) |
| core clock, top | 1.111 ns | setup +44.6 ps (sign-off, routed, `func` and `shift` at SS, TT, FF) | top sign-off and `--release`, e1129b8 |
| hold at FF | 8 ps uncertainty | tile +10.9 ps; top +4.6 ps (sign-off, at SRAM 5's write data, an estimate on the SRAMs' typical-only view) | sign-off and `--release` of both levels, e1129b8 |
| flat timing across both levels | setup and hold met | against the hand-off SDCs: `func` setup +44.6 ps at SS, hold +4.6 ps at FF; `shift` setup +547.7 ps, hold +5.5 ps; between the levels setup +195.4 ps, hold +12.8 ps (all paths, outputs included); outputs alone +15.0 ps of hold at FF (`dac_code[10]`; -8.7 ps on 41b723a), read by a session on the same files | `make flat-timing` in `make signoff`, e1129b8; outputs alone, 6179b9b |
| port budgets (stream 445, sync 610, DAC 500, AHB 1,500 ps) | in the SDCs | every port constrained; setup and hold met at both levels in sign-off (output hold +37.0 ps at FF) | sign-off, e1129b8 |
| core clock insertion, pin to any flip-flop | 600 ps (tile tree 250 ps) | 522.0 ps at SS over both levels, 359.2 ps at FF; tile trees 210.1 ps at SS; the top's flip-flops miss the plan's 300 ps for the trunk and top trees | `make clock-insertion` in `make signoff`, e1129b8 |
| core clock skew | 100 ps (50 ps inside a level) | 94.0 ps at SS and 80.6 ps at FF over both levels; inside the top 79.1 ps at SS and 80.6 ps at FF (misses the plan's 50 ps); inside the tile 24.1 ps and between the levels' means 21.6 ps at FF | `make clock-insertion` in `make signoff`, e1129b8 |
| clock slew at TT | 60 ps (sign-off) | 44.1 ps, no pin of 2,685 over (74.0 ps on 7 pins before the leaf split, c92d7be) | top sign-off and `--release`, e1129b8 |
| tile utilization | 58% | 57.3% routed | `make level-figures` in `make signoff`, e1129b8 |
| channels between tiles | 12 um | 5.994 um, free of cells | `make level-figures` in `make signoff`, e1129b8 |
| SLVT share | 35% of cells | tile 13.0%, top 11.0% routed | `make level-figures` in `make signoff`, e1129b8 |
| static IR drop per rail | 3% (tile 1%, top 2%) | tile 0.201% on VDD, 0.189% on VSS; top 1.879% and 1.449% (west instance); both levels 2.080% and 1.638%; east instance under the same bump grid 1.986% and 1.048% (estimates) | tile and top sign-off and `make ir-total` in `make signoff`, e1129b8; `make ir-east`, 6179b9b |
| stream beat to DAC code | 16 cycles, equal in all chains | 14 cycles, equal in all chains | bench `test=workload`, every run since 5d676b7 (sign-off at e1129b8) |
| throughput | 8 complex samples per cycle | 8 | bench `test=workload`, every run since 5d676b7 |
| Liberty models within 10 ps of the routed level | 10 ps | late and early model of each level: tile 0.29, 0.28 and 0.29 ps, macro 0.34, 0.33 and 0.33 ps at SS, TT and FF | `make liberty-check` in `make signoff`, e1129b8 |
| scan shift through every chain | all chains | tile 2 of 2, top 17 of 17 on the routed netlist with the tile inlined (2,095 or 2,096 flip-flops a core chain, 79 in the fabric chain) | `make scan-sim-tile`, every CI run; both in `make signoff`, e1129b8 |
| no control output unknown after reset | four-state | passes (416 core edges, 2,897 output checks) | `make reset-sim`, every CI run and `make signoff`, e1129b8 |
| cells | about 220,000 placed (tile 26,000, top 12,000 in the plan) | 247,127 placed: 8 tiles of 28,601 (25,182 synthesized) and the top's own 18,319 (8,148 synthesized, with taps, clock tree, repair and ECO buffers); `TAPS` = 3 because three taps come nearest the plan's 26,000 cells a tile (18,410 at `TAPS` = 2) | tile and top sign-off, e1129b8 |
| `make signoff` from a clean checkout | runs in one go | 1 h 55 min 29 s (6,929 s) with every stage's stamp kept, on 9 sign-off workers beside other runs: both levels SIGNOFF PASS, every own check passes but the plan's clock split; the stages alone, from an empty build folder, took 3 h 35 min at 6179b9b (`make top-gds`), and the whole on the layout of 294e144 4 h 18 min | `runs/release.rst`, e1129b8; `runs/top_rebuild.rst`; `runs/top_third_route.rst` |

Figures that rest on the SRAMs' typical-only view (the top's timing, power and drop) are estimates.

Closed, at release 1.0 (commit e1129b8, on the layout of 6179b9b):
- specification, reference model and testbench (12 runs, about 30 s together), passing at both levels, with 100% line and branch coverage (in CI); the tile's mutants 30 of 30 and 20 of 20 caught, the top's 29 of 30 and 20 of 20 (sign-off `--release`, e1129b8);
- RTL of both levels at full size, `TAPS` = 3, frozen at commit 5d676b7;
- constraints per level and mode, and the early sign-off of both placed levels;
- the tile's sign-off (SIGNOFF PASS, `--release` with 28 checks passed) and its hand-off views, written one corner a session from an SDC without driving cell and load;
- the top's sign-off (SIGNOFF PASS, `--release` with 30 checks passed): hold into the stream feeder and the SRAMs (+4.6 ps worst at FF), output hold (+37.0 ps), signal slew across the tile row, static drop (1.88% against 2%, both levels 2.08%), the router's rule check (0 violations), and clock slew (44.1 ps at TT);
- `make signoff` from a clean checkout (6,929 s), with every own check passing but the plan's clock split;
- clock insertion and skew against the specification's 600 ps and 100 ps at SS and FF;
- flat timing of both levels against the hand-off SDCs, including hold at the outputs: the ECO stage's hold repair counts the output delays from the mean clock arrival, as the hand-off SDCs do, and the flat output hold went from -8.7 ps (41b723a) to +15.0 ps (`runs/top_rebuild.rst`);
- the four-state reset simulation, the scan shift through every chain of both levels, and the Liberty agreement of both levels at SS, TT and FF;
- the hand-off views, their own check and the timing of two abutted macros across the sync bus.

Open at release 1.0 (each is a row of `signoff/pending` or a weakness found by reasoning, with its figure and cause):
- the plan's split of the clock budget: the top's flip-flops reach 522.0 ps at SS against 300 ps for the trunk and top trees, because they are balanced to the tiles' flip-flops, which sit behind clock pins at about 260 ps, and the top's own skew is 79.1 ps at SS and 80.6 ps at FF against 50 ps (the specification's 600 ps and 100 ps hold; `make clock-insertion`, e1129b8);
- the pair's drc judges the capture SRAMs' abstract pins, which sign-off of the macro leaves to the abstract: 5,501 M4.W.3 markers in 386 of 1,926 windows, all on the SRAMs' 96 nm M4 supply pins (`make pair-drc` and `make pair-abstract` at e1129b8, on the hand-off views of 6179b9b; the own check fails on a marker anywhere else); naming the SRAMs as macros in the pair's configuration did not change it, so the row starts with 'tool:';
- one surviving mutant of the top (the reset value of the broadcast swap register's bit 0), which no input can tell apart: in the mutant tile 0 exchanges its banks once after every release of the core reset, before any gain write can reach it, and the first reset after power-up does so too, so tile 0's two banks only trade their names for good, while STATUS reports the control unit's own copy of the active bank. A bench case built for it (different gains in tile 0's two banks, bank 1 active, a core reset alone, then traffic) passed on the mutant with 0 mismatches over 5,024 DAC words, as did `test=core_reset` with the mutant's random register start; only tables loaded before the first reset, which the specification leaves undefined, would show it. The top's mutants stay at 29 of 30 (sign-off's mutants check at commit 380b551; 29 of 30 on the release 1.1 bench too, commit 039440f);
- the reset synchronizers' stages and the handshake synchronizers' first stages are not scanned (ASAP7 has no scan flip-flop with an asynchronous clear).

Hand-off, from `make signoff` at e1129b8 on the layout of 6179b9b: `make handoff` builds every view and `make handoff-check` passes (and fails, as it must, on its bad pin file); the Liberty models agree within 0.34 ps at SS and 0.33 ps at TT and FF; `make pair-timing` passes and allows the east instance's `core_clk` from 528.7 ps before to 330.8 ps after the west one's. `make ir-east` gives the east instance 1.986% on VDD (at SRAM 7) and 1.048% on VSS (6179b9b), estimates. `make pair-drc` (9,196 s on 6 workers, e1129b8) leaves drc open under the 'tool:' row, with all 5,501 M4.W.3 markers on the SRAMs' pins (`make pair-abstract`).
