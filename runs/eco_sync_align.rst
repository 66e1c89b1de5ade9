Sync alignment ECO: the patch and a trial on the routed 1.0 top
================================================================

Release 1.1 adds the SYNC register and a second sync stage (Flagstone-TXDFE interface, sections Sync bus and Changing the delay) as an ECO on the routed top.
The RTL change is ``eco/sync_align/10-rtl.patch``, applied to a copy by ``make sync-align-src``.
This record covers the patch that the ECO stage applies and one trial of the stage on the routed top of the build of commit 6179b9b, the release 1.0 layout.
The stage has not yet run on the release 1.0.1 layout, and the ECO has no sign-off yet.

The patch
---------

``eco/sync_align/cones.py`` compares the 1.0 top's synthesis with the patched top's, synthesized with the same settings (``eco/sync_align/config.mk``), and writes the patch as rewires of 1.0 cell pins and new cells.
Its first form copied the whole fan-in cone of every endpoint whose cone differed in structure; each step below was judged by the size of the patch on the same two netlists.

=====================================================================  ==================  =========
Endpoint and cone comparison                                           Changed endpoints   New cells
=====================================================================  ==================  =========
structure with each cell's drive and threshold flavour                 732                 3,241
logic function of each cell only, buffers passed through               288                 830
like inputs of AND, OR and AOI-type cells taken in any order            210                 695
each endpoint that differs in structure proved different by SAT        108                 225
both cones walked down together, 1.0 cell inputs rewired where they    108                 187
part (54 rewires)
nets equal on random patterns taken from the 1.0 netlist, each         108                 168
pair proved (53 rewires)
=====================================================================  ==================  =========

Synthesis picks drive and threshold flavour afresh in each run (one reset cone went from ``INVx1_ASAP7_75t_SL`` to ``_R``), and swaps like inputs (an ``OR3`` with the request register on pin A in one netlist and on pin C in the other), so neither may count as a change.
Of the 160 endpoints whose cones differ in structure, the proofs find 58 different in function; with the 50 inputs of the 25 new flip-flops that makes 108.
The 58 are those that the specification changes: the eight tiles' ``tx_enable`` pins, the swap and capture state that the frame strobe starts (``swap_waiting``, ``swap_travel[0]``, ``cfg_swap[7:0]``, ``capture_armed``, ``capture_running``, ``capture_count``, ``capture_enable``), ``capture_time[14:0]``, which takes the timestamp, and ``response_data[0]``, ``response_data[4]`` and ``response_error`` for the SYNC register, the revision and the new ERROR case.

Two other forms were tried and left out, because they gave more cells:

- the patched synthesis with the sync bus module kept whole (``SYNTH_KEEP_MODULES``), so that the multiplexer stays apart from the logic that reads the bus: 222 new cells, because the logic behind the module's outputs was mapped afresh;
- for an endpoint copied whole, a select net of its new cone under one value of which the old function holds, found by proof, and the other branch mapped by Yosys and ABC with that net forced: 256 cells.

Most of the 168 cells rebuild the read-back and ERROR decode of the control unit (``response_data[0]`` 38, ``response_error`` 36 and ``response_data[4]`` 29 cells in their cones, some shared) and the capture control, where synthesis merged the bus multiplexer into the logic that reads it.

The tool proves the patched 1.0 netlist equal to the patched synthesis at each of the 108 endpoints that the patch reaches before it writes the patch.
With one rewire dropped on purpose, that proof failed at ``u_control.swap_travel[0]$_SDFF_PN0_/D`` and the tool stopped with status 1.

Trial on the routed 1.0 top
---------------------------

An earlier working copy of ``eco/sync_align/eco.tcl`` ran on the routed top of 6179b9b (``final.odb``) with the patch above, on four threads beside other runs.
That copy listed some scan inputs twice among the patch's endpoints, so its first hold round put two buffers in front of each of three scan inputs, and it had no check of the chain spread; commit 453c196 lists each endpoint once and fails on a spread over one::

   eco: 168 logic cells added
   eco: 53 pins of 1.0 cells moved to the new cones
   eco: 174 cells without a load removed
   eco: core chains before, top flip-flops 162 162 163 162 162 163 162 163 162 162 163 162 162 163 162 163
   eco: core chains after, top flip-flops 164 164 164 164 164 164 164 164 164 164 164 164 164 164 164 163
   eco: 14 hold buffers
   eco: 386 nets routed again
   eco: 0 markers after detailed routing

