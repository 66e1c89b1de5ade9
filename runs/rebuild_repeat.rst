Rebuilds of one commit that part at the tree stage, and release 1.0.1
=====================================================================

A ``make signoff`` of commit 380b551 from an empty build folder gave a top that passes sign-off but is not the released layout of the build of 6179b9b.
Its route stage repeated the record's violation counts, but the first row of the ECO stage's hold repair differed (TNS -10,513.683 ps against -10,507.117 ps, WNS -37.253 ps in both), and the ECO stage's detailed route held one violation from pass 34 to pass 50 before it was clean at pass 51.
This record finds the step at which two builds of one commit part, removes its cause, and makes the ECO stage's route fail safe.

Where the builds part
---------------------

The top was built again from synthesis to the tree stage (``make top-cts``) in a second build folder on this machine, with the tile's stages and views of the kept build of 6179b9b, and each stage's database was compared byte for byte with the kept build's.

=================  ======================================
Stage              Database against the kept build
=================  ======================================
synthesis          equal (``synth.v`` and ``synth.odb``)
floorplan          equal
power grid         equal
scan               equal
placement          equal
repair             equal
tree               differs from byte 8,353,620 on
=================  ======================================

The two tree stages' logs agree line for line up to the last step, ``optimize_mirroring`` after the final ``detailed_placement``::

   kept build   [INFO DPL-0020] Mirrored 7649 instances    [INFO DPL-0022] HPWL after 260293.2 u
   second build [INFO DPL-0020] Mirrored 7650 instances    [INFO DPL-0022] HPWL after 260293.5 u

Four more runs of the tree stage on the kept build's repaired database, two of them with address space randomization switched off (``setarch -R``), mirrored 7,649, 7,655, 7,652 and 7,654 cells, and wrote four different databases.
The command collects the nets in a hash map keyed by their addresses in memory and sorts them by length alone, so nets of equal length are taken in an order that changes from run to run, and its greedy pass then mirrors different cells.
A fix for this order is in OpenROAD after the version installed here (pull request 10573, "dpl: make optimize_mirroring deterministic").
Three runs of the tile's tree stage on its repaired database mirrored 9,260 cells each and wrote one database, as the kept build did, so the tile has shown no difference so far, but it calls the same command.

The ECO stage was run on the kept build's routed database up to its hold repair: its first row was the record's (-37.253 ps, TNS -10,507.117 ps), so the stage repeats on one input, and the rebuild's difference there came from its different tree.

Fix
---

