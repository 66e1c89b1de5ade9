Own checks on the routed top
============================

The project's own checks ran on the sign-off outputs of both routed levels: the tile's from its sign-off run, the top's from its sign-off runs, first on the working build's layout of commit da885af and then on the layout that the clean checkout built with the flow of commit 607d86e (netlist and SPEF at SS, TT and FF from sign-off's ``layout`` and ``parasitics`` folders).
The two layouts differ only in the router's patches, which the ECO stage now keeps, and every figure below came out the same on both (``runs/top_second_route.rst``).

Flat timing
-----------

``make flat-timing`` reads both netlists with each tile copy's SPEF, one mode and corner a session (about six minutes each).
Every session passes.

=========================  ==========  ==========  ======================  =====================
Session                    setup WNS   hold WNS    between levels, setup   between levels, hold
=========================  ==========  ==========  ======================  =====================
``func``, SS               +20.6 ps    +19.0 ps    +161.2 ps               +53.8 ps
``func``, FF               +226.2 ps   +6.1 ps     +352.2 ps               +6.6 ps
``shift``, SS              +515.1 ps   +30.0 ps    +6,241.7 ps             +61.2 ps
``shift``, FF              +754.9 ps   +2.0 ps     +6,425.8 ps             +10.1 ps
=========================  ==========  ==========  ======================  =====================

Clock insertion and skew
------------------------

``make clock-insertion`` takes the late arrival of the rising core clock at all 33,531 flip-flops (2,603 in the top, 30,928 in the tiles) from the functional sessions.

=======================  ===============  ===============  ==========
Figure                   SS               FF               limit
=======================  ===============  ===============  ==========
insertion, any flip-flop 633.0 ps (fails) 438.3 ps         600 ps
skew, every flip-flop    117.9 ps (fails) 90.6 ps          100 ps
tile tree                211.5 ps         125.8 ps         250 ps
skew inside the tile     41.3 ps          24.1 ps          50 ps
skew inside the top      95.9 ps (fails)  84.9 ps (fails)  50 ps
skew between the levels  2.6 ps           3.9 ps           50 ps
=======================  ===============  ===============  ==========

The latest flip-flops are the gated ones of the westmost feeder (``u_feeder.g_chain[0].g_entry[3].stored[31]`` at 633.0 ps), whose leaves also break the clock slew limit in sign-off.
On the routed wires the top's flip-flops arrive at 537 to 633 ps at SS, against 511 to 589 ps on placement parasitics at the tree stage, and the tiles' flip-flops at up to 591.5 ps.
The row for the top's trees compares the insertion of the top's own flip-flops with the 300 ps that the plan gives the trunk and top trees, and fails at both corners; as the top's flip-flops are balanced to the tiles' flip-flops, that row can only pass once the whole insertion is under 300 ps.
The plan's split is missed on the path to the tiles' clock pins as well, which the tree stage put at 349 to 351 ps at SS on placement parasitics.

Utilization, channels and SLVT
------------------------------

``make level-figures`` on the routed databases: tile utilization 57.3% (4,094 of 7,140 um2), SLVT 13.0% of the tile's 28,601 cells and 11.8% of the top's 17,433, seven channels of 5.994 um with no cell in them.

Scan shift
----------

``make scan-sim-top`` writes the routed top's netlist, inlines the routed tile's netlist into each of its eight places, traces the 17 chains and shifts an alternating and a random pattern through each in Verilator (5 min 37 s, 2.9 GB).
All 17 pass: 16 core chains of 2,095 or 2,096 flip-flops, each through its tile's chain and then the top's segment, and the fabric chain of 79.
A run on a copy of the first routed top's netlist with one top flip-flop's scan input tied low fails, naming that flip-flop.
For this run the tracer learned to read a macro's bus pin joined to a list of nets, as the SRAMs' pins are written.

Liberty agreement
-----------------

``make liberty-check`` times each level's ports on its layout and on its timing model with the same SDC.
The tile's views, now written without ``set_load``, differ by 13.18 ps at SS (the early clock-to-output of ``cap_data[63]``), 8.93 ps at TT and 6.35 ps at FF, against 28.61, 18.93 and 13.41 ps before.
The remaining difference at SS is on early arrivals only: a timing model holds one clock-to-output per edge, the late one.
The macro's own models, written from the flat top one corner a session, differ by 31.14 ps at SS (``sync_out[0]``), 23.26 ps at TT and 18.63 ps at FF (``s_axis_tready``), again only on early output arrivals; late arrivals differ by at most 0.33 ps, and setup and hold at the inputs agree.
With the three corners side by side, the macro's part of the check took about 25 min.
