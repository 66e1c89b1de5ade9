Top clock tree and first routing
================================

The top was taken from its placement through the clock tree, routing and GDS for the first time (``make top-gds``), with the views of the routed tile, and then through its first whole sign-off run.

Clock tree
----------

The tree follows the plan's structure and is built by ``flow/txdfe/cts.tcl`` from placed LVT buffers (BUFx16f).
The core clock runs from its pin at the south-west corner along the south strip to the middle, with one repeater halfway.
There a binary tree reaches the eight tile clock pins at equal wire length, and a riser in the middle channel feeds the mirrored tree of the top strip.
The four last nodes of that tree are the roots of the register trees, each with the root of its clock gates' trees beside it, and four taps beside the south tree's last nodes root the trees of the DAC and sync registers.
The tool's tree builder (``clock_tree_synthesis -clk_nets``) then builds only the trees below those twelve taps, below the 48 clock gates and of the fabric clock.
Each SRAM gets a buffer of its own beside its clock pin, at the level of the flip-flops of its tap.
Last, a chain of small buffers ahead of each tap brings the mean arrival at its flip-flops to the tiles' pin arrival plus the tile's own insertion from its Liberty (the mean of the shortest and longest clock tree path, 173.2 ps at SS and 108.2 ps at FF), at both corners as nearly as one chain can.

Several first tries were measured on placement parasitics before this one.

=====================================================  ==============================================================
Try                                                    Outcome at SS
=====================================================  ==============================================================
BUFx12 repeaters every 53 um on the trunk              tile clock pins at 407 ps, nine buffer stages
one repeater halfway, BUFx16f                          tile clock pins at 327 ps
clock gates on the register taps                       gated flip-flops up to 140 ps later than their tap's others
gates sized up and driving their flip-flops directly   fine on placement, but 184 ps clock slew at FF on global routes
SRAM clock pin on the nearest leaf buffer              219 ps slew on that leaf's flip-flops on global routes
stock ``clock_tree_synthesis`` from ``core_clk``       top flip-flops 90 to 812 ps, tile pins 459 to 507 ps
=====================================================  ==============================================================

The stock builder puts the tiles on a macro tree of their own and balanced them poorly to the registers here, so the designed structure was kept.
The long wires of the trunk take as long at FF as at SS while the buffers get faster, so a tap balanced at SS alone came up to 105 ps late at FF against the gated branch.
Balancing at both corners and hanging the clock gates on taps beside the register taps, so both see the same wires, removed most of it.

The tree stage (``make top-cts``, 105 s) then reported on placement parasitics:

==========================================  ====================  ====================
Figure                                      SS                    FF
==========================================  ====================  ====================
``core_clk`` to the eight tile clock pins   386.7 to 388.6 ps     232.2 to 233.9 ps
tile flip-flops (pin plus tile insertion)   560.8 ps              341.3 ps
``core_clk`` to the 2,603 top flip-flops    545.3 to 622.7 ps     318.8 to 373.9 ps
mean over the top flip-flops                565.8 ps              330.4 ps
setup WNS, TNS                              +17.3 ps, 0
hold WNS, TNS                                                     +7.6 ps, 0
==========================================  ====================  ====================

The top's latest flip-flops are 23 ps over the 600 ps insertion limit at SS, and the spread over the top's own flip-flops (77 ps at SS) comes mostly from the trees below the clock gates.
Hold repair after the tree needed more buffers than the default limit allows, so it may add up to half the cell count.

Routing
-------

Global routing first overflowed by eight tracks in the rows under SRAM 3, where the top strip's east to west nets pass below the macro, at a layer derating of 25% and again at 15%.
At 10% it routed with no overflow in 85 s (9.6% of the tracks used, M7 0.5%).

Repair on the global routes raised a second problem.
After setup repair in the same session, the DAC outputs read 80 to 100 ps short of hold and hold repair ran for 15 minutes over 700 to 1,700 endpoints without finishing a pass, although the database before that repair showed +3.4 ps of hold on the same routes.
Keeping the clock tree's cells out of the repair changed nothing, so hold is no longer repaired at this stage and rests on the 10 ps margin of the tree stage.
The route stage's own report on the global routes, after setup repair, reads:

::

   worst slack max -3.2
   tns max -7.7
   worst slack min -90.7
   tns min -11294.6

Detailed routing on eight threads took 43 min 41 s and reached 0 violations in its 34th pass (6,747 after the first, 1,289 after the second), with 294,273 um of wire and 173,915 vias.
The whole route stage took 3,195 s.
The routed top holds 15,697 cells (483 of them in the clock tree), 3,468 taps and the fillers.

The first sign-off run stopped at once in its Yosys reading of the routed netlist, because the placed clock tree named each buffer's output net after the buffer (``clock_branch`` declared twice).
The fill stage now renames such nets, and the database, DEF and GDS were written again.
The structure check then listed 18 AHB-Lite inputs that the slave never reads, which are now allowed with their reasons.

Sign-off
--------

The whole run (``signoff run signoff/txdfe.toml``, every check, with the tile's own run passing on the same GDS) gave setup WNS +17.1 ps at SS in ``func`` on the extracted wires, and the misses below, each now a row of the pending list.
Its drc check, which reads 195 windows of the die four at a time, had not finished when this was written, so the verdict and the drc markers are not recorded here.

=====================  =============================  ===========================================================
Check                  Figure                         Cause
=====================  =============================  ===========================================================
slack, hold            -38.2 ps at FF, 305 endpoints  top strip's clock about 60 ps late at FF on routed wires
slack, shift setup     -63.2 ps at SS, 38 endpoints   ``core_rst_n`` bound ignores the latency its input delay adds
electrical, slew       379 ps against 320 ps          two repeater nets of 126 um across the tile row
clocks, slew           103.7 ps at TT against 60 ps   13 leaves below the feeder clock gates
equiv and rtl          16 of 1,208 tile inputs        tile scan inputs rewired by stitching
ir                     17.2% VDD, 6.2% VSS            clock cells beside the tile row's halo, cause not found
lvs                    tile cell differs              via cells doubled by the GDS merge
=====================  =============================  ===========================================================

The hold miss comes from the first level of the top strip's tree, which takes 117 ps at FF on the extracted wires against 57 ps on placement parasitics.
Balancing the taps on global-route parasitics, or routing the trunk and the two trees first on M6 and M7, would remove most of it.
The shift-mode setup miss is a constraint fault, because the input delay of ``core_rst_n`` in the shift SDC counts from the mean-arrival register while its ``set_max_delay -ignore_clock_latency`` bound does not, and the path inside the macro takes only 546 ps.
In the LVS miss, the DEF-to-GDS step keeps the via cells that it made from the top's DEF, and the tile's GDS brings via cells of the same names, which KLayout merges, so the tile's via cells carry every shape twice.

Not checked here are flat timing across both levels, the insertion over the tiles' flip-flops and the 10 ps agreement of the macro's own models, which the project's own scripts measure from this run.
