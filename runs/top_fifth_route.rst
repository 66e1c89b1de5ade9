Top fifth route: clock leaves split at the tree stage
====================================================

This run builds the top again from its tree stage with the flow of commit cefb950, whose only change to the stages since the fourth route (``runs/top_fourth_route.rst``, flow of commit c92d7be) is the clock leaf split of ``flow/txdfe/clock_split.tcl``, called in ``flow/txdfe/cts.tcl`` before the tree is legalized.
The tile, its views and every stage before the tree are those of the fourth route (inputs unchanged, stamps kept).
``make top-gds`` ran from 01:37 to 05:07 on this machine's 15 cores, beside other runs, with detailed routing on 8 threads.

Tree stage
----------

The split took the two leaf nets whose flip-flops span more than 60 um, the only two that carried the clock slew misses of the fourth route::

   clock_split: clknet_2_0_0_clock_south_tap_1 (11 flip-flops over 66.5 um) split at a gap of 18.1 um, clock_split_1 at (230.5, 5.4) drives 8
   clock_split: clknet_leaf_9_clock_north_10 (24 flip-flops over 66.1 um) split at a gap of 34.5 um, clock_split_2 at (340.3, 138.0) drives 2
   clock_split: 2 clock nets split

The stage's estimate on placement parasitics puts the tiles' clock pins at 286.7 to 288.3 ps at SS and the top's 2,603 flip-flops at 446.9 to 491.6 ps, and its hold repair inserted 2,768 buffers; the stage took 93 s.

Route stage
-----------

Global routing took 1 min 28 s with no overflow on any layer (M2 15.5%, M6 17.5%, M7 2.3% of the resources used).
The repair on the global routes left setup at +40.3 ps at SS and hold at -64.3 ps at FF.
Detailed routing took 1 h 25 min on 8 threads (peak 29.4 GB) and ended with no violation after 36 passes, the count falling 7,084, 1,323, 1,183, 233, 60 in the first five.
The stage took 5,497 s.
Extracted, the routed top read setup +63.9 ps at SS and hold -37.3 ps at FF before the ECO stage (+20.2 ps and -40.0 ps in the fourth route).

ECO stage
---------

The stage made 56 drivers of nets across the tile row the strongest buffer of their threshold voltage, found no slew, capacitance or setup miss, and found 1,584 endpoints under its 15 ps hold margin at FF.
repair_timing inserted 154 hold buffers and left none under the margin, so ``hold_fix`` added none::

       final |       0 |     154 |            0 |    +0.2% |  15.010 |   0.000 | u_feeder.g_chain[6].transport_data[27]$_DFF_P_/SI
   hold_fix: 0 buffers, 0 endpoints under 15 ps

It legalized 2,338 new or resized cells (at most 6.0 um of displacement) and routed 14,785 signal nets again.
That detailed route took 1 h 51 min on 8 threads (peak 21.6 GB) and ended with no violation after 41 passes; passes 32 to 40 each left one::

   pass       1      2      5     10     20     30     40     41
   count  7,822  1,575    198     43     12      2      1      0

The fourth route's ECO stage had stopped at one M3 spacing violation after 64 passes.
The stage took 6,961 s in all, and on its own extraction read setup +56.4 ps at SS and hold +5.1 ps at FF.

Sign-off
--------

