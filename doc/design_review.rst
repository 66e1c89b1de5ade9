Flagstone-TXDFE design review
=============================

The plan was reviewed against the requirements before design work began.
Each finding was shown with a concrete failing case, worked by hand, and each led to a change in the plan or in Flagstone-TXDFE interface.
The last column names the testbench run (``test=...``) or the flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The control and status registers were on the fabric clock. Firmware changes the capture chain from 3 to 4 and arms in one write, and a core edge inside the fabric edge's window sees chain 7 or 0 with arm set. A one-cycle underflow pulse is seen by the fabric clock only about one time in three.
     - serious
     - Every access crosses to the core domain through one request and acknowledge handshake. All control and status registers live in the core domain, and the fabric side keeps only the handshake and the synchronized reset state.
     - ``test=capture``, ``test=fifo``; sign-off's crossing check of the top passes with no unlisted crossing, ``u_reset.core_ready`` in the routed netlist (``make signoff`` of commit da78e98 from an empty build folder, and ``signoff run --release`` on that layout)
   * - R2
     - Start level 2, beat A accepted at edge 0, TVALID low for 20 cycles, beat B accepted at edge 21. A is popped at edge 23 and its code leaves 33 cycles after acceptance. A beat at the end of a short burst could be stranded, and an underflow could not be told from the end of a burst.
     - serious
     - ``s_axis_tlast`` is added. A run starts at the start level, when the oldest entry has waited the start level less one cycles, or on a TLAST beat, and ends when the TLAST beat is popped. An empty FIFO during a run is an underflow, and no entry waits more than two cycles.
     - ``test=fifo``, ``test=workload``
   * - R3
     - Start level 4 with TVALID held high. The fourth write fills the FIFO while a fifth beat waits in the input register, TREADY drops for two cycles and the occupancy settles at 2, so a later two-cycle gap underflows where level 3 would not.
     - minor
     - The start level is 1 to 3, and TREADY drops only when the FIFOs are full with no pop due.
     - ``test=fifo``
   * - R4
     - ``ahb_hresetn`` was released through a two-stage synchronizer. HRESETn rises at HCLK edge h0, the master drives a NONSEQ write at h1, and the slave's address phase is still in reset at h2, so the write is dropped with OKAY.
     - serious
     - ``ahb_hresetn`` is used directly as the fabric domain's synchronous reset, since AHB releases it in step with HCLK. Only its copy into the core domain is synchronized.
     - ``test=fabric_reset``
   * - R5
     - Firmware adapts chain 3, writes its shadow bank and swaps. The swap of all eight tiles switches the other seven chains to shadow banks with stale or unwritten gains.
     - minor
     - The swap command carries an eight-bit tile mask.
     - ``test=swap``
   * - R6
     - A swap waits for a frame strobe while transmission is idle, and every later gain write ends with ERROR until a core reset.
     - minor
     - A waiting swap can be cancelled, and its pending state can be read.
     - ``test=swap``, ``test=collide``
   * - R7
     - The plan gave a stage about 1.0 ns and the modulator loop 0.6 ns. A stage with scan flip-flops has (1,111 - 33 - 33) / 1.05 - 108 = 887 ps, and the loop chained from x1 RVT cells at SS takes 223 + 174 + 230 + 227 + 172 = 1,027 ps.
     - serious
     - The stage budget is 0.88 ns, and 0.8 ns between the levels. The loop is built from LVT and SLVT cells (0.75 ns chained in LVT), with only the newest error term inside it and its structure set in the RTL.
     - tile placement run (loop slack +202 ps at SS, commit 661a95f); sign-off's slack check of the routed tile passes with +161.3 ps of setup at SS (``make signoff`` of commit da78e98 from an empty build folder, and ``signoff run --release`` on that layout)
   * - R8
     - With RVT cells, 444 um from the south-west pin to a tile's clock pin takes 270 to 290 ps, and a tile tree for about 3,100 flip-flops behind 128 clock gates about 300 ps, so with the 5% derate the insertion reaches 600 to 620 ps against 600.
     - serious
     - Flip-flops and clock buffers are LVT at both levels. The insertion is split 300 ps outside the tile, 250 ps inside and 50 ps spare.
     - ``make clock-insertion``, flat across both levels, in ``make signoff`` of commit da78e98 from an empty build folder: 568.7 ps at SS at the latest flip-flop and 82.5 ps of skew (393.7 ps and 77.8 ps at FF), within the 600 ps and 100 ps limits; the tiles' clock pins stand at 315 to 321 ps at SS, past the 300 ps outside the tile, because the ECO stage's balance puts delay buffers ahead of them to meet the top's later taps, and the top's own flip-flops, balanced to the tiles', reach 568.7 ps and miss the split's 300 ps (``signoff/pending``)
   * - R9
     - The tile was sized from its synthesized area at 58%. 26,000 cells at 0.105 um2 give 2,730 um2 and a 4,700 um2 outline, and the scan swap of about 3,100 flip-flops (0.29 to 0.36 um2) and the taps fill it to about 64% before clock tree and repair. The width sum was also wrong (8 x 48 + 7 x 12 = 468 um, not 450).
     - serious
     - The outline is sized from the scan-inserted area with taps and a 12% allowance for clock tree and repair, first estimated at 54 um by 107 um a tile. The synthesis at ``TAPS`` = 3 gives 60.534 um by 124.47 um and a die of 532 um by 177 um.
     - tile synthesis and placement runs (commit 661a95f)
   * - R10
     - The sync bus was given 500 ps on each side with its registers at the west pins. The budget is 1,111 - 610 - 33 = 468 ps, and a register at x = 5 um driving the east pin at 468 um takes 394 to 418 ps with derate on M6 and about 500 ps on M4.
     - minor
     - The 24 sync registers sit at mid-width, so each side carries the bus about 240 um.
     - sign-off's slack check of the routed top passes in ``func`` at SS, TT and FF with the sync bus budgets of the SDC (``make signoff`` of commit da78e98 from an empty build folder, and ``signoff run --release`` on that layout)

