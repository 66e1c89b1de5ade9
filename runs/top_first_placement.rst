Top placement and the sync bus
==============================

The top was first placed with eight abstracts of the placed tile (``make top-repair``, views of the tile before its clock tree) and missed its setup target at SS.
The worst paths ran along the sync bus, whose 24 registers the placer was free to move, and from the test inputs, which case analysis hid from repair, so their nets crossed the die unbuffered.

Two changes followed.
The first (commit d71605f) fixes the sync registers at mid-width in the south strip and frees the test inputs during repair, with repeaters at most 60 um apart.
The second (commit 4c12b00) moves the gate in front of each sync register and the buffers towards its east pin beside the register after global placement, so the bus stays in the south strip.

=============================  ==========  ==========  ==========
Figure at SS, ``func``         first       d71605f     4c12b00
=============================  ==========  ==========  ==========
setup WNS                      -73.9 ps    -29.4 ps    +24.6 ps
setup TNS                      not kept    not kept    0
hold WNS at FF                 not kept    not kept    +11.3 ps
=============================  ==========  ==========  ==========

The worst path is now the shared FIFO read pointer (``u_feeder.read_pointer``) to the read register of chain 7 (``u_feeder.g_chain[7].read_data``), about 450 um across the top strip, with +24.6 ps.
It will tighten once the clock tree is built.
These figures use ideal clocks, placement parasitics and the placed tile's views, so they are estimates until the top is routed with the routed tile's views.
