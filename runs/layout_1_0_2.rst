Release 1.0.2: the top's supply via stacks and the layout of the reset-state register
=====================================================================================

Why
---

``make signoff`` of the stage inputs of 114f8a1 (``runs/reset_state.rst``) stopped in the top's ECO stage: its routing on from ``eco_route`` held one M3 short between the clock leaf net ``clknet_leaf_5_clock_north_01`` and the supply from pass 17 to pass 49, at (218.2 to 219.1, 132.8) um in the feeder rows.
Read again on that ``eco_route`` database: the short lay on the M3 pads of the stacked vias under the M7 VDD and VSS stripes at x = 217.8 to 219.4 um, and of the 19 hold buffers within 1.5 um of it, 12 came from the tree stage's hold repair and 7 from the ECO stage's (``runs/reset_state.rst`` counted all 19 as the ECO stage's).
Each M7 stripe took a stack from every M2 rail it crossed, and pdngen's arrays of seven cuts a layer spanned 0.51 um of the stripe's 0.544 um on M3 at every other rail, so that no M3 track passed under a stripe.

First mend: a wider band in the ECO legalization (542d5ca), stopped
-------------------------------------------------------------------

Commit 542d5ca blocked, for the ECO stage's legalization, each stripe and 0.27 um on both sides (which joins the VSS and VDD stripes of a pair and their gap), and moved the tree stage's hold buffers that stood there out with the new cells.

``make signoff`` of 542d5ca ran in a clean clone under ``/var/cache`` with ``build/`` an empty folder, from 01:33:

- Tile: synthesis 99 s, floorplan 1 s, grid 14 s, scan 1 s, placement 23 s, repair 40 s, tree 97 s, route 656 s, fill 4 s, GDS 7 s, views 99 s and 59 s; ``signoff run signoff/txdfe_tile.toml``: SIGNOFF PASS, 27 passed (the lock check has nothing to compare in a clone outside the project's folder; CI runs it, and the later sign-off runs below pass it).
- Top: synthesis 67 s, floorplan 1 s, grid 59 s, placement 44 s, repair 28 s, tree 69 s, route 2,204 s; every database from synthesis to route equal byte for byte to that of the build of 114f8a1.
- ``eco_route``: 2,423 hold buffers as before; the legalization took 3,135 new, resized or moved cells, 641 of them hold buffers of the tree stage.
  The first detailed route went 9,091, 2,303, 2,040, 982, 850, 731, 638, 565, 559, 511, 423, 408, 405 and 402 violations in passes 0 to 13, its last passes 7 minutes each on a few workers, where the same stage of 114f8a1 had left 3 after 30 passes in under an hour; it was stopped at pass 14, about 65 minutes into the stage.

Cause, read in a placement-only session on the ``eco_route`` database of 114f8a1 with the same blockages: the 1,086 hold buffers in the bands moved 2.4 um on average (12.5 um at most, wire length +1%), and they piled up just outside the band.
Signal pins in the north strip, counted in columns of 0.27 um from each VSS stripe's west edge: 1,095 to 1,573 in the column west of the band, 1,149 to 1,523 in the column east of it, about 1,000 to 850 inside.
The crowding moved to the band's edges, beside the M3 tracks that the stacks block.

Second mend: via stacks of three cuts (2d4187d)
-----------------------------------------------

Commit 2d4187d gives the stacks from the M2 rails to M7 three cuts a layer (``add_pdn_connect -max_columns 3``), centred under the stripe, so their M3 pads span 0.18 um and about nine M3 tracks pass under each stripe, and takes the ECO legalization back to that of 114f8a1.
It ran as ``make signoff`` in the main checkout with ``build/`` a copy of the folder above, so the tile and the top's synthesis and floorplan were those of the empty-folder build; every later stage of the top ran again.

=============  ========  ===========================================================================================
Stage          Time, s   Result
=============  ========  ===========================================================================================
pdn            61        every stack of the top grid with three cuts; all shapes of VDD and VSS connected
place          40        the same placement as before (reports and wire length equal)
repair, cts    31, 72    reports equal to those of 114f8a1
route          1,553     global routes: setup +17.1 ps at SS, hold -75.5 ps at FF; detailed route 5,622, 814, 526, 44, 8, 4 and 0 violations (7,040 to 0 in 13 passes before)
eco_route      1,264     first extraction setup +13.4 ps, hold -52.1 ps; 2,570 hold buffers; 2,649 new or resized cells legalized; detailed route 6,861 to 0 in 8 passes, 0 markers
eco            33        no routing on needed
=============  ========  ===========================================================================================

Sign-off of that layout, ``signoff run -j 12 signoff/txdfe.toml``: SIGNOFF FAIL, 28 passed, failed clocks and record.

- clocks: slew at TT 63.148 ps against 60 at five flip-flops of the capture tree's first pair, ``u_capture_tree.g_pair[0].node[0, 1, 4, 10, 12]``, driven by ``clkbuf_3_1_0_u_capture_tree.g_pair[0].node_clk`` 53 um away (16.6 ps of slew at its output).
  In an STA session on sign-off's TT parasitics, stronger buffers there gave 61.9 ps (BUFx12 SLVT), 61.2 ps (BUFx12f SLVT) and 61.0 ps (BUFx16f), so the wire is the cause.
- record: ``excepted_endpoints`` 361 against the 403 of release 1.0.1, the RTL change's; every other figure within 2%.
- Figures: setup +24.1 ps at SS (``u_feeder.read_pointer[1]`` to chain 7's read data, as in 1.0.1), hold +11.55 ps at FF, 79.153 mW, drop 1.924% on VDD (at ``clock_sram_6``) and 1.457% on VSS against 2% (1.879% and 1.449% in 1.0.1), drc 3 of 3 on 195 windows, lvs, routing, crossings 7 of 7, 8,037 cells synthesized, 13,463 timed endpoints.

Third change: leaf drivers beside their registers (071f91c to aacf962)
----------------------------------------------------------------------

A clock buffer whose registers all lie more than 40 um from it moves next to them, so the long wire is on its input, which drives one buffer and is no register's clock pin.
On ``eco.odb`` of 2d4187d the rule finds the two leaves of the capture tree's first pair (52.9 and 53.5 um) and nothing else.

First placed in the ECO stage's second part, after routing (071f91c to 2b7650f), with the two leaves' three nets given new guides and routed by the stage's routing on: the router stopped at pass 2 on a pin without access (DRT-1231 on the scan enable of ``u_feeder.g_chain[3].transport_data[29]``); with that net's wires destroyed it went 129, 77, 89 and 43 violations and then held 37 from pass 4 to pass 44, where the router ended, all spacing misses on the clock trunks' nets (``clock_north_0_net``, ``clock_root_net``, ``clock_north_branch_net``) far from the moved cells, and the stage failed.
Commit aacf962 moves them in the first part instead, where they are legalized with the new cells before every signal net is routed again, and the second part is that of 2d4187d.

``make signoff`` of aacf962, in the same build folder (the tile and every top stage up to route as above):

- ``eco_route`` 1,385 s: the two leaves moved (52.9 and 53.5 um), 2,651 new, resized or moved cells legalized, 2,570 hold buffers; detailed route 6,624, 1,234, 872, 77, 17, 3 and 0 violations, 0 markers; ``eco`` 34 s, fill 8 s, GDS 18 s.
- Tile: SIGNOFF PASS, 28 passed.
- Top, ``signoff run -j 12 signoff/txdfe.toml``: SIGNOFF FAIL, 28 passed, failed slack and record.
  Clock slew now passes (55.22 ps at TT, at ``u_dac_output.dac_code[37]``, no pin over), but hold misses at FF by 11.3 ps at ``u_capture_tree.g_pair[0].node[14]`` (from ``node[8]``, a scan hop), 4 of 6,569 endpoints, 22.7 ps in all, in ``func`` and ``shift``.
  The moved leaf buffers now take a slow input edge from the long wire and 69.4 ps of delay, so their ten flip-flops are clocked at 405.2 ps at FF against 311.3 ps for their neighbours of the same pair; the ECO stage's hold repair ran before the move and did not see it.
  Record: ``hold_slack_ns`` and ``excepted_endpoints`` (361 against 403) outside 2%.
  Other figures: setup +34.4 ps at SS (``u_feeder.read_pointer[1]`` to chain 7's read data), output hold +37.2 ps at FF, port skew of ``clk_core`` 24.7 ps at SS against 55.6, drop 1.924% on VDD and 1.457% on VSS against 2%, 79.152 mW, 301,300 um of signal wire, 2,575.2 um2 of cells, drc 3 of 3 on 195 windows, lvs, routing, crossings 7 of 7 (the fabric chain's new register ``u_reset.core_ready`` in the routed netlist), mutants (known survivor 15) and every other check passed.

Own checks of aacf962's layout, in the same ``make signoff`` (stopped before the hand-off views):

- ``make flat-timing``: ``func`` at FF fails hold (-11.3 ps, 22.7 ps in all); ``func`` at SS setup +31.6 ps, hold +28.4 ps; ``shift`` passes at SS and FF (hold +12.3 ps at FF); between the levels setup +223.5 ps and hold +6.0 ps.
- ``make clock-insertion``: 608.1 ps of insertion and 111.4 ps of skew at SS, over the specification's 600 and 100 ps (405.5 and 84.1 ps at FF); on the layout of 2d4187d, in its ``make signoff`` before it was stopped, 570.3 and 73.4 ps at SS, 390.6 and 69.0 ps at FF, with the plan's split (top 300 ps, top skew 50 ps) missed in both.
- ``make liberty-check``: the macro's models within 0.36, 0.32 and 0.34 ps at SS, TT and FF, the tile's within 0.37 ps.
- ``make ir-total``: both levels 2.092% on VDD and 1.697% on VSS against 3% (estimates).
- ``make level-figures``: tile 57.3% utilization, 13.1% SLVT; top 7.3% SLVT; channels 5.994 um, free of cells.
- ``make scan-sim-tile scan-sim-top``: 2 of 2 and 17 of 17 chains intact; ``make reset-sim``: passes.

The routed netlists of the layouts of 2d4187d and aacf962 are equal (``write_verilog`` of both ``eco.odb``, compared byte for byte), since the two leaves moved after the hold repair; the scan and reset simulations hold for both.
Commit 7ceb1ba takes the leaf move out again, so the flow is that of 2d4187d.

Fourth change: far leaves moved in the tree stage (da78e98)
-----------------------------------------------------------

Commit da78e98 moves a clock leaf buffer that stands more than 40 um from its flip-flops in the tree stage, right after the tree is built and before the stage's balance and hold repair (``move_far_leaves`` in ``flow/txdfe/clock_split.tcl``).
The buffer goes to the centre of its flip-flops and takes its input from the nearest of its driver and the driver's siblings, so it keeps its depth below the gate, and the long wire is gone rather than moved to its input.
In the tree of ``u_capture_tree.g_pair[0].node_clk`` the builder had hung ``clkbuf_3_1_0`` and ``clkbuf_3_3_0`` at x = 172 um under the west node at 156 um, while their 5 flip-flops each stand at x = 226 to 229 um; both now stand beside them below the east node at 217 um.
No other leaf stood more than 29 um from its flip-flops.
The tree stage's report: the latest top flip-flop at SS from 543.5 to 535.9 ps, the mean unchanged (500.1 ps), hold after the stage +9.6 ps; the tree stage ran in 47 s in the main checkout's build folder, and its database was then equal to that of the empty-folder build below.

``make signoff`` of da78e98 from an empty build folder
------------------------------------------------------

Run in a clean clone under ``/work`` with ``build`` linked to an empty folder under ``/var/cache``, from 07:18 to 09:42 (8,630 s); the top's stages up to route ran twice at once for about 45 minutes (the second in the main checkout's build, stopped in ``eco_route``), and the sign-off runs with ``--record`` ran beside the own checks.

- Tile: synthesis 82 s, tree 82 s, route 612 s, views 78 s and 54 s; every database equal byte for byte to that of release 1.0.1's build; ``signoff run -j 12 signoff/txdfe_tile.toml``: SIGNOFF PASS, 28 passed (lock and record included), setup +161.29 ps, hold +4.222 ps, 2.9722 mW.
- Top stages:

=============  ========  ===========================================================================================
Stage          Time, s   Result
=============  ========  ===========================================================================================
synth          81        8,037 cells
pdn, place     67, 43
repair, cts    24, 68    the two leaf buffers moved; the database equal to that of the main checkout's run
route          1,362     global routes: setup +5.2 ps at SS, hold -86.6 ps at FF; detailed route 5,388, 820, 518, 15, 1, 1 and 0 violations
eco_route      2,397     first extraction setup +24.8 ps, hold -49.9 ps; clock balance 13 delay buffers added and 3 removed; 2,560 hold buffers; 2,631 new or resized cells legalized; 14,866 nets routed again, 6,799 violations at pass 0, 3 from pass 13, 2 shorts on M2 from pass 21 to pass 29 (signal nets at (142.3, 131.5) and (143.3, 132.0) um in the feeder rows)
eco            927       routing on from the routed database: 39 violations at pass 0 (37 spacing misses on M1 and M2 and the 2 shorts), 2 at pass 3, 0 at pass 9; on extracted wires setup +46.1 ps, hold +8.8 ps
fill, gds      8, 16
=============  ========  ===========================================================================================

- Top, ``signoff run -j 12 signoff/txdfe.toml``: SIGNOFF FAIL, 29 passed; only the record failed (``excepted_endpoints`` 361 against 403, and ``setup_slack_ns`` 0.046127 against 0.004855, outside 2% of the period).
  Clock slew 59.045 ps at TT against 60 (``u_dac_output.dac_code[37]``, 0 of 2,686 pins over); setup +46.1 ps at SS (``u_feeder.read_pointer[0]`` to ``u_feeder.g_chain[7].read_data[25]``), hold +6.9 ps at FF (``s_axis_tdata[237]`` to ``u_feeder.beat_data[237]``), output hold +33.6 ps at FF; drop 1.924% on VDD (``clock_sram_6``) and 1.457% on VSS against 2%; 79.146 mW; drc 3 of 3, lvs, routing (0 violations, 0 shorts, 0 of 19,853 nets open), crossings 7 of 7, mutants 2 of 2 (the known survivor 15).
- Own checks: ``make flat-timing`` passes in all four sessions (``func`` setup +46.1 ps at SS, hold +7.5 ps at FF; ``shift`` setup +679.7 ps, hold +9.6 ps; between the levels setup +206.2 ps, hold +7.5 ps); ``make clock-insertion`` 568.7 ps and 82.5 ps of skew at SS, 393.7 ps and 77.8 ps at FF (the specification's 600 and 100 ps hold; the plan's top split, 300 ps and 50 ps, fails as in every release); ``make liberty-check`` tile 0.37, 0.36 and 0.37 ps, macro 0.33 ps at SS, TT and FF; ``make ir-total`` 2.092% and 1.697%; ``make level-figures`` tile 57.3% and 13.1% SLVT, top 7.4% SLVT of 18,365 cells, channels 5.994 um with no cells; ``make scan-sim-tile scan-sim-top`` 2 of 2 and 17 of 17 chains (80 flip-flops in the fabric chain); ``make reset-sim`` 416 core edges, 2,897 output checks, 0 failed.
- Hand-off: ``make handoff handoff-check`` passes (and fails on its bad pin file); ``make pair-timing`` passes at SS, TT and FF, and fails on its 1,000 ps skew: the east instance's ``core_clk`` may come from 546.7 ps before to 325.6 ps after the west one's.
- ``make signoff`` ended with status 1, from the record and the plan's clock split.

Record: ``signoff run -j 8 signoff/txdfe.toml --record`` and ``signoff run -j 3 signoff/txdfe_tile.toml --record`` on that build, each with its own ``--out``, from 09:15 to 09:42: SIGNOFF PASS at both levels (top 29 passed, tile 27, record not applicable while it is written); ``runs/signoff.csv`` committed as 1b48b11 (the tile's rows unchanged).

``make signoff`` of 1b48b11 on that build, from 09:43 (2,987 s), with every stage's stamp kept, so that only the sign-off runs, the own checks, the hand-off and the pair timing ran again:

- ``signoff run -j 12 signoff/txdfe_tile.toml``: SIGNOFF PASS, 28 passed; ``signoff run -j 12 signoff/txdfe.toml``: SIGNOFF PASS, 30 passed, the record check included (17 of 17 items).
- Every own-check figure (52 ``FIGURE`` lines) equal to the first run's; ``make signoff`` ended with status 1 from the plan's clock split alone (``make clock-insertion``: top insertion and top skew at SS and FF, the row of ``signoff/pending``).

``signoff run --release`` at 1b48b11 on the same build, each with its own ``--out``: the tile (``-j 3``, from 09:46) SIGNOFF PASS, 28 passed; the top (``-j 8``, 10:10 to 10:37) SIGNOFF PASS, 30 passed, with the figures above.

``make ir-east`` at 1b48b11 on the same build (337 s): the east instance under the same bump grid 1.990% on VDD at SRAM 7 and 1.066% on VSS at ``clock_sram_5`` (estimates), 2.158% and 1.306% with the tile's figures added.

``make pair-drc SIGNOFF_CORES=11`` at 1b48b11 on the same build (10:45 to 11:48, drc 3,613 s): SIGNOFF PARTIAL with drc open under its 'tool:' row, 5,501 M4.W.3 markers in the 386 windows read of 1,926 and no other rule, as at release 1.0; ``make pair-abstract`` finds all 5,501 on the capture SRAMs' pins and fails, as it must, on its marker in the tile row.

So release 1.0.2 is the layout of ``make signoff`` of da78e98 from an empty build folder, signed off at both levels with its record and with ``--release``.

Open
----

- The plan's split of the clock insertion (``signoff/pending``), and the pair's drc (the 'tool:' row), as listed in the README.
- The repeat of this layout from a second empty build folder: a second build gave equal databases up to route and was stopped in the ECO stage.
- ``flow/txdfe/clock_split.tcl`` walks a clock net's driver and sinks twice, in ``split_clock_leaves`` and ``move_far_leaves`` (eight lines of the same shape); joining them changes the tree stage's input and so the layout's build, and was left for a later change.