Second review
-------------

The second review covered the plan and Flagstone-TXDFE interface as changed by the first.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A gain write executed just after a frame strobe overtakes the swap that the strobe triggered and lands in the bank that is going live.
     - serious
     - Swaps and table writes travel to the tiles through the same broadcast registers, and the swap stays pending until the banks are exchanged. A gain write in that time ends with ERROR.
     - ``test=collide`` (a gain write swept against the strobe, checked at the DAC pins), ``test=swap``
   * - S2
     - After a short core reset, a command that the fabric side has already ended with ERROR can still be executed by the core side.
     - serious
     - The fabric side sees any core reset through a synchronizer that is asserted asynchronously. The core side executes a request only on a request edge seen after the request line was low.
     - ``test=short_reset``, ``test=core_reset``
   * - S3
     - The top's static drop analysis had no current for the tiles, so the drop it reports leaves out most of the macro's power.
     - serious
     - The top's drop analysis applies each tile's power from the sustained workload at the tile's supply pins. Sign-off does this for a hardened block by default, with the power of the block's own run (2.985 mW a tile).
     - sign-off's ir check of the top (its power check states that each tile counts with its own run's power, and the vias onto each tile's supply pins carry 9.4 to 13.6 mA, commit 294e144; in ``make signoff`` of commit da78e98 the power check states it again, with 2.972 mW a tile); ``make ir-total`` fails if that statement is missing
   * - S4
     - A capture memory read meets a capture triggered by the strobe on the same single-port SRAM.
     - serious
     - A capture memory access ends with ERROR from arming until the capture is done. A capture that waits for its strobe can be disarmed, and the strobe wins when both come in the same cycle.
     - ``test=capture``, ``test=errors``, ``test=collide`` (disarm against the strobe)
   * - S5
     - Firmware cannot tell a cancelled swap from one that has already taken place.
     - minor
     - The active bank of each tile can be read in STATUS. A cancel with no swap waiting ends with ERROR, and the strobe wins when both come in the same cycle.
     - ``test=swap``, ``test=collide``

Review of the sync alignment change (release 1.1)
-------------------------------------------------

