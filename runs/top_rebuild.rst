Both levels rebuilt from an empty build folder, ECO stage with the hand-off reference at the outputs
=====================================================================================================

This run builds both levels from the sources into an empty build folder (the folder of the earlier runs was gone), with the flow of commit 6179b9b.
Its only change to the stages since the ECO stage of commit 41b723a (``runs/top_fifth_route.rst``) is in ``flow/txdfe/eco.tcl``: the hold repair now sees each output delay counted from the mean clock arrival, as the hand-off SDCs count it, and the ECO stage runs on twelve threads instead of eight.
``make top-gds`` ran from 15:53 to 19:28 on this machine's 15 cores, with detailed routing on 8 threads in the route stage and 12 in the ECO stage; it was stopped once, at the start of the ECO stage at 17:48, and started again, so that the ECO stage ran with the new thread count (every stage before it kept its stamp).

Cause: the flat hold miss at the outputs
----------------------------------------

On the top of commit 41b723a the project's flat timing against the hand-off SDCs missed hold at FF by 8.7 ps at ``dac_code[60]`` (TNS -221.2 ps, in ``func`` and ``shift``), where sign-off's own output hold on the same path passed at +13.3 ps.
The two count the output delay from different clock edges:

- the macro's SDC takes its reference from ``at_mean_arrival``, which names the register whose arrival lies nearest the mean arrival over all corners together, so at one corner it can lie some way from that corner's mean;
- the hand-off SDCs (``scripts/handoff_sdc.tcl``) count every port delay from one number a corner, the mean arrival at the top's registers that sign-off reports (301.1 ps at FF on that layout), since the chip's tools read no reference register.

A DAC register of the south strip, clocked before the mean, put its data on the pin at 300.4 ps at FF; the hand-off's external capture is at 301.1 ps with the 8 ps hold uncertainty, so the data needs to leave at 309.1 ps or later.
The ECO stage repaired hold against the macro's SDC alone, so it saw no miss there.

Fix: before its hold repair, the ECO stage (procedure ``output_delays``) sets each output delay of ``constraints/txdfe_func.sdc`` again counted from the mean arrival at the slow corner for ``-max`` and at the fast corner for ``-min``, as the hand-off SDCs of those corners count it.
It repairs hold to its 15 ps margin against those delays, and sets the macro's own output delays again afterwards.
Inputs keep the macro's reference: the hand-off launches them from the mean, which at FF lies after the macro's reference register, and that later launch gives more hold, not less.
On the placed tree of this build (the ``cts`` database, estimated wires), a trial session read -22.5 ps at ``dac_code[60]`` against the hand-off reference and -11.6 ps against the macro's, and the macro's values came back unchanged after the procedure.

Tile
----

The tile's stages ran again from synthesis: synthesis 218 s, placement 35 s, repair 76 s, tree 199 s, routing 1,278 s, views 137 s.
``signoff run -j 6 signoff/txdfe_tile.toml --release`` on the rebuilt tile (commit 6179b9b): SIGNOFF PASS, 28 passed, with the same figures as on the tile of commit 7d45eaa (setup +155.06 ps, hold +10.92 ps, 25,182 synthesized cells, die 7,534.7 um2, power 2.985 mW)::

   SIGNOFF PASS txdfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top up to routing
-----------------

Synthesis took 78 s, the power grid 109 s, placement 46 s, repair 32 s and the tree stage 74 s.
The route stage took 4,469 s.
Its detailed route ended with no violation after 27 passes in 1 h 9 min (peak 29.4 GB); the first five passes left 7,084, 1,323, 1,183, 233 and 60 violations, as in the fifth route, and the route then ended nine passes sooner than that one's 36, so the routed database is not the fifth route's.

ECO stage
---------

