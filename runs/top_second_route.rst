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

``make signoff`` from a clean checkout
--------------------------------------

The target ran in a fresh clone with an empty build folder under ``/var/cache``, started at commit b2f1bf7.
Three fixes were committed while it ran, each before the stage that reads it and touching no input of a stage that had already run: the fill stage's renaming of the tiles' scan output nets (da885af), the ECO stage's database written before its closing extraction (607d86e), and the pending list and the top's record (dbcc156, 3892611); the checkout was brought forward to each before its stage began.

==========================================  ==================  ==================
Part                                        Started             Took
==========================================  ==================  ==================
tile, synthesis to GDS and views            00:03:34            41 min
tile sign-off (4 cores), SIGNOFF PASS       beside the top      37 min
top, synthesis to GDS                       after the tile      2 h 4 min
top sign-off (4 cores)                      02:49               stopped after 41 min
top sign-off (12 cores), by hand            03:30:14            47 min
own checks, by hand                         03:30 and 03:45     11 min and 42 min
==========================================  ==================  ==================

The build of both levels to GDS took 2 h 45 min (00:03:34 to 02:48:37), with the route stage at 3,994 s and the ECO stage at 2,969 s, both on eight threads beside other runs.
The top's sign-off on 4 cores had read 41 of its drc's 195 windows after 31 min of drc, so the whole target would have run three hours more; it was stopped, the target now gives sign-off 12 cores, and the top's sign-off and the own checks were started by hand in the same checkout.
The target has therefore not yet run from a clean checkout in one go, and its wall time in one run is not measured.
The own checks ran beside the sign-off run: the level figures, both scan shifts and the reset simulation in 11 min, then flat timing, clock insertion and the Liberty check once sign-off had written the top's netlist and SPEF.
Run outside the project's own folder, the clean checkout's sign-off found no ``../shared/lock`` and marked lock not applicable; the same lock passes in CI.
Every stage gave the same reports as the same stage in the working build (tree stage, ECO stage before and after).

Sign-off
--------

The top's whole sign-off run on the layout built in the clean checkout gives ``SIGNOFF FAIL txdfe (not signed off): 25 passed; failed: record; open: ir, clocks, electrical``.
drc passed its 195 windows, and lvs passed with the tile's via cells renamed in the GDS merge.

=====================  ================================  ===========================================================
Check                  Figure                            Cause
=====================  ================================  ===========================================================
slack                  setup +20.6 ps, hold +6.7 ps      passes in ``func`` and ``shift`` at SS, TT and FF
electrical (open)      slew 560.8 ps at SS, 6 pins       repeater nets across the tile row, driven from BUFx2 cells
clocks (open)          slew 102.0 ps at TT, 12 pins      leaves below the westmost feeder's clock gates
ir (open)              3.84% VDD, 4.21% VSS              SRAMs' supply through thin M5 and M6 straps (estimate)
record (fails)         ``timed_endpoints`` not recorded  the earlier ``--record --only`` run did not write it
=====================  ================================  ===========================================================

The earlier sign-off run on the working build's first ECO database, which had lost the router's patches, failed routing (14,259 minimum-area and 1,076 corner-spacing markers) and lvs (five M2 shapes of the database missing from the GDS, all inside scan flip-flops); on the database written before the extraction both pass.
Its structure check had also found the 16 tile scan output nets still named after their ``scan_out`` pins, which the fill stage now renames.
