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