Each second-stage flip-flop was placed beside its sync register and clocked from that register's leaf net (``clknet_2_2_0_clock_south_tap_1`` and ``clknet_2_3_0_clock_south_tap_1``), and ``sync_delay`` beside ``u_control.table_data[9]`` on ``clknet_leaf_1_clock_north_10``.
The 25 flip-flops joined 15 of the 16 core chains, at most two a chain, ahead of the nearest top flip-flop of the chains with the fewest; the farthest joined chain 0, 236.7 um from its place.
The 14 hold buffers went in front of scan inputs; no data input of the second stage was under the 15 ps margin on the global routes.
Detailed routing of the 386 nets took 1 h 2 min on four threads and ended with no violation.
On the extracted wires, with ``scan_en`` and ``test_mode`` free as in the stage's repair, the worst setup slack was +44.5 ps at SS and the worst hold slack +2.9 ps at FF.

The trial's script then stopped in its last report, because the script was edited while it ran; its database and reports were written before that.
``scripts/check_top.tcl``, which holds a placed top to the floorplan targets, passed its floorplan items on the trial database and then stopped on the routed wires, which it does not read; the chain spread is checked by the stage itself since, and it fails when the chains differ by more than one.

The hand-shaped patch
---------------------

``eco/sync_align/handpatch.py`` writes the patch in the format of ``eco/sync_align/cones.py``, but builds it in the shape of a hand-made ECO, on the same two netlists (the 1.0 synthesis, equal byte for byte in the builds of 6179b9b and 6d9f781, and the patched synthesis).
Each second-stage flip-flop takes its data from the net of true polarity nearest its sync register on the ``sync_out`` path.
One multiplexer per bit (``AOI22x1`` on the inverted outputs of the sync register and the second stage) is put on the net that the sync register drives, and every load of that bit inside the macro moves to it, while the ``sync_out`` path and the second stage stay on the sync register.
One inverter makes the select's true polarity from the ``SYNC`` register's inverted output.
The frame strobe has loads of both polarities in the 1.0 netlist, so it has a second multiplexer (``AO22x1``) of inverted output.
The ``SYNC`` register, its write and its reset, and the read-back, ERROR and revision changes are small gates on 1.0 nets of the decode, of the write flag and of the reset.
In EXECUTE at 0x1C the 1.0 logic gives ERROR and data 0, because the address was unmapped, and CONFIG bit 4 was 0, so an AND in front of ``response_error`` and an OR in front of ``response_data[0]`` and ``response_data[4]`` correct them.

=====================================  =======================  ==========================
Patch                                  ``cones.py``             ``handpatch.py``
=====================================  =======================  ==========================
new logic cells                        168                      37
new registers                          25                       25
rewired 1.0 pins                       53                       33
1.0 cells left without a load          174 (ECO trial sweep)    0 (netlist count)
endpoints changed from 1.0             108                      108, the same
=====================================  =======================  ==========================

The 37 cells are 25 multiplexers, the select inverter and 11 gates of decode, write and correction.
The 1.0 netlist has no net of the swap or capture wait with its trigger, so that term is built from the four registers' outputs.
The tool names ``u_control.state[3]`` as EXECUTE, because synthesis recoded the access sequence one-hot.

The tool proves the patched 1.0 netlist equal to the patched synthesis at all 6,924 endpoints: 161 by SAT, the 82 of the 131 endpoints that the patch reaches whose cones differ in structure among them, and the others alike in structure.
With the rewire of ``_10413_/A2`` left out (``--leave-out``), the proof failed at ``cfg_swap[0]`` to ``cfg_swap[7]`` and ``swap_travel[0]`` of the D inputs, and the tool stopped with status 1 without writing the patch.


``make sync-align-patch`` now runs this tool; ``cones.py`` stays, as its netlist reader and prover.

Trial of the hand-shaped patch up to routing
--------------------------------------------

``eco/sync_align/eco.tcl``, with two additions for this patch, ran up to its detailed routing on the routed top of the release 1.0.1 candidate (``final.odb`` of ``make signoff`` at 6d9f781), on two threads beside the top's ECO stage.
The bus multiplexers stand at the mean of their drivers (sync register, second stage, select) in the south strip, and each new net with pins on both sides of the tile row gets a ``BUFx16f_ASAP7_75t_R`` beside its driver, since no row under the tile row can take a repeater::

   eco: 37 logic cells added
   eco: 33 pins of 1.0 cells moved to the new cones
   eco: 79 cells without a load removed
   eco: core chains after, top flip-flops 164 164 164 164 164 164 164 164 164 164 164 164 164 164 164 163
   eco: 19 nets across the tile row buffered
   eco: 13 hold buffers
   eco: 182 nets routed again