``optimize_mirroring`` is left out of the placement, repair and tree stages of both levels (commit 8c98f34).
The mirroring took about 1.3% off the half-perimeter wire length of the top's tree stage (263,699.2 um to 260,293.2 um).
Every other command of the flow runs at the pinned thread counts of the Makefile (four threads, eight in detailed routing, twelve in the top's ECO stage).

The ECO stage's route is also made fail safe.
After ``detailed_route``, the stage reads the router's marker report (``flow/route_markers.tcl``, which stops on any line that is not part of a marker), destroys the wires of every signal net that a marker names, directly or through an instance, routes once more, and fails if a marker remains or a net is unrouted.
A marker with no signal net among its sources stops the stage at once.
The parser and the net lookup were tried on a report of two markers on the repaired tile database: the first marker gave its net and the nets of its instance, and the second, with only a blockage and a supply net, stopped the procedure as it must.

Release 1.0.1 from an empty build folder
----------------------------------------

``make signoff`` ran on a clean clone of commit 6d9f781 under ``/work``, so that the locked limits were compared, with ``build`` linked to an empty folder under ``/var/cache``, from 06:32, on this machine's 15 cores (shared for part of the time with the trial of the sync alignment ECO and the bench runs of release 1.1).

============================  ===========  ==============================================================
Stage                         Time         Result
============================  ===========  ==============================================================
tile synthesis to routing     1,928 s      routing 1,362 s; tree stage setup +157.3 ps, hold +14.7 ps on
                                           placement parasitics (+149.6 and +13.3 ps in 6179b9b's build)
tile sign-off                 954 s        SIGNOFF PASS txdfe_tile, 28 passed (lock compared): setup
                                           +161.3 ps, hold +4.2 ps, power 2.972 mW, 25,182 synthesized
                                           cells; record 16 of 16 within 2%
top synthesis to tree         591 s        tree stage half-perimeter wire length 263,818.2 um after
                                           legalization, setup +79.2 ps, hold +9.7 ps
top route stage               4,895 s      detailed route clean; the first five passes left 7,050, 1,342,
                                           1,193, 156 and 59 violations
top ECO stage                 6,967 s      hold repair found 1,729 endpoints under its margin (first row
                                           -33.773 ps, TNS -2,694.640 ps), inserted 17 buffers and stopped
                                           at +6.2 ps (RSZ-0064), and ``hold_fix`` added one; 2,011 cells
                                           legalized; 15,267 nets routed again; detailed route clean
                                           after more than 50 passes, so the marker pass was not needed
============================  ===========  ==============================================================

The whole run took 18,559 s and ended with status 1.

==================================  ==============================================================
Part                                Result at 6d9f781
==================================  ==============================================================
top sign-off                        SIGNOFF FAIL txdfe: 29 passed, failed record alone (setup
                                    +9.1 ps at SS against +44.6 ps in runs/signoff.csv, more than
                                    2% of the period); hold +6.2 ps, power 79.04 mW
flat timing                         pass: ``func`` setup +9.1 ps at SS, hold +6.2 ps at FF;
                                    ``shift`` setup +550.9 ps, hold +6.2 ps
clock insertion and skew            insertion 565.0 ps at SS (600 ps), 370.3 ps at FF; skew
                                    112.5 ps at SS against 100 ps: fails; 83.4 ps at FF
Liberty agreement                   tile 0.37 ps, macro 0.38, 0.36 and 0.37 ps at SS, TT, FF: pass
drop of both levels                 2.049% VDD, 1.689% VSS: pass
levels                              tile 57.3%, SLVT 13.1% and 11.4%, channels 5.994 um: pass
scan shift, reset simulation        pass
hand-off and pair timing            pass; window 542.7 ps before to 553.5 ps after at SS
==================================  ==============================================================

Without the mirroring, the tile's clock arrival moved, the top's trees balanced to it put the mean core arrival at 484.6 ps at SS (459.5 ps in 6179b9b's build), and the top's own skew rose to 105.8 ps.
The layout of 1.0.1 is thus worse than that of 1.0 on setup and on skew, and is not released.
Open: the top's skew with the mirroring left out (its cause is not yet read from the clock paths), the record figures, and the second rebuild that shows whether 1.0.1 repeats.


The skew of 1.0.1
-----------------

The clock paths of the 1.0.1 top (``make clock-path``, and the same report for chosen flip-flops) were read against those of 6179b9b's build.
Both trees are the same in structure, and the tree stage's estimate put the top's flip-flops within 43 ps of each other in both builds, but on the routed wires the taps parted:

====================  ==========================  ==========================
Flip-flops at SS      6179b9b (release 1.0)       6d9f781 (1.0.1)
====================  ==========================  ==========================
tiles'                428.0 to 477.7 ps           452.4 to 496.5 ps
south taps' means     446.6 to 453.0 ps           462.5 to 468.4 ps
north taps' means     478.0 to 511.0 ps           491.6 to 523.6 ps
gate taps' means      475.2 to 497.4 ps           512.9 to 535.6 ps
latest top            522.0 ps (``select[3]``)    565.0 ps (``node[45]``)
====================  ==========================  ==========================

Three causes add up.
The tree stage's balance has a threshold: a tap that would need a chain shorter than none moves every tile's clock node by one delay buffer instead, and in 1.0.1 the gate tap 0 lay 19.8 ps late at SS where 1.0's lay 16.5 ps late, so the tiles' nodes took a buffer and every target moved 22 ps later.
The global router took ``clock_gate_branch`` 61 um off its line past a crowded M6 row above the tiles (256 um of wire and 23.9 ps, against 137 um and 7.8 ps), and the tree builder gave gate tap 2 a 149 um leaf-level net (87.6 ps of slew at SS), so that tap's flip-flops spread from 515.5 to 565.0 ps.
And the tree stage's estimate of the routed arrival is off by tap: on the routed wires the south taps came 16 ps earlier than estimated and the gate taps up to 33 ps later.
Global-route parasitics did not estimate them better: on the same tree they put every tap 35 to 45 ps later at SS than the extraction did.

Fix: the ECO stage balances the trees again on the extracted wires (``flow/txdfe/clock_balance.tcl``).
Each tap's delay chain gains or loses buffers, keeping one, so that the mean arrival of its flip-flops meets that of the tiles' flip-flops at SS and FF; the tiles' flip-flops are counted from the clock pin plus the longest clock tree path of the tile's Liberty, derated, which gave 484.1 ps at SS and 307.3 ps at FF where flat timing of 1.0.1 read 480.5 and 310.1 ps.
Where a tap that keeps its last buffer would stay late, the four tiles' clock nodes may take one or two buffers more, whichever gives the least skew counted from each tap's earliest and latest flip-flop.
On the 1.0.1 top it left the tiles' nodes one buffer more, added 12 buffers and removed 4, and expected the worst tap within 17.0 ps of the tiles.
The balance moves the feeders' gated taps 9 to 18 ps earlier at FF and the tiles 9 ps later, so the hold repair after it began with 1,541 endpoints under its 15 ps margin (TNS -3,953 ps) and needed 2,235 buffers, more than the tenth of the cell count that it was allowed; the allowance is now a fifth.

Three runs of the ECO stage with the balance
--------------------------------------------

Each run started from the route stage's database of the clean build of 6d9f781 (its stamps equal the present flow's), with ``make top-gds`` at twelve threads.

- First run, the balance as above with the hold repair allowed a tenth of the cells: the hold repair stopped at the tenth's cap of 1,924 buffers with -2.5 ps left (RSZ-0060), and the stage failed.
- Second run, with a fifth allowed and the marker pass on the markers' nets alone: 2,235 hold buffers, none from ``hold_fix``, 2,303 cells legalized and 15,004 nets routed again. The first detailed route ended at its 30th pass with 3 markers. The marker pass routed their 3 nets again, kept the first route's limit of 30 passes and left 4 markers, so the stage failed after about 1 h 52 min.
- Third run, with the marker pass of commit 6ce0631: the same up to the end of the first detailed route (7,938, 1,601, 1,362 and 352 violations after the first four passes, as in the second run, and the same 3 markers at the 30th), with the routed database kept (``reports/eco_routed.odb``). The marker pass then routed 745 nets, those of the markers and of every cell within 3 um, with 64 passes: 1,342 violations after the first pass, 4 after the tenth, and from the 15th to the last the same 3 markers, so the stage failed after about 1 h 53 min.

The three markers are shorts and a spacing miss of a signal net to VSS on M3, in the top strip's lowest rows (y = 132.3 to 136.6 um).
Each signal net is a hold buffer's output into a stream feeder's flip-flop (``net7584`` from ``hold7585`` into ``u_feeder.g_chain[5].transport_data[29]``), and six hold buffers stand within 0.6 um of that flip-flop's data pin.
The balance moves the feeders' gated taps earlier, the hold repair then puts its buffers in clusters beside the feeders' data and scan inputs, and the router finds no access to some of their pins.
The second and third runs agreed in every count that both logged up to the marker pass (hold buffers, cells legalized, nets routed, the first four passes' violations, the markers), so the stage repeated on one input at its pinned thread count, but its result cannot be released.

Open for release 1.0.1: a balance that does not move the feeders' taps earlier than the skew needs, or hold buffers spread apart from the feeders' pins, then the stage again (its first route and its marker pass can start from the kept routed database), sign-off of the top, the own checks, the record figures, and the two rebuilds from an empty build folder that show whether the layout repeats.
The balance's expected skew on the extracted wires of 1.0.1 was 69.9 ps (counted from the tiles' shortest Liberty clock path, which lay 13 ps before their earliest flip-flop in flat timing), against 112.5 ps measured before it; no routed result of it has been measured.

A scratch probe from the kept routed database moved the 76 hold buffers within 2 um of the three markers by 1.6 um, legalized them with two sites of padding and every other cell locked, and routed the same 745 nets again with 64 passes; it still had 105 violations after eight passes (1,744 after the first) and was stopped unfinished, so moving the buffers after the fact is not the fix on its own.

Two rebuilds from empty build folders
-------------------------------------

Both levels were built again on a newly set-up machine of the same kind (15 cores, 47 GB), twice, each from a clean checkout of commit 0aea981 with ``build`` linked to an empty folder under ``/var/cache``, up to the top's route stage, with the tile's sign-off beside the top's stages (``make tile-gds tile-final-views``, then ``signoff run`` of the tile and ``make top-route``, stopped when the ECO stage began); every stage up to the route has the same inputs as at 6d9f781.
The second build started 56 minutes after the first, on the same machine, and the two shared its cores.
Every database and view was compared byte for byte (``sha256sum``, and ``strmcmp`` for the GDS):

==========================================  ==============================================================
Output                                      Second build against the first
==========================================  ==============================================================
tile: synthesis to routing, final database  equal at every stage (``route.odb`` 7bac2a0ed9f1...)
tile: final views (LEF, Liberty at SS, TT,  equal; the three SPEF files differ only in their ``*DATE`` line
FF with the early models, netlist, SDC)
tile: GDS                                   equal as layouts (``strmcmp``); the files differ from byte 18,
                                            the library's date
tile: sign-off                              SIGNOFF PASS, 28 passed, with equal figures: setup +161.29 ps,
                                            hold +4.222 ps, 2.9722 mW, 25,182 cells
top: synthesis (``synth.v``) to the tree    equal at every stage (``cts.odb`` e6707720e8f6...)
top: route stage                            equal (``route.odb`` adb665c19379...)
==========================================  ==============================================================

The figures of both builds are also those of the clean build of 6d9f781 on the earlier machine: the tile's tree stage at setup +157.3 ps and hold +14.7 ps, the tile's sign-off above, the top's tree stage at 263,818.2 um of half-perimeter wire length after legalization with setup +79.2 ps and hold +9.7 ps, and the top's detailed route with 7,050, 1,342, 1,193, 156 and 59 violations after its first five passes and none at the end.
The new machine took 1,044 s from the tile's synthesis to its views (1,928 s on the earlier one) and 2,379 s for the top's route stage (4,895 s).
So the flow repeats up to the top's routed database; the ECO stage, whose runs on one input agreed in every logged count, is the one stage whose repeat from an empty folder is still to be shown end to end.

Changes of the trees judged before any repair
---------------------------------------------

Since the balance moves the feeders' taps against their neighbours, four changes of the register trees were judged on the routed database of these rebuilds before any repair, each in a scratch session that applied the change, timed the extracted wires at FF with the test inputs free and the output delays of the hold repair, and counted the endpoints under the hold repair's 15 ps margin.
Besides the balance of ``flow/txdfe/clock_balance.tcl``, a scratch variant took the least change that brought the expected skew within a bound: it tried every window of the bound's width at SS, gave each tap the change of its chain nearest none that put its flip-flops inside, allowed the tiles' nodes 0 to 2 more buffers, and kept the choice that moved the fewest flip-flops.
Its estimate counts from each tile's earliest clock pin plus the tile's shortest Liberty clock path, and gave 128.7 ps before any change against the 112.5 ps that flat timing measured on 6d9f781's layout, so it overstates the skew.

==================================  =====================  =========  ==========  ==============  ==========
Change of the trees                 Delay buffers          Expected   Endpoints   Worst hold at   Sum under
                                                           skew       under       FF              the margin
                                                                      15 ps
==================================  =====================  =========  ==========  ==============  ==========
none                                none                   112.5      1,725       -33.8 ps        -12,862 ps
                                                           measured
the balance (the ECO stage's)       tiles' nodes +1, south 69.9       1,470       -29.7 ps        -15,667 ps
                                    taps +2 each, north 01
                                    -1, gate 1 -1, gate 2
                                    -2
least change, bound 85 ps           tiles' nodes +1, gate  79.2       1,617       -29.7 ps        -16,585 ps
                                    2 -2
least change, bound 90 ps           north 01 -1, gate 1    88.7       1,550       -38.8 ps        -19,944 ps
                                    -1, gate 2 -3
least change, bound 95 ps           north 01 -1, gate 1    90.7       1,569       -29.7 ps        -16,651 ps
                                    -1, gate 2 -2
==================================  =====================  =========  ==========  ==============  ==========

Every change added 2,800 to 7,100 ps to the sum under the margin, and the balance the least, so the balance stays.
The latest of the top's flip-flops, 128 of them from 560.3 to 566.2 ps at SS before any change, are those under the capture memory's pair-level clock gates ``u_capture_tree.g_pair[2]`` and ``g_pair[3]``, a gate deeper than the capture tree's other 320 flip-flops (537.1 to 542.1 ps) on the same tap, gate tap 2.
The same counts show that the hold repair's work does not come from the balance alone: the routed database has 1,725 endpoints under the margin before any change, and the stage of 6d9f781 without the balance found 1,729 and legalized 2,011 new or resized cells, where its log read 17 hold buffers; the installed OpenROAD may under-count hold buffers after a rolled-back insertion, a count fixed after its version (pull request 10835, "rsz: fix hold-buffer count reset on repair_timing -hold rollback").

The ECO stage with the new cells off the supply stripes
-------------------------------------------------------

The three markers that the marker pass left in the third run above all lay on VSS stripes of M7 (x = 347.7, 380.1 and 261.1 um, each inside a stripe's 0.544 um), where the stacked vias from the M2 rails to M7 fill M3 to M6 and leave the pins beneath them to M1 and M2.
Commit 803a182 therefore legalizes the ECO's new cells with the M7 supply stripes blocked and two sites of padding each side, for that legalization alone; a scratch test on the routed database moved six buffers placed on one stripe off it and apart.
The stage then ran from the route stage's database of the rebuilds above, on twelve threads beside the second rebuild's route:

- The balance, the repairs and the hold repair gave what the earlier runs logged: one delay buffer more ahead of the tiles' nodes, 12 added and 4 removed, skew 69.9 ps expected; 1,541 endpoints under the margin and 2,235 hold buffers.
- 2,303 cells new or resized, of which 2,247 new ones padded, with 98 stripes blocked; half-perimeter wire length 265,512.7 um before legalization and 269,176.7 um after, 15,004 nets routed again.
- The first detailed route left 8,079, 1,753, 1,578, 326 and 188 violations after its first five passes and 3 markers at its 30th, again shorts and a spacing miss to the supply on M3 on the stripes (x = 390.6, 391.8 and 164.1 um, y = 132.3 to 137.7 um), now on nets of cells that the stage did not add (``_06486_`` and ``_02559_`` among the feeder logic of chain 6, ``net4139``), between hold buffers that the route stage had put in abutting rows there.
- The marker pass then destroyed the wires of 391 nets around them and started the router again at 979 violations; after 46 of its 64 passes it still held 9, for over half an hour, and the stage was stopped.

So the new cells kept off the stripes, but the lowest rows of the top strip stay where the first route ends, and restarting the router on the nets around a marker does not finish there.
A scratch session then routed on from the stage's routed database (the one that the stage keeps before its marker pass) with no wire destroyed, on three threads: the router stopped once in its pin access with DRT-1231 on the scan enable input of ``u_feeder.g_chain[5].g_entry[1].stored[29]``, which the closing notes of the sign-off tool describe for an ECO's route; with that net's wires destroyed it started again, went from 58 violations to 49, 3, 1 and none in 8 passes, and wrote a routed database in 40 minutes.
Commit 2b5a286 makes this the ECO stage's second part (``flow/txdfe/eco_finish.tcl``, stage ``eco``), after a first part that ends with the first detailed route (``flow/txdfe/eco.tcl``, stage ``eco_route``), so that a change to the second part does not run the repair and the first route again.

The ECO stage in two parts
--------------------------

At commit 2b5a286 the two stages ran from the route database of the rebuilds above (``make top-gds``, twelve threads, with CI's tests beside the first part):

- ``eco_route`` (2,929 s): the same balance, repairs and legalization as the run of 803a182, the same 31 violation counts of the first detailed route to its 3 markers at pass 30, and a routed database equal byte for byte to the one that run kept before its marker pass, so the first part repeats.
- ``eco`` (935 s): the router stopped once in its pin access with DRT-1231 on the scan enable input of ``u_feeder.g_chain[5].g_entry[1].stored[29]``; with the wires of that net (``net3834``) destroyed it routed on from 58 violations to 49, 49, 3, 3, 1, 1 and none, as the scratch session had, and the stage wrote its database; fill and GDS followed (9 s and 15 s).
- On the stage's extracted wires: setup +4.9 ps at SS and hold +8.4 ps at FF, no TNS; the top's tapped flip-flops from 472.6 to 522.8 ps at SS and 264.3 to 311.1 ps at FF, against 459.6 to 566.2 ps and 251.5 to 321.4 ps on the route database before the balance, with the tiles' flip-flops at a mean of 501.4 ps at SS (clock pin plus the Liberty's longest path, derated).
  Gate tap 2 still spans 49 ps at SS (472.6 to 521.8 ps), from its pair-level clock gates.
- Sign-off of that layout (``signoff run -j 14 signoff/txdfe.toml``): SIGNOFF FAIL on the record check alone, 29 passed (drc 3 of 3 in 900 s, routing, slack 45 of 45, lvs, ir, mutants 2 of 2): ``setup_slack_ns: 0.004855, recorded as 0.044627 (within 0.0222)``; hold +8.363 ps, 79.055 mW, 13,459 timed endpoints.

Open for release 1.0.1: the record figures (setup +4.9 ps against the +44.6 ps of release 1.0, as 6d9f781's +9.1 ps), the own checks on the layout of 2b5a286 (the measured skew among them), and ``make signoff`` of the final commit from an empty build folder, twice, with the GDS and the figures compared.

Sign-off, own checks and records of the layout of 2b5a286
---------------------------------------------------------

On the layout of the two-stage ECO above (``build/txdfe/final.odb`` 3371b6faabb1..., ``final.gds`` 76b9364ac83e...), with the top's sign-off of 2b5a286 in place, the own checks ran at commit 96c4d50, whose stage inputs are those of 2b5a286 (``make -k own-checks scan-sim-tile scan-sim-top reset-sim``, 1,394 s, then ``make handoff handoff-check pair-timing``):

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
flat timing                         pass: ``func`` setup +4.9 ps at SS, hold +8.4 ps at FF; ``shift``
                                    setup +552.4 ps, hold +10.6 ps; between the levels setup
                                    +240.0 ps, hold +14.6 ps
clock insertion and skew            insertion 522.8 ps at SS (600 ps), 357.6 ps at FF; skew 55.8 ps
                                    at SS and 56.4 ps at FF (100 ps): pass; the plan's split fails:
                                    the top's flip-flops at 522.8 ps (SS) and 357.6 ps (FF) against
                                    300 ps, the top's own skew 50.2 ps (SS) and 53.7 ps (FF) against
                                    50 ps; tile skew 38.3 and 22.4 ps, between the levels' means 1.2
                                    and 11.2 ps
Liberty agreement                   tile 0.37, 0.36 and 0.37 ps, macro 0.36, 0.31 and 0.34 ps at SS,
                                    TT, FF: pass
drop of both levels                 2.047% VDD, 1.689% VSS: pass
levels                              tile 57.3%, SLVT 13.1% and 11.2%, channels 5.994 um, none with
                                    a cell: pass
scan shift, reset simulation        tile 2 of 2 chains, top 17 of 17 (2,095 or 2,096 flip-flops a
                                    core chain, 79 in the fabric chain); reset simulation: pass
hand-off and pair timing            hand-off check passes (and fails on its bad pin file); pair
                                    window 516.4 ps before to 303.6 ps after (SS before, FF after)
==================================  ==============================================================

The balance of the ECO stage took the skew over both levels from 112.5 ps at SS (6d9f781's layout) to 55.8 ps, against 94.0 ps in release 1.0; the top's own skew from 105.8 ps to 50.2 ps.
The worst setup path at SS is ``u_feeder.read_pointer[1]`` to ``u_feeder.g_chain[7].read_data[24]``, +4.9 ps: the stream feeder's read pointer drives the read multiplexers of all eight chains, and chain 7's lie 0.95 ns of buffered wire away across the top strip (16 repeaters); it is launched at 495.3 ps from the tap ``clock_north_10`` and captured at 433.5 ps behind chain 7's read clock gate, 61.8 ps earlier.
Release 1.0 had +44.6 ps of setup; where the 39.7 ps went between the two layouts was not traced, and nothing was changed for it.

Record figures: since the layout has moved from release 1.0's, both levels were signed off again with ``--record`` at commit 96c4d50 (``signoff run -j 9 signoff/txdfe.toml --record`` in 1,292 s and ``signoff run -j 4 signoff/txdfe_tile.toml --record`` in 921 s, each with its own ``--out``), and ``runs/signoff.csv`` was committed as 2b452c5: top setup +4.855 ps, hold +8.363 ps, 79.055 mW, 300,481 um of signal wire, 2,547.45 um2 of cells; tile setup +161.29 ps, hold +4.222 ps, 2.9722 mW.
Both runs gave SIGNOFF PASS (29 and 27 checks passed, record not compared while it is written).

``make signoff`` of 2b452c5 from empty build folders
----------------------------------------------------

Two clean clones of 2b452c5 under ``/work``, each with ``build`` linked to an empty folder under ``/var/cache``, started ``make signoff`` at 02:25:47 on this machine's 15 cores, side by side, with the trials of the sync alignment ECO beside them.

- The first of them was stopped by the kernel's out-of-memory killer at 03:30 in the top's route stage (the router at 20.1 GB, with the second build's router and a sign-off run beside it); up to the top's tree stage its databases equal those below. It was not run again.
- The second ran to the end (results below).

The second build against the build of the layout of 2b5a286 above (itself built from an empty build folder on this machine, up to the route stage at 0aea981 and the ECO stages at 2b5a286, with the same stage inputs):

==========================================  ==============================================================
Output                                      Build of 2b452c5 against the earlier build
==========================================  ==============================================================
tile: every stage's database                equal (``final.odb`` 34a4564cd87f...)
tile: views                                 equal; the three SPEF files differ only in their ``*DATE`` line
tile: GDS                                   equal as layouts (``strmcmp``); the files differ from byte 18,
                                            the library's date
top: synthesis to the route stage           equal at every stage (``route.odb`` adb665c19379...)
top: ``eco_route``, ``eco``, final database  equal (``eco_route.odb`` 26b028dfc538..., ``eco.odb``
                                            e381de0be580..., ``final.odb`` 3371b6faabb1...)
top: GDS                                    equal as layouts (``strmcmp``); the files differ from byte 18
tile sign-off                               SIGNOFF PASS, 28 passed, record compared: setup +161.29 ps,
                                            hold +4.222 ps, 2.9722 mW
top sign-off                                SIGNOFF PASS, 30 passed, record compared: setup +4.855 ps,
                                            hold +8.363 ps, 79.055 mW
own checks                                  every figure equal to the table above
==========================================  ==============================================================

The run took 13,339 s and ended with status 1, from ``make clock-insertion`` alone (the plan's split, a row of ``signoff/pending``); the hand-off check and the pair timing passed (window 516.4 ps before to 303.6 ps after).
``signoff run --release`` in the same clone, each with its own ``--out``, then gave SIGNOFF PASS at both levels: the tile with 28 checks passed (1,323 s on 4 workers), the top with 30 (2,531 s on 6 workers), with the figures above.
Stage times of the second build (shared cores): tile synthesis 114 s, routing 900 s; top synthesis 139 s, route 2,571 s, ``eco_route`` 3,811 s, ``eco`` 1,498 s (one restart after DRT-1231 on ``net3834``, as before).

So release 1.0.1 is the layout of 2b452c5's ``make signoff``, signed off at both levels with and without ``--release``.
Open: a second ``make signoff`` of the final commit run to its end (the one started beside this build was stopped by the out-of-memory killer; two top routers need about 40 GB together, so two builds on this machine must be staggered or run one at a time).
