Top fourth route: the closure fixes routed
==========================================

This run takes the top with every closure fix since commit 294e144 to a detailed route: the feeder's clock gates at their chains, the trunk on M5 to M7 with a rule of its own, M3 and M5 closed in the channels, the denser grid with M7 at 10.8 um, the Liberty early models and the ECO stage's 15 ps hold margin.
It started as ``make signoff`` in a clean checkout of commit 7d45eaa, built the tile to GDS and its views and signed it off, and then built the top from synthesis.
The tile's inputs have not changed since, and its sign-off gave::

   SIGNOFF PASS txdfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +155.1 ps, hold +10.9 ps, 2.985 mW and 7,534.7 um2 of die against the goal of 7,540.

Global route
------------

In the previous top build, with the flow of commit afddb23, global routing took 24 min, because it retried the four nets from the quarter nodes to the tiles' clock pins under the double-width rule before dropping it::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_south_10

Commit 7d45eaa leaves those four nets on the default rule from the start, which is where the router had put them.
Global routing then took 1 min 6 s, with no overflow on any layer.

Detailed route with double width
--------------------------------

With the double-width rule on the other ten trunk nets, the first pass ended at 8,922 violations and the count then stopped falling::

   pass       1      2      5     10     15     20     25
   count  8,922  2,485    632    354    125    121    111

   Viol/Layer          M2     M3     M4     M5     M6
   Metal Spacing        0      4      0      0      0
   Recheck              2      1      0      0      0
   Rect Only            3      0     12     84      3
   Short                0      2      0      0      0

Every metal layer of the platform is rectangle-only (``LEF58_RECTONLY``), and the top of commit 294e144, with no rule on its clock, had routed with none.
The route was stopped after 25 passes, before the router wrote where the violations lay.

Commit ec8c4a3 keeps the rule's double spacing and drops the double width.
The tree stage's estimate moved with it:

==============================================  ====================  ====================
Tree stage, placement parasitics                double width          double spacing only
==============================================  ====================  ====================
SS, ``core_clk`` to the tiles' clock pins       251.1 to 252.4 ps     286.7 to 288.3 ps
SS, tile flip-flops (pin plus 173.2 ps)         424.9 ps              460.6 ps
SS, ``core_clk`` to the 2,603 top flip-flops    422.4 to 459.1 ps     453.0 to 492.3 ps
FF, ``core_clk`` to the tiles' clock pins       141.9 to 143.0 ps     171.3 to 172.7 ps
FF, ``core_clk`` to the 2,603 top flip-flops    227.2 to 252.1 ps     257.1 to 282.4 ps
setup WNS at SS, hold WNS at FF                 +80.0 ps, +7.9 ps     +81.9 ps, +8.7 ps
==============================================  ====================  ====================

The tiles' clock pins stay within the plan's 300 ps outside the tile (Flagstone-TXDFE plan, Clock budget), and the latest flip-flop within the 600 ps limit by about 110 ps in this estimate.

Detailed route with double spacing
----------------------------------

Global routing took 1 min 17 s, with no overflow on any layer (M2 15.6%, M6 17.3% and M7 2.2% of the resources used).
The route stage's repair on the global routes left setup at +34.2 ps at SS and hold at -56.1 ps at FF, which the ECO stage repairs.
Detailed routing took 1 h 51 min on 8 threads, with a peak of 24.6 GB, and ended with no violation::

   pass       1      2      5     10     15     20     25     30
   count  7,203  1,341     97     12      2      1      1      0

Passes 17 to 29 each left one short on M3.
It left 294,006 um of wire (M2 78.8 mm, M6 80.3 mm, M4 66.1 mm, M7 9.4 mm) and 175,849 vias.
Extracted, the routed top read setup +20.2 ps at SS and hold -40.0 ps at FF before the ECO stage.

ECO stage
---------

