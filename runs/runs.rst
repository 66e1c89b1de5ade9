Runs
====

Every run that decided something, newest last.
Times are in ps, areas in um2.
Placement figures are at SS (0.63 V, 100 C) in ``func`` with 5% derate, 3% setup uncertainty and ideal clocks, hold at FF.
Routed figures are sign-off's, with extracted parasitics and propagated clocks, and DRC is the router's count of violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - tile_first_synthesis
     - c6f17ff
     - tile, ``TAPS`` = 2
     - timing repair after placement
     - +100.9
     - 0
     - +10.0
     - not routed
     - not routed
     - 2,760 (52%)
   * - tile_first_synthesis
     - 661a95f
     - tile, ``TAPS`` = 3
     - timing repair after placement
     - +183.3
     - 0
     - +14.1
     - not routed
     - not routed
     - 3,757 (52.6%)
   * - top_reset_bound
     - aa483d6
     - top
     - synthesis, early sign-off
     - +422 (own paths, no wires)
     - 0
     - not placed
     - not routed
     - not routed
     - 6,736 with the eight SRAMs
   * - top_first_placement
     - 4c12b00
     - top
     - timing repair after placement
     - +24.6
     - 0
     - +11.3
     - not routed
     - not routed
     - 67,966 with tiles and SRAMs (73%)
   * - tile_first_route
     - 0578705
     - tile, ``TAPS`` = 3
     - routed, GDS and views, SIGNOFF FAIL (slew on the scan enable)
     - +155.9
     - 0
     - +6.9
     - 0
     - 0
     - 4,070 (57.0%)
   * - tile_first_route
     - 1a35a8a
     - tile, ``TAPS`` = 3
     - routed, GDS and views, SIGNOFF PASS
     - +155.1
     - 0
     - +10.9
     - 0
     - 0
     - 4,094 (57.3%)
   * - top_first_route
     - bb3581f
     - top
     - routed, fill and GDS, whole sign-off run with misses (drc not finished)
     - +17.1 at sign-off in ``func``
     - 0 in ``func``
     - -38.2 at sign-off
     - 0
     - 0
     - 68,372 with tiles and SRAMs (73%)
   * - top_second_route
     - 607d86e
     - top
     - routed, ECO stage, fill and GDS, whole sign-off run in a clean checkout, SIGNOFF FAIL (record; open: ir, clocks, electrical)
     - +20.6 at sign-off
     - 0
     - +6.7 at sign-off
     - 0
     - 0
     - 2,492 of standard cells outside the tiles and SRAMs (sign-off)
   * - top_third_route
     - 294e144
     - top
     - routed, ECO stage with strengthened drivers across the tile row, fill and GDS, ``make signoff`` in one run from a clean checkout (4 h 18 min), SIGNOFF OPEN (ir, clocks, electrical)
     - +17.9 at sign-off
     - 0
     - +0.9 at sign-off
     - 0
     - 0
     - 2,497 of standard cells outside the tiles and SRAMs (sign-off)
   * - top_fourth_route
     - ec8c4a3
     - top
     - detailed route with no violation after the trunk's rule lost its double width (the first attempt stopped at 111 violations), ECO stage's hold repair; the ECO stage's reroute, GDS and sign-off not reached
     - +20.2 routed and extracted, before the ECO stage
     - 0
     - -40.0 before the ECO stage, -0.465 in repair_timing's table after its hold repair
     - 0
     - 0
     - 68,354 with tiles and SRAMs (73%, global route)
   * - top_fourth_route, ECO stage and sign-off
     - c92d7be
     - top
     - ECO stage with the hold buffers of ``flow/txdfe/hold_fix.tcl``, full reroute (2 h 18 min), fill, GDS and whole sign-off: SIGNOFF FAIL, 27 checks passed, routing failed (one M3 spacing miss), clocks open (74.0 ps at TT on 7 pins)
     - +17.4 (sign-off, ``func`` and ``shift`` at SS, TT, FF)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - 1 (router); sign-off's drc passes
     - 94,565 die, 73.7% utilization with tiles and SRAMs
   * - top_fifth_route
     - cefb950
     - top
     - tree stage with the clock leaf split, detailed route (0 violations, 1 h 25 min), ECO stage (154 hold buffers, full reroute to 0 violations in 1 h 51 min), fill, GDS and whole sign-off: SIGNOFF FAIL, 28 checks passed, slack failed on hold (39 stream inputs at FF)
     - +56.4 (sign-off, ``func`` and ``shift`` at SS, TT, FF)
     - 0
     - -4.1 (sign-off, FF, 39 endpoints, TNS -33.4)
     - 0
     - 0 (router); sign-off's drc passes
     - 94,565 die, 73.7% utilization with tiles and SRAMs
   * - top_fifth_route (ECO stage again)
     - 41b723a
     - top
     - ECO stage with the SDC read after the extraction (153 hold buffers, full reroute to 0 violations in 3 h 3 min), fill, GDS and whole sign-off: SIGNOFF PASS, 29 checks passed
     - +59.4 (sign-off, ``func`` and ``shift`` at SS, TT, FF)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0 (router); sign-off's drc passes
     - 94,565 die, 73.7% utilization with tiles and SRAMs
   * - top_rebuild
     - 6179b9b
     - both levels
     - both levels from an empty build folder; route stage to 0 violations in 27 passes; ECO stage with the hand-off reference at the outputs (152 hold buffers, full reroute to 0 violations in 1 h 34 min on 12 threads), fill, GDS and whole sign-off: SIGNOFF PASS, 29 checks passed; tile ``--release`` SIGNOFF PASS, 28 passed; flat timing passes
     - +44.6 (sign-off, ``func`` and ``shift`` at SS, TT, FF)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 (router); sign-off's drc passes
     - 94,565 die, 247,127 cells placed with the tiles
   * - release
     - e1129b8
     - both levels
     - layout of 6179b9b, every stage's stamp kept; ``make signoff`` from a clean checkout in 6,929 s: both levels SIGNOFF PASS, every own check passes but the plan's clock split (pending); ``--release`` SIGNOFF PASS at both levels (tile 28, top 30 passed); pair drc open under its 'tool:' row (5,501 M4.W.3 markers, all on the SRAMs' pins)
     - +44.6 (sign-off, ``func`` and ``shift`` at SS, TT, FF); tile +155.1
     - 0
     - +4.6 (sign-off, FF); tile +10.9
     - 0
     - 0 (router); sign-off's drc passes at both levels
     - 94,565 die, 247,127 cells placed with the tiles
   * - rebuild_repeat
     - 380b551
     - top
     - synthesis to tree stage again in a second build folder: every database equal byte for byte up to repair, the tree stage's differs (``optimize_mirroring`` 7,649 against 7,650 cells; four more runs 7,649 to 7,655)
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - as in top_rebuild
   * - rebuild_repeat (release 1.0.1)
     - 6d9f781
     - both levels
     - ``make signoff`` from an empty build folder, 18,559 s: tile SIGNOFF PASS (28); top SIGNOFF FAIL on record alone (29 passed, setup +9.1 ps, hold +6.2 ps); ECO route clean; skew 112.5 ps at SS against 100 ps; not released
     - tile +161.3 (sign-off)
     - 0
     - tile +4.2 (sign-off, FF)
     - 0
     - 0 (tile router and sign-off)
     - tile 7,534.7 die
   * - eco_sync_align (trial)
     - working copy before 453c196
     - top
     - the sync alignment patch (168 logic cells, 25 flip-flops, 53 rewires) on the routed top of 6179b9b: 14 hold buffers, 174 cells removed, 386 nets routed again with no violation; no sign-off
     - +44.5 (extracted, SS)
     - 0
     - +2.9 (extracted, FF, scan inputs free)
     - 0
     - 0 (router)
     - 94,565 die
   * - rebuild_repeat (release 1.0.1, ECO stage with the clock balance)
     - 6ce0631 (its first two runs with earlier forms of that flow)
     - top
     - the ECO stage again on the route stage's database of 6d9f781, three runs: the tree balanced on extracted wires (expected skew 69.9 ps against 112.5 measured), 2,235 hold buffers, 15,004 nets routed again; each run failed, the last with the same 3 shorts to VSS on M3 beside clusters of hold buffers at the feeders after its marker pass (745 nets, 64 passes); no database, no sign-off
     - +9.3 (extracted, SS, after the balance, before the repair)
     - 0
     - not routed
     - not routed
     - 3 (router)
     - 94,565 die
   * - rebuild_repeat (two rebuilds from empty build folders, a newly set-up machine)
     - 0aea981
     - both levels
     - tile to GDS, views and sign-off, top to its route stage, twice: every database byte for byte equal to the top's route, tile views equal but the SPEF date line, GDS equal as layouts; tile SIGNOFF PASS (28) with equal figures in both
     - tile +161.3 (sign-off)
     - 0
     - tile +4.2 (sign-off, FF)
     - 0
     - 0 (tile router and sign-off; top router)
     - tile 7,534.7 die
   * - rebuild_repeat (ECO stage, new cells off the supply stripes)
     - 803a182
     - top
     - the ECO stage on the route database of those rebuilds: balance and hold repair as before (2,235 hold buffers), 2,247 new cells padded and off 98 stripes; first route 3 markers at pass 30 on the stripes, on nets of cells that the stage did not add; the marker pass (391 nets) held 9 after 46 passes and was stopped; no database
     - not timed
     - not timed
     - not timed
     - not routed
     - 9 (router, stopped)
     - 94,565 die
   * - rebuild_repeat (ECO stage in two parts)
     - 2b5a286
     - top
     - eco_route repeats the run of 803a182 byte for byte (3 markers at pass 30, 2,929 s); eco routes on with every wire kept, one restart after DRT-1231, clean after 8 passes (935 s); fill and GDS; top's tapped flip-flops 472.6 to 522.8 ps at SS; top SIGNOFF FAIL on record alone (29 passed, setup +4.9 ps, hold +8.4 ps, 79.055 mW); own checks not run
     - +4.9 (extracted, SS, stage report)
     - 0
     - +8.4 (extracted, FF, stage report)
     - 0
     - 0 (router)
     - 94,565 die
   * - rebuild_repeat (own checks and records of the layout of 2b5a286)
     - 96c4d50 (stage inputs of 2b5a286)
     - both
     - own checks: flat timing, Liberty, drop, levels, scan, reset, hand-off and pair timing pass; skew 55.8 ps at SS and 56.4 ps at FF over both levels, the plan's split fails (top 522.8 ps, top skew 50.2 ps); ``--record`` of both levels (SIGNOFF PASS), committed as 2b452c5
     - +4.9 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 94,565 die
   * - rebuild_repeat (``make signoff`` of 2b452c5 from an empty build folder)
     - 2b452c5
     - both
     - every database equal to the build of the same stage inputs above (final.odb 3371b6faabb1..., GDS equal as layouts); tile SIGNOFF PASS (28), top SIGNOFF PASS (30, record compared); own checks with equal figures; a second clean run beside it was stopped by the out-of-memory killer in the top's route stage
     - +4.9 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 94,565 die
   * - eco_sync_align (first sign-off on 1.0.1)
     - 2b452c5
     - top
     - the hand-shaped patch on the 1.0.1 layout: 37 logic cells, 25 flip-flops, 19 crossing and 19 hold buffers, 79 cells removed, 188 nets routed again, no marker; SIGNOFF FAIL, 26 passed; hold -8.7 ps at ``sync_out[9]/SI``, clock slew 61.9 ps at TT, SE slew 541.7 ps, 348 nets rerouted against the goal of 220
     - +4.8 (sign-off, SS)
     - 0
     - -8.7 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 94,565 die
   * - eco_sync_align (clock leaves, scan enables, long nets)
     - 0f40f48
     - top
     - leaves and scan enables by pin count within 40 um, 1.0 scan inputs on those leaves in the hold repair, long new nets buffered: 124 cells added (20 long-net and 23 hold buffers), 218 nets routed again, no marker; on the stage's wires 3 pins over the slew limit (381.2 ps on a 1.0 driver's net); SIGNOFF FAIL, 27 passed (clock slew 59.4 ps passes); hold -1.3 ps at ``delayed[1]/SI``, 3 slew misses, cells 124 and nets 351 against the goals
     - +4.8 (sign-off, SS)
     - 0
     - -1.3 (sign-off, FF)
     - 0
     - 0 (router)
     - 94,565 die
   * - reset_state (``make signoff`` of the reset-state register from an empty build folder)
     - 114f8a1
     - both
     - tile SIGNOFF PASS (28 passed), every figure equal to 1.0.1; top through route and the ECO repair, the ECO stage's routing on stopped at pass 49 with one M3 short between a clock leaf net and the supply
     - +11.5 (top, first extraction before the repair, SS)
     - 0
     - -39.5 (top, before the repair, FF)
     - 0
     - 1 (router, not finished)
     - 94,565 die
   * - layout_1_0_2, wider band (``make signoff`` from an empty build folder)
     - 542d5ca
     - both
     - tile SIGNOFF PASS (27 passed, lock not applicable in a clone outside the project folder); top databases equal to 114f8a1's up to route; the ECO stage's first detailed route stopped at pass 14 with 402 violations
     - +11.5 (top, first extraction, SS)
     - 0
     - -39.5 (top, first extraction, FF)
     - 0
     - 402 (router, pass 13)
     - 94,565 die
   * - layout_1_0_2, via stacks of three cuts
     - 2d4187d
     - top
     - routed clean (route 0 at pass 6, ECO 0 at pass 7); SIGNOFF FAIL, 28 passed: clock slew 63.1 ps at TT on 5 pins, record (``excepted_endpoints`` 361 against 403)
     - +24.1
     - 0
     - +11.6
     - 0
     - 0
     - 94,565 die
   * - layout_1_0_2, leaf drivers moved in the ECO stage
     - aacf962
     - both
     - tile SIGNOFF PASS (28 passed); top routed clean (ECO 0 at pass 6), SIGNOFF FAIL, 28 passed: hold at FF (4 endpoints of the capture tree's first pair), record; clock slew 55.2 ps at TT
     - +34.4
     - 0
     - -11.3
     - 0
     - 0
     - 94,565 die
   * - layout_1_0_2, far leaves moved in the tree stage (``make signoff`` from an empty build folder)
     - da78e98
     - both
     - tile SIGNOFF PASS (28 passed); top routed clean (ECO first route 2 shorts, routing on 0 at pass 9), SIGNOFF FAIL, 29 passed: record alone; clock slew 59.0 ps at TT; own checks pass but the plan's clock split; hand-off and pair timing pass
     - +46.1
     - 0
     - +6.9
     - 0
     - 0
     - 94,565 die
   * - layout_1_0_2, record (``--record`` at both levels)
     - da78e98 (written as 1b48b11)
     - both
     - SIGNOFF PASS at both levels (tile 27 passed, top 29, record not applicable while written)
     - +46.1
     - 0
     - +6.9
     - 0
     - 0
     - 94,565 die
   * - layout_1_0_2, ``make signoff`` with every stage's stamp kept
     - 1b48b11
     - both
     - SIGNOFF PASS at both levels (tile 28 passed, top 30, the record included); every own-check figure equal to da78e98's run; status 1 from the plan's clock split alone
     - +46.1
     - 0
     - +6.9
     - 0
     - 0
     - 94,565 die
   * - layout_1_0_2, ``--release`` at both levels
     - 1b48b11
     - both
     - SIGNOFF PASS at both levels (tile 28 passed, top 30)
     - +46.1
     - 0
     - +6.9
     - 0
     - 0
     - 94,565 die
   * - layout_1_0_2, the pair's drc on the hand-off views
     - 1b48b11
     - pair
     - drc open under its 'tool:' row: 5,501 M4.W.3 markers in 386 of 1,926 windows, all on the capture SRAMs' abstract pins (``make pair-abstract``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,501 (sign-off drc, M4.W.3)
     - two macros abutted