``signoff run -j 10 signoff/txdfe.toml --record`` on the final database and GDS took 2,741 s (drc 2,730 s on 195 of 972 windows), beside the own checks::

   SIGNOFF FAIL txdfe (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

==============================  =====================================  =====================================
Check                           Fourth route (c92d7be)                 This top
==============================  =====================================  =====================================
setup at SS                     +17.4 ps                               +56.4 ps (``u_feeder.g_chain[7].read_data[25]``)
hold at FF                      +1.8 ps                                -4.1 ps on 39 of 6,567 endpoints
clock slew at TT (60 ps)        74.0 ps on 7 pins                      40.8 ps, no pin over
clock skew, port skew           not recorded                           74.2 ps, 40.6 ps (at most 55.6)
router's rule check             1 (M3 spacing)                         0
drc, lvs                        pass                                   pass
static drop (2%)                1.882% VDD, 1.449% VSS                 1.881% VDD, 1.449% VSS
power at TT                     79.1 mW                                79.1 mW (an estimate)
placed cells of the top         17,699                                 17,855
==============================  =====================================  =====================================

Every failing hold endpoint is a ``u_feeder.beat_data`` register fed from its ``s_axis_tdata`` input through three to four hold buffers, for example::

   0.2793   u_capture_tree.g_pair[3].node[57]$_DFF_P_/CLK   the port reference, early arrival at FF
   0.2799 v s_axis_tdata[163] (in)
   0.3446 v u_feeder.beat_data[163]$_DFF_P_/D              data arrival
   0.3348 ^ u_feeder.beat_data[163]$_DFF_P_/CLK            clock, behind clock_north_1 and clock_north_10
   0.3487   data required time (8 ps uncertainty, 5.9 ps hold time)
  -0.0041   slack (VIOLATED)

Sign-off's reference is the register nearest the mean clock arrival; in the hold analysis at FF its clock path carries the early derate, so the input changes at 279.3 ps where the mean is 301.3 ps.
The ECO stage repaired hold to a 15 ps margin in one session with the slow and fast corners loaded, and on its closing extraction the five worst ``clk_core`` hold paths (+5.1 ps at ``u_capture_memory.select[7]`` to +7.4 ps) hold no input path, so it read the stream inputs above +7.4 ps; the flat timing against the hand-off SDCs, which take the mean as a number, reads +5.1 ps on the worst hold path.
The miss is thus in the reference that the ECO stage times inputs against (see below).

Where the ECO stage and sign-off part
-------------------------------------

A session of OpenSTA on sign-off's netlist and FF SPEF with the macro's SDC, the fast corner alone and the tile's FF view, reads the same miss: -4.4 ps to ``u_feeder.beat_data[163]``, with ``u_capture_tree.g_pair[2].node[37]`` as the port reference.
The same OpenSTA session on the ECO stage's own closing SPEF reads -4.4 ps too, so the extraction is not the cause.
A trial of an ECO stage for hold at FF alone (an OpenROAD session on the ECO stage's database with the fast corner only and the macro's SDC) read its worst hold at +5.1 ps and found no stream input among the 17 endpoints under 10 ps.
That trial and the ECO stage read the macro's SDC before loading the extracted wires, and the SDC chooses its port reference, the register nearest the mean clock arrival, when it is read.
An OpenROAD session on the ECO stage's database with the fast corner alone that reads the SPEF first chooses sign-off's register, ``u_capture_tree.g_pair[3].node[57]``, and reads sign-off's -4.1 ps; with both corners and the SPEF read first it chooses ``u_feeder.g_chain[4].g_entry[2].stored[31]`` (early arrival 275.2 ps) and reads -8.2 ps.
So the cause is the order of the reads, and ``flow/txdfe/eco.tcl`` now reads the SDC after its first extraction: its opening part, run on this layout's routed database, chose ``u_config_broadcast.cfg_data[14]`` and read -17.2 ps to ``u_feeder.beat_data[163]`` before repair (hold TNS -9,822 ps against -6,864 ps with the old order), so the stage's hold repair now reaches these inputs.
The stage has not been run to GDS with that order.
The trial went on to legalize its 18 buffers and route only the nets that they split, with every other wire kept: that incremental detailed route grew to 388,029 violations halfway through its first pass (11 min) and was stopped, as on the first routed top, so the trial stage was not added to the flow, and a hold fix on this database needs the ECO stage's full reroute.

Own checks on this layout
-------------------------

The own checks read the netlist and SPEF that sign-off wrote from this database.
They ran from a sign-off run of its parasitics and clocks checks alone (``signoff run signoff/txdfe.toml --only parasitics,clocks`` into its own folder, 498 s), beside the whole sign-off run; the extraction is the same in both.

==============================  =====================================  =====================================
Own check                       Fourth route (c92d7be)                 This top
==============================  =====================================  =====================================
flat timing, ``func``           setup +17.4 ps at SS, hold -15.4 ps    setup +56.4 ps at SS, hold +5.1 ps at
                                at FF (the flat netlist's own mean)    FF (hand-off SDCs)
flat timing, ``shift``          setup +518.3 ps, hold -19.5 ps         setup +549.1 ps, hold +5.1 ps
flat, between the levels        setup +186.3 ps, hold +17.8 ps         setup +192.3 ps at SS, hold +13.0 ps
                                                                       at FF
clock insertion, SS and FF      521.3 ps, 359.5 ps                     519.9 ps, 357.9 ps
clock skew, SS and FF           92.9 ps, 80.6 ps                       92.1 ps, 79.5 ps
top flip-flops, SS (plan 300)   443.2 to 521.3 ps                      442.6 to 519.9 ps
skew inside the top (plan 50)   78.1 ps at SS, 80.6 ps at FF           77.3 ps at SS, 79.5 ps at FF
SLVT share of the top           11.4%                                  11.3% (2,015 of 17,855 cells)
channels                        5.994 um, no cell                      5.994 um, no cell
scan shift of the top           17 of 17 chains                        17 of 17 chains
==============================  =====================================  =====================================

The tile's figures (utilization 57.3%, SLVT 13.0%) are those of its unchanged layout.

``make clock-path`` on this layout gives the same latest paths as on the fourth route: the latest tile flip-flop at 477.5 ps behind ``clock_south_01`` (249.0 ps at SS at the tile's first buffer), and the latest top flip-flop, ``u_capture_memory.select[3]`` at 519.9 ps, behind ``clock_north_branch`` (383.2 um, 163.4 ps of slew at SS) and the balancing delay ``clock_north_01_delay_34``.

Hand-off and pair on this layout: ``make handoff`` and ``make handoff-check`` pass (the check's SDC item was changed with the hand-off SDCs' output delays), and ``make pair-timing`` passes at SS, TT and FF with a window for the east ``core_clk`` from 528.5 ps before to 330.1 ps after the west one's.
``make ir-east`` on this layout: 1.986% on VDD at SRAM 7 and 1.127% on VSS at ``clock_sram_5`` (sign-off's ir check with the bumps over the east instance, an estimate).

ECO stage again, with the SDC read after the extraction (flow of commit 41b723a)
-------------------------------------------------------------------------------

``make top-gds`` at commit f59e82d ran the ECO stage, fill and GDS again on the same routed database (route stage and everything before it unchanged, stamps kept), from 07:16 to 11:40 on this machine's 15 cores, with detailed routing on 8 threads.
On its first extraction, with the SDC read after the SPEF, the stage read setup +63.9 ps at SS and hold -37.3 ps at FF (TNS -9,822.1 ps; the worst at ``u_capture_memory.select[2]``, with ``u_feeder.beat_data[207]`` among the first five), found 1,558 endpoints under its 15 ps margin, and inserted 153 hold buffers; ``hold_fix`` added none::

       final |       0 |     153 |            0 |    +0.3% |  15.001 |   0.000 | dac_code[6]
   hold_fix: 0 buffers, 0 endpoints under 15 ps

It legalized 2,637 new or resized cells (at most 7.2 um of displacement) and routed 14,480 signal nets again.
That detailed route took 3 h 3 min on 8 threads (peak 29.1 GB) and ended with no violation after 49 passes; passes 35 to 46 each left two (one M3 short and one M3 spacing miss), and 47 and 48 one::

   pass       1      2      5     10     20     30     40     48     49
   count  7,927  1,688    217     72     32      4      2      1      0

The stage took 11,357 s, and on its closing extraction read setup +59.4 ps at SS and hold +5.5 ps at FF.

``signoff run -j 14 signoff/txdfe.toml --record`` on the final database and GDS, with the hold row taken out of ``signoff/pending`` first, took 2,262 s (drc 2,258 s)::

   SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  =====================================  =====================================
Check                           ECO stage of cefb950                   ECO stage of 41b723a
==============================  =====================================  =====================================
setup at SS                     +56.4 ps                               +59.4 ps (``u_feeder.g_chain[7].read_data[27]``)
hold at FF                      -4.1 ps on 39 stream inputs            +5.5 ps (``u_sram/ce_in`` of SRAM 7)
output hold at FF               not recorded                           +13.3 ps (``dac_code[60]``)
clock slew at TT (60 ps)        40.8 ps                                46.2 ps, no pin over
port skew of ``clk_core``       40.6 ps (at most 55.6)                 41.1 ps
router's rule check             0                                      0
drc, lvs                        pass                                   pass
static drop (2%)                1.881% VDD, 1.449% VSS                 1.879% VDD, 1.449% VSS (an estimate)
power at TT                     79.1 mW                                79.1 mW (an estimate)
==============================  =====================================  =====================================

``signoff run -j 6 signoff/txdfe_tile.toml --release`` on the unchanged tile, run beside the ECO stage (09:32 to 09:58): SIGNOFF PASS, 28 passed.

Own checks on this layout, from a sign-off run of its parasitics and clocks checks alone (``--only parasitics,clocks``, into its own folder), run beside the whole sign-off:

==============================  =====================================
Own check                       ECO stage of 41b723a
==============================  =====================================
flat timing, ``func``           setup +59.4 ps at SS; hold +17.4 ps at SS, -8.7 ps at FF at the output
                                ``dac_code[60]`` (TNS -221.2 ps): fails
flat timing, ``shift``          setup +551.1 ps at SS; hold -8.7 ps at FF, the same path: fails
flat, between the levels        setup +192.7 ps at SS; hold +12.8 ps at FF
clock insertion, SS and FF      521.5 ps, 358.8 ps (600 ps): pass
clock skew, SS and FF           94.3 ps, 81.0 ps (100 ps): pass
top flip-flops, SS (plan 300)   521.5 ps: misses the plan's split
skew inside the top (plan 50)   79.9 ps at SS, 81.0 ps at FF: misses the plan's split
==============================  =====================================

The flat hold miss is at an output: the hand-off SDC for FF places the external capture register at the mean clock arrival of this layout (301.1 ps) with the 8 ps uncertainty, and ``dac_code[60]`` leaves the pin at 300.4 ps from a DAC register clocked early in the south strip; sign-off's own output hold on the same path passes at +13.3 ps, since it references the port register nearest the mean.
Not run on this layout: ``make liberty-check`` (stopped), ``make ir-total``, ``make level-figures``, ``make scan-sim-top``, ``make handoff``, ``make handoff-check``, ``make pair-timing``, ``make ir-east``, ``make pair-drc``, and ``make signoff`` from a clean checkout; the hand-off SDCs were rewritten from this layout's arrivals by ``make handoff-sdc`` inside ``make flat-timing``.