On its first extraction the stage read setup +63.9 ps at SS and hold -37.3 ps at FF (TNS -9,822.2 ps against the macro's SDC).
The means it counted the output delays from were 459.5 ps (SS) and 305.6 ps (FF) for ``clk_core`` and 80.8 ps and 46.3 ps for ``clk_fabric``::

   eco: output delay -max 40.5 (500 less the mean clk_core arrival 459.5 ps at slow) at [get_ports {dac_code[*]}]
   eco: output delay -min -305.6 (0 less the mean clk_core arrival 305.6 ps at fast) at [get_ports {dac_code[*]}]

With those delays, repair_timing found 1,624 endpoints under its margin (1,558 before this change) and inserted 152 hold buffers; the last endpoint it brought to the margin was an output, and ``hold_fix`` added none::

       0 |       0 |       0 |            0 |    +0.0% | -37.253 | -10507.117 | u_capture_memory.select[2]$_SDFF_PN0_/SI
   final |       0 |     152 |            0 |    +0.3% |  15.005 |   0.000 | dac_code[5]
   hold_fix: 0 buffers, 0 endpoints under 15 ps

It legalized 2,802 new or resized cells (at most 7.2 um of displacement) and routed 14,315 signal nets again.
That detailed route took 1 h 34 min on 12 threads (peak 26.3 GB) and ended with no violation after 31 passes; passes 24 to 30 each left four::

   pass       1      2      5      7     10     15     20     23     24     31
   count  7,782  1,735    201     72     85     29     22      9      4      0

The stage took 5,966 s (11,357 s on eight threads for the ECO stage of commit 41b723a).
On its closing extraction it read setup +44.6 ps at SS and hold +4.6 ps at FF against the macro's SDC, and +15.0 ps of output hold at FF at ``dac_code[10]`` against the hand-off reference (``eco_after_output_hold.rpt``).
Fill took 16 s and the GDS 35 s.

Sign-off
--------

``signoff run -j 12 signoff/txdfe.toml --record`` on the final database and GDS, from 19:29 to 20:07 (drc 2,027 s)::

   SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  =====================================  =====================================
Check                           ECO stage of 41b723a                   this build (flow of 6179b9b)
==============================  =====================================  =====================================
setup at SS                     +59.4 ps                               +44.6 ps (``u_feeder.g_chain[7].read_data[27]``)
hold at FF                      +5.5 ps (SRAM 7's ``ce_in``)           +4.6 ps (SRAM 5's ``wd_in[35]``)
output hold at FF               +13.3 ps (``dac_code[60]``)            +37.0 ps (``dac_code[10]``)
clock slew at TT (60 ps)        46.2 ps                                44.1 ps, no pin of 2,685 over
port skew of ``clk_core``, FF   41.1 ps                                40.4 ps (at most 55.6)
drc, lvs, routing               pass                                   pass
static drop (2%)                1.879% VDD, 1.449% VSS                 1.879% VDD, 1.449% VSS (an estimate)
power at TT                     79.1 mW                                79.1 mW (an estimate)
==============================  =====================================  =====================================

The hold figures rest on the SRAMs' typical-only view and are estimates at FF.
``runs/signoff.csv`` is recorded from this run.

Own checks
----------

Flat timing and clock insertion ran from a sign-off run of the parasitics and clocks checks alone (``--only parasitics,clocks``, into its own folder, 650 s), beside the whole sign-off, with the tile's ``--release`` run for the tile's netlist and SPEF:

==============================  =====================================  =====================================
Own check                       ECO stage of 41b723a                   this build (flow of 6179b9b)
==============================  =====================================  =====================================
flat timing, ``func``           setup +59.4 ps at SS; hold -8.7 ps at  setup +44.6 ps at SS; hold +19.4 ps at
                                FF at ``dac_code[60]``: fails          SS, +4.6 ps at FF: passes
flat timing, ``shift``          setup +551.1 ps; hold -8.7 ps: fails   setup +547.7 ps; hold +5.5 ps: passes
flat output hold at FF          -8.7 ps (``dac_code[60]``)             +15.0 ps (``dac_code[10]``);
                                                                       ``dac_code[60]`` +23.4 ps
flat, between the levels        setup +192.7 ps; hold +12.8 ps         setup +195.4 ps; hold +12.8 ps
clock insertion, SS and FF      521.5 ps, 358.8 ps (600 ps)            522.0 ps, 359.2 ps: pass
clock skew, SS and FF           94.3 ps, 81.0 ps (100 ps)              94.0 ps, 80.6 ps: pass
top flip-flops, SS (plan 300)   521.5 ps                               522.0 ps: misses the plan's split
skew inside the top (plan 50)   79.9 ps, 81.0 ps                       79.1 ps at SS, 80.6 ps at FF: misses
==============================  =====================================  =====================================

The flat output hold was read by a session of OpenSTA on the same netlists, SPEF and hand-off SDC of ``func`` at FF as ``make flat-timing`` (``report_checks -path_delay min -to [all_outputs]``): the hand-off SDC puts the external capture at 301.4 ps plus 8 ps, and ``dac_code[10]`` leaves the pin at 324.4 ps.
The ``flat_timing`` row is taken out of ``signoff/pending``; the ``clock_insertion`` row stays with these figures.

The rest of the own checks ran after the whole sign-off, from its folder and the tile's ``--release`` folder (``make -k SIGNOFF_TILE=build/signoff/txdfe_tile_release liberty-check ir-total level-figures scan-sim-top handoff handoff-check pair-timing``, 20:10 onwards):

==============================  ==========================================================================
Own check                       this build (flow of 6179b9b)
==============================  ==========================================================================
Liberty agreement (10 ps)       tile 0.29, 0.28, 0.29 ps; macro 0.34, 0.33, 0.33 ps at SS, TT, FF: pass
drop of both levels (3%)        2.080% VDD, 1.638% VSS (tile 0.201% and 0.189% added): pass
levels                          tile 57.3% utilization, SLVT 13.0%; top SLVT 11.0% (2,015 of 18,319
                                cells), channels 5.994 um and free of cells: pass
scan shift, top                 17 of 17 chains intact (2,095 or 2,096 flip-flops a core chain, 79 in
                                the fabric chain): pass
hand-off views                  ``make handoff`` built every view; ``make handoff-check`` passes (524
                                ports; 394 pins north, 24 east, 82 south, 24 west; 24 ``sync_out`` pins on
                                their partners' tracks) and fails on its bad pin file
pair timing                     pass at SS, TT, FF; the east ``core_clk`` may see the edge from 528.7 ps
                                before to 330.8 ps after the west one's (528.5 and 330.1 ps on cefb950)
==============================  ==========================================================================

``make SIGNOFF_CORES=4 ir-east`` (sign-off's ir and power checks with the bumps over the east instance, 642 s for the drop): 1.986% on VDD at SRAM 7 and 1.048% on VSS at ``clock_sram_5`` (1.986% and 1.127% on cefb950), estimates.

Top ``signoff run --release`` on this build: stopped unfinished at the landing deadline (20:59 to 21:40), with 26 checks passed, none failed, and drc not finished.