That is 94 cells added (37 logic, 25 flip-flops, 19 crossing buffers, 13 hold buffers) against the change's estimate of 80 to 110, and 79 removed, most of them the 1.0 buffers that carried the sync bus across the tile row.
On the global routes, the paths through the patch's endpoints had at least +15.7 ps of hold at FF after the hold buffers and +16.1 ps of setup at SS.
Detailed routing, sign-off and the own checks of this patch have not run; the stage's start, the release 1.0.1 layout, is itself being rebuilt (``runs/rebuild_repeat.rst``).

The stage on the release 1.0.1 layout
-------------------------------------

The stage ran on the routed top of the 1.0.1 build (``build/txdfe/final.odb`` 3371b6faabb1..., the layout that ``make signoff`` of 2b452c5 rebuilt byte for byte, ``runs/rebuild_repeat.rst``), with ``make sync-align-gds`` at commit 2b452c5 on eight threads, beside the rebuilds of that commit (2,172 s, its detailed routing included)::

   eco: 37 logic cells added
   eco: 33 pins of 1.0 cells moved to the new cones
   eco: 79 cells without a load removed
   eco: core chains after, top flip-flops 164 164 164 164 164 164 164 164 164 164 164 164 164 164 164 163
   eco: 19 nets across the tile row buffered
   eco: 19 hold buffers
   eco: 188 nets routed again
   eco: 0 markers after detailed routing

On the stage's extracted wires, with the test inputs free, setup was +4.8 ps at SS and hold -8.7 ps at FF.
Its sign-off (``signoff run -j 6 signoff/txdfe_sync_align.toml``, 2,347 s) gave SIGNOFF FAIL with 26 checks passed, among them equivalence with the patched synthesis, frozen (ports, pins, pin order, outline and clock tree, the 25 new flip-flops the only changes), drc (3 of 3), lvs, routing, ir, power and the mutants, and five failed:

==============  =====================================================================================
Check           Failed item
==============  =====================================================================================
slack           hold at FF, ``func`` and ``shift``: -8.746 ps at ``u_sync_bus.sync_out[9]/SI`` from
                ``u_dac_output.dac_code[79]``, 1 of 6,617 endpoints
clocks          clock slew at TT: 61.904 ps at ``u_sync_bus.delayed[1]/CLK`` against 60 ps, 16 of 2,710
                pins over
electrical      slew at SS: 541.7 ps at ``u_sync_bus.delayed[0]/SE`` against 320 ps, 42 pins over (25
                and 27 at FF and TT)
goals           nets rerouted 348 against at most 220 (cells added 100 against 110, cells moved 0)
record          no row for ``txdfe_sync_align`` in runs/signoff.csv yet
==============  =====================================================================================

Its figures: setup +4.806 ps at SS, hold -8.746 ps at FF, 79.099 mW (79.055 mW in 1.0.1), 8,188 synthesized cells, 304,290 um of signal wire.
Causes, read from the stage's log and the sign-off's reports:

- The new registers' scan enables were joined to the ``scan_en`` port's own net, which the 1.0 flow buffers into a tree; the port net then reached 25 more pins across the south strip, and all its pins saw the slew.
- The 24 second-stage registers all went on the two leaf nets of their sync registers (16 on ``clknet_2_2_0_clock_south_tap_1``, which had 17 sinks, and 8 on ``clknet_2_3_0``), which raised that leaf's slew over the limit and its arrival; the sync registers on the same leaf then captured later, and the 1.0 scan path into ``sync_out[9]`` missed hold. The stage's hold repair looked only at the patch's endpoints.
- Of the 348 nets: 100 new, 88 of 1.0 whose pins changed (the 188 that the stage routed again), 88 more of 1.0 whose wires the router changed around them, and the nets of the 79 removed cells. The goal of 220 counted about two nets for each new cell and no removed cell or neighbour, so it was set too low for this patch, whose multiplexers take over the loads of the 1.0 repeaters across the tile row and remove them.

