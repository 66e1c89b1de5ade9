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

Repairs tried on the routed database
------------------------------------

A scripted stage after the ECO stage split both leaf nets (each group beyond the widest gap between its flip-flops takes a buffer of its own, driven from the leaf buffer's input net) and rerouted them and ``net4053`` alone.
Its detailed route stopped in the first pass, as had a reroute of ``net4053`` alone before it, the first without and the second with pin access computed again::

   [ERROR DRT-1231] Pin u_feeder.g_chain\[5\].g_entry\[1\].stored\[29\]$_DFF_P_/SE does not have access point

The database holds a preferred access point for that pin, which the ECO stage's route of every net had used.
The split is therefore part of the ECO stage since the commit after this record's layout (``flow/txdfe/clock_split.tcl``, ahead of the repairs, so that hold is repaired with the new arrivals and every net is routed again after it); it has not run yet.

Not run
-------

``make clock-path``'s table and the flat own checks of this top are in ``runs/runs.rst`` once they have run; the abutted pair's design rules had not finished when this record was written.