On the extracted routes the ECO stage made 56 drivers of nets across the tile row the strongest buffer of their threshold voltage, found no slew, capacitance or setup miss, and found 1,550 endpoints under its 15 ps hold margin at FF.
In the first attempt (flow of commit ec8c4a3) repair_timing stopped short of that margin::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -39.991 | -6546.576 | u_capture_memory.select[2]$_SDFF_PN0_/SI
       final |       0 |      21 |            0 |    +0.2% |  -0.465 |  -0.465 | u_capture_memory.select[2]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The table's slack is the endpoint's own, not its distance from the margin: a session on the routed database that stopped after the repair read the path as tile 3's ``scan_out[1]`` through three hold buffers into the capture register's scan input, -0.46 ps at FF, with the capture register clocked 206 ps after the tile's clock pin and 836.7 ps of setup slack on the same path at SS.
That attempt was stopped during its reroute.
Commit c92d7be adds ``flow/txdfe/hold_fix.tcl``, which puts a BUFx2 in front of every endpoint still under the margin, round by round; in the rerun it left no endpoint under 15 ps::

   hold_fix: round 1, u_capture_memory.select[2]$_SDFF_PN0_/SI at -0.464628 ps, hold_fix_1
   hold_fix: round 1, u_feeder.g_chain[6].read_data[6]$_DFF_P_/SI at 14.711260 ps, hold_fix_2
   hold_fix: round 1, u_control.response_data[21]$_SDFFCE_PP0P_/SI at 14.979406 ps, hold_fix_3
   hold_fix: round 2, u_capture_memory.select[2]$_SDFF_PN0_/SI at 13.161500 ps, hold_fix_4
   hold_fix: 4 buffers, 0 endpoints under 15 ps

The stage legalized 2,179 new or resized cells (at most 6.0 um of displacement) and routed all 14,921 signal nets again.
That detailed route took 2 h 18 min on 8 threads with a peak of 29.7 GB, and its count fell to one violation by pass 22, where it stayed to the router's last pass but for passes 32 and 33 (8 each)::

   pass       1      2      5     10     15     20     22    to the end
   count  7,926  1,519    206     81      9      3      1     1

   violation type: Metal Spacing
           srcs: net:VSS net:net4053
           bbox = (304.5240, 135.5570) - (304.5420, 135.5710) on Layer M3

``net4053`` is a fanout net of the capture tree in the top strip.
The stage took 8,643 s in all, and on its own extraction read setup +17.4 ps at SS and hold +4.9 ps at FF.

Routed results
--------------

Sign-off on this database (``signoff run signoff/txdfe.toml``, first on the layout checks alone and then whole) gives:

==============================  =====================================  =====================================
Check                           Top of commit 294e144                  This top
==============================  =====================================  =====================================
setup at SS, hold at FF         +17.9 ps, +0.9 ps                      +17.4 ps, +1.8 ps (``u_feeder.beat_data[73]``)
signal slew (320 ps)            372.8 ps on 2 pins                     no pin over
clock slew at TT (60 ps)        102.3 ps on 13 pins                    74.0 ps on 7 pins
static drop of the top (2%)     3.84% on VDD, 4.21% on VSS             1.88%
router's rule check             0                                      1 (M3 spacing, ``net4053`` to VSS)
==============================  =====================================  =====================================

The seven clock pins over the limit lie on two leaf nets of one BUFx12 each, the only leaf nets of the top whose flip-flops span more than 60 um:

- ``clknet_leaf_9_clock_north_10`` drives 24 flip-flops of the stream feeder, 22 of them at x = 283 to 297 um and two (``u_config_broadcast.cfg_write[5]`` at 331 um, 72.5 ps, and ``u_feeder.beat_data[173]`` at 349 um, 74.0 ps) 34.5 um beyond the others;
- ``clknet_2_0_0_clock_south_tap_1`` drives 11 DAC and reset registers along the south edge from x = 184 to 251 um on 72 um of M2, and its five farthest read 61.3 to 69.3 ps.

