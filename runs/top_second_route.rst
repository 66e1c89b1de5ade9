Top second routing, ECO stage and whole sign-off
===============================================

The top was built again from synthesis to GDS after the fixes that its first sign-off run called for (``runs/top_first_route.rst``), and the whole build and sign-off of both levels ran as ``make signoff`` from a clean checkout.
Every stage up to the tree stage gave the same database as before the clean run (same tree report, same tile Liberty), as the flow runs each tool on a fixed thread count.

Changes and their reasons
-------------------------

==============================================  ===============================================================
Change                                          Reason (first sign-off run, commit 6562adc)
==============================================  ===============================================================
tile views without ``set_load``                 clock-to-output counted the SDC's load twice (28.6 ps at SS)
macro grid halo 0.1 um short of the rows' halo  rails beside the tile row kept 4 of 49 via stacks to M7;
                                                17.2% drop on VDD, 6.2% on VSS at the cells on those rails
core chains after the tiles' scan outputs       tiles' scan inputs rewired by stitching (equiv, rtl)
shift bound of the reset pins from the mean     ``core_rst_n`` -63.2 ps in ``shift`` from its own constraint
arrival
a branch of its own for the two middle gate     the feeders' gated trees came 46 to 63 ps after the tiles'
taps                                            flip-flops, so the tiles' clock pins took three delay buffers
                                                and the top's flip-flops reached 623 ps
ECO stage on the extracted routed wires         hold -38.2 ps at FF after routing, with no repair after the
                                                tree stage on real wires
tile via cells renamed before the GDS merge     via cells of the same names doubled in the merged GDS (lvs)
tile scan output nets renamed in the fill stage  after stitching they kept their ``scan_out`` pin's name, which
                                                the structure check read as a second driver of each pin
==============================================  ===============================================================

Clock tree
----------

The tree stage (``make top-cts``, 98 s) reported on placement parasitics:

==========================================  ====================  ====================
Figure                                      SS                    FF
==========================================  ====================  ====================
``core_clk`` to the eight tile clock pins   348.9 to 350.7 ps     213.7 to 215.3 ps
tile flip-flops (pin plus tile insertion)   523.0 ps              322.7 ps
``core_clk`` to the 2,603 top flip-flops    511.5 to 588.9 ps     292.8 to 345.2 ps
mean over the top flip-flops                528.7 ps              305.6 ps
setup WNS, TNS                              +20.5 ps, 0
hold WNS, TNS                                                     +7.9 ps, 0
==========================================  ====================  ====================

One delay buffer now stands ahead of each tile clock pin, where the first tree needed three.

Routing and ECO
---------------

Global routing gave no overflow (9.7% of the tracks used); on the global routes after setup repair the stage reads setup +22.4 ps and hold -50.5 ps (TNS -8,662.8 ps).
Detailed routing on eight threads reached 0 violations in 25 passes, and the route stage took 3,615 s.

The ECO stage (``flow/txdfe/eco.tcl``) extracts the routed top with the platform's rules, repairs slew, setup and hold on those parasitics with the test inputs free, and routes every signal net again along its guides.
Extracted so, the first routed top read setup +17.1 ps, exactly as sign-off, once the nets that the placed tree names after its buffers were renamed; before that OpenSTA dropped their wiring and the trunk looked ideal.
Routing only the changed nets in the router's incremental mode grew to 356,000 violations halfway through its first iteration, so all signal nets are routed again.

==================================  ==============================  ==============================
Figure (extracted, SS and FF)       before the ECO                  after the ECO
==================================  ==============================  ==============================
setup WNS, TNS                      +16.5 ps, 0                     +20.6 ps, 0
hold WNS, TNS at FF                 -18.8 ps, -1,893.1 ps           +6.7 ps, 0
slew misses (320 ps at SS)          4, worst 396 ps                 6, worst 561 ps
cells added                                                         780 hold buffers, 6 repeaters
==================================  ==============================  ==============================

The ECO stage took 2,953 s, 45 min of it in detailed routing.
The slew misses are repeater nets of 126 um that cross the tile row between the strips, where no row can take a repeater, and the ECO's repair drove six of them from BUFx2 cells; their drivers need the strongest buffer.
The first ECO database was written after the closing extraction, which drops the router's patches, and sign-off's routing check then found 14,259 minimum-area and 1,076 corner-spacing misses; the stage now writes the database first.