The stage now joins each new register's scan enable to the buffered scan enable net of the 1.0 flip-flops within 40 um that has the fewest pins, traced through buffers to the ``scan_en`` port, and its clock to the leaf net of the same tap within 40 um with the fewest pins, and holds the scan inputs of the 1.0 flip-flops on those leaves to a margin of 5 ps beside the patch's endpoints at 15 ps.
Two trials that also held the 1.0 flip-flops' data inputs were stopped: the session, which times the whole top on estimated global-route wires, read the sync registers' inputs from the ``sync_in`` pins 43 to 50 ps short at FF, where sign-off of 1.0.1 found no miss, and the repair put 133 and 158 buffers on them.
New nets whose loads lie over 20 um from their driver (scan outputs of the new registers into chains up to 240 um away, and multiplexers into the tiles' transmit enable pins) get a ``BUFx12f`` beside the driver for those loads, because such nets read up to 555 ps of slew at SS on the stage's extracted wires.
The goal on rerouted nets is left at 220 and stays failed until the patch keeps the 1.0 repeaters (a multiplexer ahead of each repeater tree, in place of the moved loads).

That stage ran at the commit that records this (``make sync-align-gds``, 1,517 s on eight threads)::

   eco: 37 logic cells added
   eco: 33 pins of 1.0 cells moved to the new cones
   eco: 79 cells without a load removed
   eco: 19 nets across the tile row buffered
   eco: 20 long nets buffered
   eco: 85 endpoints of the patch and 34 of 1.0 flip-flops on its clock leaves
   eco: 23 hold buffers
   eco: 218 nets routed again
   eco: 0 markers after detailed routing

The 24 second-stage registers now share the two leaf nets within reach by their pin counts (9 more on ``clknet_2_2_0_clock_south_tap_1``, which had 17 sinks, and 15 on ``clknet_2_3_0``, which had 12), ``sync_delay`` went on ``clknet_leaf_4_clock_north_10``, and their scan enables on five buffered scan enable nets (1 to 10 new pins each).
That is 124 cells added, over the goal of 110.
On the stage's extracted wires, with the test inputs free, setup is +4.8 ps at SS and hold -1.3 ps at FF (``u_reset.tile_rst_n[4]`` into ``u_sync_bus.delayed[1]``), and three pins remain over the 320 ps slew limit at SS, the worst 381.2 ps at ``u_sync_bus.delayed[20]/SI``: its driver is a 1.0 flip-flop (``u_dac_output.dac_code[11]``), whose net the rule above, which takes new nets only, leaves alone.

Its sign-off (``signoff run -j 6 signoff/txdfe_sync_align.toml``, 2,474 s) gave SIGNOFF FAIL with 27 checks passed; clocks now pass (59.4 ps of clock slew at TT at ``u_sync_bus.delayed[1]/CLK``, no pin over 60 ps), and four fail:

==============  =====================================================================================
Check           Failed item
==============  =====================================================================================
slack           hold at FF, ``func`` and ``shift``: -1.328 ps at ``u_sync_bus.delayed[1]/SI`` from
                ``u_reset.tile_rst_n[4]``, 1 of 6,617 endpoints
electrical      slew at SS: 3 pins over, 381.2 ps at ``u_sync_bus.delayed[20]/SI`` and 327.3 ps at
                ``hold8776/A`` (320 ps allowed), the net of the 1.0 flip-flop ``u_dac_output.dac_code[11]``
goals           cells added 124 against at most 110, nets rerouted 351 against at most 220 (cells moved 0)
record          no row for ``txdfe_sync_align`` in runs/signoff.csv yet
==============  =====================================================================================

Figures: setup +4.817 ps at SS, hold -1.328 ps at FF, 79.098 mW, 2,560.8 um2 of cells, 304,260 um of signal wire; equivalence, frozen classes (0 changes but the 25 listed), drc, lvs, routing, ir and mutants pass.
The hold miss is a scan hop into a new register that the stage's repair, timed on estimated wires, read over its 15 ps margin.
Next for the stage: the multiplexers ahead of the 1.0 repeater trees, so that the repeaters stay and no crossing or long-net buffer is needed (cells and rerouted nets toward the goals), the long-net rule on every net the patch changes, and a hold check of the patch's endpoints on extracted wires after routing.

Open
----

- A sign-off of the stage that passes: hold and slew above, and the goals (cells added 124 against 110, nets rerouted 351 against 220), which need the 1.0 repeaters kept; then ``--record`` and ``--release``.
- The own checks and the hand-off views of 1.1 (``make sync-align-checks``), and ``make signoff`` of 1.1 from a clean checkout.
- The crossing-net and long-net buffering blocks of ``eco/sync_align/eco.tcl`` repeat one shape (``duplicates``); they are to be folded into one procedure with the next change of the stage.