The change of release 1.1 (Flagstone-TXDFE interface, sections Sync bus and Changing the delay) was reviewed the same way before its specification was written.
With the west ``delay`` at 1 and the east at 0, a value on the west ``sync_in`` before edge t is used inside both instances from edge t + 1.
The ``test=`` runs below are those of the release 1.1 bench, which ``make sync-align-src`` applies to a copy of the sources; the release 1.1 targets run at commit 076925f, and the Makefile and CI leave them out after it, because their ECO starts from the release 1.0.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Each tile's ``tx_enable`` pin is driven by the sync bus directly, with no top register between. An ECO that copies the fan-in cones of changed registers only moves swap and capture to the second stage and leaves the eight tile pins on the sync register, so with the west ``delay`` at 1 a transmit enable reaches the west DAC pins at t + 3 and the east at t + 4.
     - serious
     - The ECO patch treats every input pin of a tile as an endpoint, like a register input. The patch tool finds the eight ``tx_enable`` pins changed by proof and moves them to the multiplexed bus.
     - ``test=sync`` (transmit enable at t + 4 with ``delay`` 1); ``make sync-align-pair-sim``, which runs at commit 076925f (one enable edge on the same core edge in both instances, and one edge apart with both at 0); the patch of the trial ECO (``runs/eco_sync_align.rst``)
   * - E2
     - Firmware sets the west SYNC to 1 and then pulses the west ``core_rst_n`` alone. ``delay`` returns to 0, and from the fourth edge after the release the west instance uses its sync register again while the east keeps 0, so codes and swaps are a cycle apart with no status showing it. No reset value helps, since a macro cannot tell which instance it is.
     - serious
     - The specification (Resets) and the integration notes (Abutment, Resets) state that the west SYNC is written with 1 again after each core reset of that instance, before any transmit enable rises.
     - ``test=core_reset`` (a core reset alone in mid-traffic with ``delay`` 1, t + 3 after it, the rewrite, then t + 4 again)
   * - E3
     - A strobe-triggered swap waits in both instances, and firmware writes the west SYNC to 0 so that the only strobe falls in the one bus value that the change skips. The west instance never sees it and its swap stays pending, with gain writes ending in ERROR, while the east exchanges banks three edges later. A repeated strobe (0 to 1) changes nothing, since the first copy ends the wait.
     - minor
     - A SYNC write ends with ERROR while a strobe-triggered swap or capture waits for its strobe, unless the strobe is seen in the write's own cycle. The repeated strobe is not suppressed.
     - ``test=sync`` (refused writes while a swap waits and while a capture is armed, in both directions, ``delay`` kept; accepted writes with the strobe in their own cycle; both switching directions edge for edge); ``test=errors,short_reset``
   * - E4
     - The core chains hold 2,095 or 2,096 flip-flops, and the project's scan check allows a spread of one. Putting the 25 new flip-flops in one chain gives 2,121, fails the check and adds 25 shift cycles to every pattern, and a chain that takes both the north SYNC flip-flop and the south second stage crosses the tile row.
     - minor
     - The ECO stage puts each new flip-flop into the chain with the fewest top flip-flops, ahead of that chain's flip-flop nearest to it, and fails if the chains differ by more than one.
     - the trial ECO on the release 1.0 layout: the top flip-flops of the 16 core chains went from 162 or 163 to 163 or 164 (``runs/eco_sync_align.rst``); the scan shift simulation of the ECO database is not yet run
   * - E5
     - ASAP7 has no flip-flop with a synchronous clear, so a cleared second stage needs 24 gates, and each short path into it needs hold buffers: about 103 cells against the 60 to 90 first estimated.
     - minor
     - The second stage has no reset: ``delay`` is 0 from reset until firmware writes SYNC, and the stage has refilled long before. The estimate becomes 80 to 110 cells.
     - ``make reset-sim`` on the patched RTL (no control output unknown after reset); the trial ECO added 168 logic cells, 25 flip-flops and 14 hold buffers, over the estimate, because the patch rebuilds read-back and capture logic that synthesis merged with the multiplexer (``runs/eco_sync_align.rst``)

Defect of release 1.0 in the core reset state (release 1.0.2)
-------------------------------------------------------------

In release 1.0 the AHB slave took the core reset state from the second stage of its synchronizer, which the core reset clears asynchronously, so the state fell at any instant against ``ahb_hclk``.
Thirty-seven register bits of the slave sampled it (its state, request, ``ahb_hreadyout``, ``ahb_hresp`` and read data), each through its own path.
A core reset asserted inside their setup window could leave them on different sides of the fall, which an RTL simulation, sampling all of them at one instant, cannot show.
The cases below were worked by hand from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read waits for its acknowledge and the core reset falls just before the edge at which the slave would end it: the state takes IDLE while ``ahb_hreadyout`` stays low, and IDLE never raises it, so the bus hangs until a fabric reset.
     - serious
     - The fabric side takes the core reset state from one register without a clear behind the synchronizer, and every register of the slave acts on that one sample.
       The fabric side then sees a core reset from the second ``ahb_hclk`` edge after the assertion to the third after the release (interface, ERROR responses).
     - ``make reset-fanout`` (fails on the release 1.0 block: 37 bits); ``make reset-edges`` (the interface's edges; fails on the release 1.0 block); both in CI; on the layout, sign-off's crossing check of the routed top of release 1.0.2 (``make signoff`` of commit da78e98 and ``signoff run --release``), with ``u_reset.core_ready`` in its netlist, and the scan shift and four-state reset simulation of that netlist
   * - R2
     - The request rises while the state and ``ahb_hresp`` take ERROR: the access ends with ERROR, but the request stays high, and the core end, which leaves its reset expecting a low request, answers no later access.
     - serious
     - As R1.
     - As R1.
   * - R3
     - The state takes ERROR at an address phase while ``ahb_hresp`` stays low, so the transfer ends OKAY with no request sent: a write is lost, and a read returns 0; the opposite split gives a one-cycle ERROR, which AHB-Lite does not allow.
     - serious
     - As R1.
     - As R1.
   * - R4
     - Two other synchronizer outputs cleared asynchronously feed several registers: the core reset's copy feeds the nine distributed reset registers and the TREADY register, and the fabric reset's copy feeds the control unit's state register and acknowledge.
     - minor
     - Kept, with the reason at the registers in the reset block: every one of them is cleared from the second edge after a split sample, and a split changes only the edge at which an output takes its reset value (interface, Resets) or lets the core end execute the request that it has already seen.
     - ``make reset-fanout`` lists both fan-outs by their exact destinations and fails on any other
