Top third routing: ECO stage for the slew across the tile row, and make signoff in one run
==========================================================================================

This run took the open items of the top's second sign-off run (``runs/top_second_route.rst``) that the ECO stage can reach, tried two changes to that stage on the working build, kept one, and then ran ``make signoff`` once from a clean checkout.

ECO trials on the working build
-------------------------------

Both trials ran the ECO stage (``flow/txdfe/eco.tcl``, eight threads) on the routed top of the working build, whose route stage equals that of the second routing; the figures are the stage's own, on its closing extraction with the platform's rules (setup at SS, hold at FF).

==========================================  ====================  ====================  ====================
Figure                                      second routing        trial 1, 3da3c9c      trial 2, 294e144
==========================================  ====================  ====================  ====================
setup WNS                                   +20.6 ps              -6.5 ps               +17.9 ps
hold WNS at FF                              +6.7 ps               -5.8 ps               +0.9 ps
slew misses (320 ps at SS), worst           6, 560.8 ps           3, 520.5 ps           2, 372.8 ps
drivers made BUFx16f                                              50                    56
clock leaf buffers                                                7
hold buffers                                780                   782                   223
stage time                                  2,953 s               3,166 s               3,009 s
==========================================  ====================  ====================  ====================

Trial 1 gave the registers of a clock leaf wider than 100 um that lie apart from the leaf's largest group a buffer of their own, and made every buffer that drives a net across the tile row a BUFx16f after ``repair_design``.
The wide leaves are those of the westmost feeder's gated entries: bit 31 of every entry of feeders 0 and 1 stands at x = 172 to 175 um, beside its beat register ``u_feeder.beat_data[31]``, which is 130 um east of the entries' other bits, and the 150 um leaf gave those registers 102.0 ps of clock slew at TT.
The leaf buffers made those registers' clocks later, and after the reroute hold missed by 5.8 ps at FF from ``u_feeder.beat_data[31]`` to them, although the repair before the reroute had met an 8 ps margin on estimated wires.
The drivers were strengthened before legalization, while ``repair_design``'s new repeaters still stood along their wires over a tile; legalization then moved six of them into a strip, each a BUFx2 driving a net across the tile row, and one of them put setup at -6.5 ps on the path from ``u_dac_output.dac_code[0]`` to ``scan_out[0]``.

Trial 2 has no leaf buffers and strengthens the drivers on the routed placement before ``repair_design`` and again after legalization (none were left the second time).
Its two remaining slew misses are nets driven by a BUFx16f: they run 127.7 um and 127.6 um on M3 through the channels between the tiles, where M7 over the tiles would have a third of the resistance (12.5 against 36.3 ohm/um in the platform's layer figures), so a stronger driver cannot bring them to 320 ps.
Trial 2 is the ECO stage of commit 294e144, which the run below used.

``make signoff`` from a clean checkout
--------------------------------------

The target ran once, in a fresh clone with an empty build folder under ``/var/cache``, started at commit 3da3c9c.
When trial 1 had shown its misses, the checkout was brought forward to commit 294e144 at 06:27, before the ECO stage began at 07:19; that commit changes only ``flow/txdfe/eco.tcl``, which no earlier stage reads, and every stage ran once.
The two ECO trials ran beside it on the working build from 05:21 to 07:08, eight threads each, during the tile's stages and the top's stages up to routing, so those parts took longer than they would alone (the tile's route stage 1,776 s).

==========================================  ==================  ==================
Part                                        Started             Took
==========================================  ==================  ==================
tile, synthesis to GDS and views            05:20:18            43 min
tile sign-off (12 cores), SIGNOFF PASS      06:03:35            17 min, beside the top
top, synthesis to GDS                       06:03:35            1 h 57 min
top sign-off (12 cores), SIGNOFF OPEN       08:00:17            48 min, drc 2,909 s
own checks                                  08:48:49            50 min
whole target                                05:20:18            4 h 18 min 24 s (15,504 s)
==========================================  ==================  ==================

The top's route stage took 3,943 s and its ECO stage 2,404 s, and the ECO stage's reports equal those of trial 2 on the working build line for line.
The target ended with status 1 because three own checks fail (clock insertion, Liberty agreement, IR of both levels); the sign-off runs themselves ended PASS and OPEN.
Run outside the project's own folder, the clean checkout's sign-off found no ``../shared/lock`` and marked lock not applicable; the same lock passes in CI.

Sign-off
--------

Tile: ``SIGNOFF PASS txdfe_tile: 26 passed``, with the same figures as commit a29dcc9 (setup +155.1 ps, hold +10.9 ps).

Top: ``SIGNOFF OPEN txdfe (not signed off): 26 passed; open: ir, clocks, electrical``.
drc passed (258 rules), lvs passed, and record passed against ``runs/signoff.csv`` of the second routing; the file was then written from this layout (``signoff run --record --only slack,routing,power,placement,exceptions,sdc,size`` in the clean checkout, SIGNOFF PARTIAL with all seven passing).

=====================  ====================================  ==========================================================
Check                  Figure                                Cause
=====================  ====================================  ==========================================================
slack                  setup +17.9 ps, hold +0.9 ps          passes in ``func`` and ``shift`` at SS, TT and FF; hold
                                                             binds at SRAM 7's chip enable at FF
electrical (open)      slew 372.8 ps at SS, 2 pins           nets across the tile row routed on M3 in the channels
clocks (open)          slew 102.3 ps at TT, 13 pins          bit 31 of the westmost feeder's entries, 130 um from
                                                             the rest of their leaf
ir (open)              3.84% VDD, 4.21% VSS                  the top strip beyond the last VDD bump row, and the SRAMs'
                                                             macro grid (estimate)
=====================  ====================================  ==========================================================

The top's cells: 17,330 placed (223 ECO hold buffers where the second routing had 780), 2,496.8 um2 of standard cells outside the tiles and SRAMs, wire length 297,402 um, 0 router violations.

Own checks
----------

==================================  ==========================================================================
Check                               Result (in ``make signoff``, commit 294e144)
==================================  ==========================================================================
flat timing                         passes: ``func`` setup +17.9 ps at SS, hold +0.9 ps at FF; ``shift``
                                    setup +515.8 ps, hold +0.8 ps at FF; between the levels +159.2 and +5.6 ps
clock insertion and skew            fails at SS: 636.3 ps and 117.1 ps (FF 441.4 and 90.2 ps); all 125 top
                                    flip-flops over 600 ps belong to the westmost feeder's gated entries
Liberty agreement                   tile views 13.18 ps at SS (fails), 8.93 TT, 6.35 FF; the macro's models
                                    30.82, 22.95 and 18.33 ps (fail), early output arrivals only
IR of both levels                   fails: 4.04% on VDD, 4.40% on VSS
level figures                       pass: tile 57.3%, SLVT 13.0% tile and 11.9% top, channels 5.994 um, free
scan shift                          passes: tile 2 of 2, top 17 of 17 chains
reset simulation                    passes: 416 core edges, 2,897 output checks
==================================  ==========================================================================