Clock paths at SS
-----------------

``make clock-path`` traces the launch clock path of the latest tile flip-flop and of the latest top flip-flop at SS, flat across both levels, with the routed length and layers of each net from the databases.
Each row is a cell, the net it drives (length and layers), the cell's delay, the wire's delay to the next pin, the slew there and the arrival at the cell's output, in ps::

   latest tile flip-flop g_tile[5].u_tile/gain_table.tap_table[2].bank_table[0].entry_register[3].value[17]$_DFF_P_/CLK at 477.2 ps at the pin
   cell | master | net um | layers (um) | cell | wire | slew | arrival
   core_clk | port | 6.8 | M5 5.1, M6 1.4, M4 0.1, M3 0.1 | 6.5 | 0.0 | 20.8 | 6.5
   clock_root | BUFx16f_L | 131.1 | M6 130.1, M5 0.6, M4 0.3 | 25.8 | 15.9 | 52.2 | 32.4
   clock_trunk | BUFx16f_L | 130.8 | M6 129.2, M4 0.7, M2 0.5, M3 0.3, M5 0.2 | 33.0 | 24.8 | 78.9 | 81.3
   clock_branch | BUFx16f_L | 267.0 | M6 265.7, M5 0.9, M4 0.4 | 42.0 | 19.2 | 69.3 | 148.1
   clock_south_1 | BUFx16f_L | 137.6 | M6 133.2, M5 3.3, M2 0.6, M3 0.4, M7 0.2 | 38.0 | 9.5 | 39.8 | 205.3
   clock_south_10 | BUFx16f_L | 68.8 | M4 66.5, M5 1.2, M3 1.1 | 33.6 | 16.9 | 61.7 | 248.4
   g_tile[5].u_tile/clkbuf_0_clk | BUFx12_L | 53.6 | M5 30.1, M4 23.0, M3 0.5 | 43.0 | 3.0 | 25.8 | 308.4
   g_tile[5].u_tile/clkbuf_2_2__f_clk | BUFx12_L | 62.6 | M4 35.6, M5 25.4, M3 1.5, M2 0.1 | 35.8 | 7.3 | 37.5 | 347.2
   g_tile[5].u_tile/clkbuf_leaf_14_clk | BUFx12_L | 9.1 | M4 4.3, M5 4.3, M3 0.5 | 36.7 | 0.8 | 20.0 | 391.2
   g_tile[5].u_tile/gain_table.tap_table[2].bank_table[0].entry_register[3].gate.gate | ICGx1_L | 1.9 | M4 0.8, M3 0.6, M2 0.4 | 22.6 | 0.2 | 21.8 | 414.6
   g_tile[5].u_tile/clkbuf_0_gain_table.tap_table[2].bank_table[0].entry_register[3].gate.gated_clk | BUFx12_L | 10.5 | M5 9.1, M4 1.0, M3 0.3 | 28.5 | 0.6 | 13.5 | 443.4
   g_tile[5].u_tile/clkbuf_1_0__f_gain_table.tap_table[2].bank_table[0].entry_register[3].gate.gated_clk | BUFx12_L | 26.2 | M3 16.1, M4 8.0, M2 1.8, M5 0.3 | 29.4 | 3.9 | 24.1 | 473.3
   latest top flip-flop u_capture_memory.select[3]$_SDFF_PN0_/CLK at 521.3 ps at the pin
   cell | master | net um | layers (um) | cell | wire | slew | arrival
   core_clk | port | 6.8 | M5 5.1, M6 1.4, M4 0.1, M3 0.1 | 6.5 | 0.0 | 20.8 | 6.5
   clock_root | BUFx16f_L | 131.1 | M6 130.1, M5 0.6, M4 0.3 | 25.8 | 15.9 | 52.2 | 32.4
   clock_trunk | BUFx16f_L | 130.8 | M6 129.2, M4 0.7, M2 0.5, M3 0.3, M5 0.2 | 33.0 | 24.8 | 78.9 | 81.3
   clock_riser | BUFx16f_L | 128.7 | M7 125.8, M5 1.2, M6 1.2, M3 0.5 | 36.7 | 22.8 | 73.7 | 142.8
   clock_north_branch | BUFx16f_L | 368.8 | M6 266.8, M5 101.3, M7 0.4, M3 0.2 | 36.4 | 51.5 | 157.6 | 202.0
   clock_north_0 | BUFx16f_L | 138.8 | M6 96.3, M4 36.8, M5 4.6, M3 0.6, M7 0.3, M2 0.2 | 49.4 | 9.6 | 44.0 | 302.9
   clock_north_01_delay_34 | BUFx2_L | 0.4 | M2 0.3, M3 0.1 | 32.5 | 0.2 | 19.9 | 345.0
   clock_north_01 | BUFx16f_L | 10.2 | M5 9.2, M3 0.6, M4 0.4 | 22.8 | 0.7 | 9.5 | 368.1
   clkbuf_0_clock_north_01 | BUFx12_L | 125.0 | M6 50.8, M7 40.0, M5 32.0, M4 1.5, M3 0.7 | 32.2 | 16.2 | 60.4 | 401.0
   clkbuf_1_1__f_clock_north_01 | BUFx12_L | 94.6 | M6 47.5, M5 43.6, M4 2.4, M3 1.0 | 45.9 | 8.3 | 41.9 | 463.0
   clkbuf_leaf_9_clock_north_01 | BUFx12_L | 84.9 | M2 52.9, M3 32.1 | 40.9 | 9.1 | 39.0 | 512.2

The tiles' first clock buffers see the edge at 259 to 267 ps (``make flat-timing``'s arrivals), inside the plan's 300 ps outside the tile, and the tile's own tree adds up to 212 ps, inside its 250 ps.
The top's latest flip-flops sit in the north strip behind two items that the table shows: ``clock_north_branch`` drives 368.8 um (266.8 um of M6 and 101.3 um of M5) to ``clock_north_0`` with 51.5 ps of wire delay and 157.6 ps of slew at SS, and the balancing delay ``clock_north_01_delay_34`` with the tap buffer after it adds 55.3 ps, which the tree stage put there to meet the tiles' mean arrival on placement parasitics.
The routed top flip-flops then stand 44 ps after the latest tile flip-flop (521.3 against 477.2 ps); taking one delay buffer out of that tap, and a repeater on ``clock_north_branch``, are the changes that this table supports for the tree stage.

Repairs tried on the routed database
------------------------------------

A scripted stage after the ECO stage split both leaf nets (each group beyond the widest gap between its flip-flops takes a buffer of its own, driven from the leaf buffer's input net) and rerouted them and ``net4053`` alone.
Its detailed route stopped in the first pass, as did two reroutes of ``net4053`` alone, one before it without pin access computed again and one after it with the router told to keep the stored access points (``-no_pin_access``)::

   [ERROR DRT-1231] Pin u_feeder.g_chain\[5\].g_entry\[1\].stored\[29\]$_DFF_P_/SE does not have access point

The database holds a preferred access point for that pin, which the ECO stage's route of every net had used.
The split was then put in the ECO stage ahead of its repairs (commit 846e83e); a trial of that stage up to its legalization, on the database before it, split the same two nets and then stopped in hold repair::

   [INFO RSZ-0046] Found 1559 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1907 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Connecting a buffer to a leaf buffer's input net takes that net's extracted parasitics away, so the trial timed it without wires.
The split is therefore made in the tree stage, on placement parasitics, ahead of the tree's repairs (``flow/txdfe/cts.tcl``); there it split the same two nets, and the stage's estimate moved from setup +82.2 to +80.3 ps, with the same 2,768 hold buffers (2,769 before), and the top flip-flops at 446.9 to 491.6 ps at SS (453.0 to 492.0 before).
It has not been routed yet.

Hand-off and pair
-----------------

From this layout ``make handoff`` built every view and ``make handoff-check`` passed each item (netlist, LEF, Liberty, pins, SPEF, SDC, copies, GDS), and failed, as it must, on the pin-order file with one ``sync_out`` pin off its partner's track.
``make pair-timing`` passed at SS, TT and FF (east ``core_clk`` from 533.5 ps before to 334.6 ps after the west one) and failed with the east pin 1,000 ps late.
``make ir-east`` gave the east instance 1.986% on VDD at SRAM 7 and 1.027% on VSS (sign-off's ir and power checks, ``SIGNOFF PARTIAL`` as for any ``--only`` run).

Not run
-------

``make pair-drc`` ran for 1 h 10 min before the deck started on 386 windows at 8 workers and took 2 h 29 min in all: SIGNOFF FAIL on drc: 5,501 markers of rule M4.W.3 (an M4 vertical width that is an even multiple of the minimum), the first at (912.65, 142.99) um, which is (380.37, 142.99) um inside the east instance, in its top strip and not at the seam; the top's own drc passed because its 195 drawn windows missed them, so the macro itself breaks M4.W.3 there; those windows are the fifth of the pair's 10 um windows that sign-off draws on a die of this size, so it checks the seam only where a drawn window falls on it; ``make signoff`` from a clean checkout and ``signoff run --release`` have not run on this layout.

Cause of the pair's markers
---------------------------

The markers were read back from the pair's ``drc/violations.txt`` after that run.
They cluster at the capture SRAMs of both instances (x of 0 to 20, 70 to 80, 130 to 150 and 200 to 210 um and so on, y of 130 to 177 um), and the first, at (380.37, 142.99) um in the east instance, is 0.89 um inside SRAM 5 on the VSS pin row that starts 8.448 um above its origin.
Each marker is an edge 96 nm long: the height of the SRAM's M4 supply pins in its LEF, on which the macro grid's vias land with M4 shapes of the same height.
The SRAMs have no layout in the kit, so the top's GDS holds them as empty cells; the top's sign-off draws them as their LEF pins and leaves markers among those pins to the abstract, and in the pair, where the SRAMs are inside the macro's GDS and not masters of the pair's database, the same shapes are judged.
``make pair-abstract`` (``scripts/pair_abstract_markers.py``) places the SRAMs' LEF pins of both instances and requires every marker of each failed rule to lie on one of them on the rule's layer: it found all 5,501 M4.W.3 markers on SRAM pins, and it fails on the marker list ``tests/cases/pair_drc_marker_off_sram.txt``, whose one marker lies in the tile row.
That check stands in for the pair's drc on the SRAM pins, under a pending row that starts with 'tool:'.

Flat timing against the hand-off SDCs
-------------------------------------

``make flat-timing`` now reads the hand-off SDC of each mode and corner instead of the macro's own SDC, whose port reference on the flat netlist is the mean arrival over all 33,531 flip-flops.
Its first session showed -816.3 ps of setup at ``scan_out[0]`` in ``func`` at SS: the hand-off SDCs had added the mean arrival to the output delays as well as to the input delays, where an output's external capture comes at the mean arrival and the delay must have the arrival taken off.
``scripts/handoff_sdc.tcl`` now subtracts it for outputs (``s_axis_tready`` at SS: -4.6 ps maximum and -449.6 ps minimum instead of 894.6 and 449.6).
On this layout, flat timing against the corrected files passes in both modes at SS and FF: ``func`` setup +17.4 ps at SS and hold +4.9 ps at FF (it was -15.4 ps against the flat netlist's own mean), ``shift`` setup +548.1 ps at SS and hold +4.9 ps at FF, and between the levels setup +198.3 ps at SS and hold +17.8 ps at FF.

