Flagstone-TXDFE integration notes
=================================

Flagstone-TXDFE is the transmit digital front end of a Wi-Fi 7 access-point radio, hardened in ASAP7 as a macro of 532.278 um by 177.66 um that runs at 900 MHz.
Each of its eight chains takes one complex sample per core clock cycle from a 256-bit AXI4-Stream, passes it through a memory-polynomial predistorter and two noise shapers, and sends two 5-bit codes per cycle to its DAC slice.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables, exchanges gain banks and reads back a capture of one chain.
Eight tiles stand in one row between a top strip along the north edge, which holds the capture SRAMs, the stream feeders and the control unit, and a thin south strip with the clock trunk and the sync and DAC registers.
The signals of the macro use M1 to M7, and M8 and M9 carry only power.
The chip places the macro twice, abutted east to west.
Ports, registers and cycle behaviour are specified in Flagstone-TXDFE interface, and the floorplan, clocking and budgets in Flagstone-TXDFE plan.

Pins
----

The macro has 524 signal pins, all on its boundary.
North and south pins are on M5, 0.024 um wide and 0.192 um long, centred on the M5 tracks at x = 0.012 + 0.048n um.
West and east pins are on M6, 0.032 um wide and 0.192 um long.

.. list-table::
   :header-rows: 1
   :widths: 8 34 7 7 18 26

   * - Edge
     - Pins
     - Count
     - Layer
     - Clock
     - Position
   * - north
     - ``s_axis_tdata[255:0]``
     - 256
     - M5
     - ``core_clk``
     - bits 32k to 32k+31 above tile k, 0.48 um apart
   * - north
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - 3
     - M5
     - ``core_clk``
     - middle group
   * - north
     - ``scan_en``, ``test_mode``
     - 2
     - M5
     - static in each mode
     - middle group
   * - north
     - ``scan_in[16:0]``, ``scan_out[16:0]``
     - 34
     - M5
     - bits 15 to 0 ``core_clk``, bit 16 ``ahb_hclk``
     - middle group
   * - north
     - ``ahb_hclk``
     - 1
     - M5
     - clock
     - middle group
   * - north
     - ``ahb_hresetn`` and the other ``ahb_*`` pins
     - 98
     - M5
     - ``ahb_hclk``
     - middle group
   * - south
     - ``core_clk``
     - 1
     - M5
     - clock
     - x = 1.5 um
   * - south
     - ``core_rst_n``
     - 1
     - M5
     - asynchronous
     - x = 1.98 um
   * - south
     - ``dac_code[79:0]``
     - 80
     - M5
     - ``core_clk``
     - bits 10k to 10k+9 under tile k
   * - west
     - ``sync_in[23:0]``
     - 24
     - M6
     - ``core_clk``
     - bit i at y = 1.104 + 0.192i um
   * - east
     - ``sync_out[23:0]``
     - 24
     - M6
     - ``core_clk``
     - bit i at the y of ``sync_in[i]``

The north edge carries 394 pins, the south edge 82, and the west and east edges 24 each.

The 32 stream bits of chain k begin 2.0 um from the pin edge of that chain's SRAM and extend away from it, in ascending bit order from west to east.
The SRAMs of chains 0 to 3 face east and those of chains 4 to 7 face west, which puts the stream bits of the west four chains east of their SRAMs and those of the east four west of theirs.
The other 138 north pins form the middle group above the middle two tiles.
They are spread at equal spacing between the stream bits of chains 3 and 4, each on its nearest M5 track, in this order from west to east: ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp``, with the bits of each bus in ascending order.

Each ``dac_code`` pin stands directly under the tile pin of the same bit, and the codes leave in the order of the DAC slices below.
Chain 0 is at the west end, and in each chain the I code (bits 10k to 10k+4) lies west of the Q code (bits 10k+5 to 10k+9).
Pin ``dac_code[10k+b]`` is at x = 3.024 + 66.528k um plus the offset of bit b below, which follows from the pin rule of the tile.

=============  ===========  ==========
Bit b          Code         Offset (um)
=============  ===========  ==========
0              I, bit 0     7.740
1              I, bit 1     12.252
2              I, bit 2     16.764
3              I, bit 3     21.276
4              I, bit 4     25.788
5              Q, bit 0     34.764
6              Q, bit 1     39.276
7              Q, bit 2     43.788
8              Q, bit 3     48.300
9              Q, bit 4     52.764
=============  ===========  ==========

``core_clk`` and ``core_rst_n`` are the westmost pins of the south edge, at the south-west corner beside the DAC clock buffers.

The sync bus runs on M6 inside the south strip.
The M6 tracks lie at y = 0.016 + 0.064n um, and the floorplan takes the first track above 1.1 um (n = 17) for bit 0 and every third track after it for the higher bits.
Bit i of ``sync_in`` and bit i of ``sync_out`` are placed on the same track, at y = 1.104 um for bit 0 up to y = 5.520 um for bit 23, so that abutment joins ``sync_out[i]`` of one macro to ``sync_in[i]`` of the next.

The pin-order file of the hand-off gives the edge, order, layer, track and centre of every pin and is the reference for the chip's pin connections.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 14 14 10

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Setup uncertainty, functional
     - Setup uncertainty, shift
     - Hold uncertainty
   * - ``clk_core``
     - ``core_clk``
     - 1,111 ps (900 MHz)
     - 10,000 ps (100 MHz)
     - 33.3 ps
     - 300 ps
     - 8 ps
   * - ``clk_fabric``
     - ``ahb_hclk``
     - 3,333 ps (300 MHz)
     - 10,000 ps (100 MHz)
     - 100 ps
     - 300 ps
     - 8 ps

The two clocks are asynchronous to each other, and the chip must treat them as asynchronous at the macro.
Every crossing between them is inside the macro and passes one request and acknowledge handshake with two-stage synchronizers.
The SDCs bound each crossing path to one core period (1,111 ps) without clock latency and check no hold on it.
Both modes apply 5% on-chip variation to cells and nets, and 10% to the capture SRAMs (see Hand-off views).

``core_clk`` comes from the divider of the RF synthesizer.
Inside the macro a trunk runs east in the south strip and feeds the balanced trees of the tiles and the top strip, as described in Flagstone-TXDFE plan, section Clock distribution.
``ahb_hclk`` enters in the middle group of the north edge, and its tree stays inside the control unit.
The mean arrival of each clock at the registers of the macro, counted from its pin, is measured on the routed macro at each corner and written at the head of each hand-off SDC (see Port budgets).

Resets
------

Each clock domain has its own reset, and either can be asserted alone without leaving a half-finished transfer.
No port accepts a transfer while the logic behind it is in reset.
The full behaviour is specified in Flagstone-TXDFE interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Assertion and release
     - Effect of this reset alone
   * - ``core_rst_n``
     - asserted asynchronously at any time, released through a two-stage synchronizer on ``core_clk``
     - ``s_axis_tready`` is low from the first edge after the assertion, and ``dac_code`` (idle code 16 in every rail) and ``sync_out`` (zero) take their reset values from the second; where the assertion falls inside the setup window of the first edge, each of them may take it one edge later, and all hold their reset values from the third.
       Until the fourth edge after the release the FIFOs are empty, and the control registers, swap and capture states, active banks (bank 0) and capture timestamp hold their reset values.
       Tables and capture memory keep their contents.
       An AHB access during the reset, or pending when it starts, ends with ERROR, and a pending table write may or may not have been written; the fabric side sees the reset through its synchronizer and one register behind it, from the second ``ahb_hclk`` edge after the assertion to the third after the release.
       The first stream beat is accepted at the first edge at which ``s_axis_tready`` is high.
   * - ``ahb_hresetn``
     - synchronous to ``ahb_hclk``, must be released in step with it as AHB-Lite requires
     - From the first ``ahb_hclk`` edge that samples ``ahb_hresetn`` low, and while it stays low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and both ends of the handshake are cleared, the core end through its own synchronizer.
       An access pending at the assertion may or may not have been executed, and if it is, no later than the second ``core_clk`` edge after ``ahb_hresetn`` falls.
       The first transfer after the release is accepted in its address phase and completes with wait states.

The macro takes ``ahb_hresetn`` directly as the fabric domain's synchronous reset, because a synchronizer would make the slave miss the first transfer after the release.
A core reset also clears the SYNC register, and a fabric reset leaves it unchanged.
In a pair firmware must therefore write ``delay`` 1 into the west instance's SYNC again after each core reset of that instance, before any transmit enable rises (see Abutment).
In ``test_mode`` both reset synchronizers are bypassed and the reset pins act directly.

Port budgets
------------

The port budgets are input and output delays on the clock of each port, taken from the macro's SDCs.
The macro's SDC counts each delay from the mean arrival of the clock at the macro's registers, not from the clock pin.
The time left inside the macro is the period less the setup uncertainty and the external delay (468 ps on each side of the sync bus, for example).
Every port budget has a minimum of 0 ps, and the macro checks hold against a signal that changes at the mean clock arrival.
The mean arrivals that sign-off measured on the top built by the flow of commit 6179b9b, over the top's own registers, are the references of the hand-off SDCs, which add them to each input delay and take them off each output delay, so that each delay counts from the clock pin (the external register that captures an output is clocked at the mean arrival):

.. list-table:: Mean clock arrival at the macro's registers, both modes (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 454.2
     - 357.0
     - 301.4
   * - ``clk_fabric``
     - 79.8
     - 58.0
     - 45.8

Sign-off of the macro takes the reference as the register nearest the mean and times that register's own clock path with the 5% on-chip variation, so in its hold analysis at FF the reference of ``clk_core`` came at the register's early arrival, 279.3 ps, 22 ps before the mean, on the top routed by the flow of commit cefb950.
The hand-off SDCs take the mean as a fixed number; an external launch register clocked earlier than the mean at the macro's pins leaves the stream inputs less hold margin than these files show.
The macro's ECO stage repairs the outputs' hold with their delays counted from the mean, as the hand-off SDCs count them, so an external register that captures an output at the mean arrival has at least the hold that the hand-off SDCs show: on the top built by the flow of commit 6179b9b the flat timing against them reads +15.0 ps of output hold at FF (``dac_code[10]``) beyond the 8 ps uncertainty.

The functional mode gives these delays, in ps.

.. list-table:: Stream (``clk_core``)
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Input delay
     - Output delay
   * - ``s_axis_tdata[255:0]``, ``s_axis_tvalid``, ``s_axis_tlast``
     - 445
     -
   * - ``s_axis_tready``
     -
     - 445

.. list-table:: Sync bus (``clk_core``)
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Input delay
     - Output delay
   * - ``sync_in[23:0]``
     - 610
     -
   * - ``sync_out[23:0]``
     -
     - 610

.. list-table:: DAC codes (``clk_core``)
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Input delay
     - Output delay
   * - ``dac_code[79:0]``
     -
     - 500

.. list-table:: AHB-Lite (``clk_fabric``)
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Input delay
     - Output delay
   * - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
     - 1,500
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     -
     - 1,500

.. list-table:: Scan chain ends in functional mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 445
     - 445
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_fabric``
     - 1,500
     - 1,500

``ahb_hresetn`` is timed as an ordinary AHB input, because it is the fabric domain's synchronous reset and is released in step with ``ahb_hclk``.
It also clears the core domain's copy of the fabric reset directly, and through that copy reaches the control unit's state register and acknowledge; those paths are bounded to 2,611 ps (its 1,500 ps outside and one core period inside).
``core_rst_n`` reaches the asynchronous clears of the two reset synchronizers and, through their cleared second stages, the registers that sample them: on ``core_clk`` the distributed reset registers and the TREADY register, on ``ahb_hclk`` the one register that gives the AHB slave the core's reset state.
Its input delay is 0 ps on ``clk_core``, its paths are bounded to one core period without clock latency, and no hold is checked from it, because the pin has no phase.
``scan_en`` and ``test_mode`` carry no delay in functional mode, because the chip ties both low and the SDC holds them at 0.

In scan shift mode every functional and scan port has an input or output delay of 3,000 ps on its clock (30% of the 10 ns shift period) and a minimum of 0 ps, and ``scan_en`` and ``test_mode`` are held at 1.
Each reset pin also clears the other domain's copy of its reset directly, and that path is bounded to 4,111 ps plus the mean arrival of the clock of the pin's domain.

The mean clock arrival comes from a helper of the sign-off tool that the chip's timing tools do not have.
The hand-off therefore carries one SDC per mode and corner (``txdfe_MODE_CORNER.sdc``, for example ``txdfe_func_ss.sdc``), in which each delay counts from the clock pin.
Each file is written on the routed netlist and SPEF of its corner, one corner per session, by adding the mean arrival measured at that corner to each input delay and to the shift-mode reset bounds, and by taking it off each output delay.
Where ``clk_core`` reaches the registers A ps after the edge at ``core_clk``, the stream inputs in that file have a maximum input delay of 445 + A ps and a minimum of A ps, and ``s_axis_tready`` has a maximum output delay of 445 - A ps and a minimum of -A ps (the register that captures it outside is clocked A ps after the edge).
The hand-off SDCs of earlier builds added the arrival to the output delays as well, which made every output budget 2A ps too tight for setup and 2A ps too loose for hold; the flat timing of both levels, which reads these files, showed it.
The arrivals used are given in the header comment of each file.
The files keep the clocks, case analysis, driving cell (``BUFx4_ASAP7_75t_R``), output load (5 fF), derates and exceptions of the macro's SDCs, with their written reasons.

Control interface
-----------------

The macro is an AHB-Lite slave with a 16-bit byte address and 32-bit data, so each instance needs its own ``ahb_hsel`` and a 64 KB window.
Only word transfers are accepted, and ``ahb_hburst`` and ``ahb_hprot`` are ignored.
Every access is passed to the core domain through the handshake, and ``ahb_hreadyout`` stays low until the core side has executed it, which adds wait states to each transfer.
IDLE and BUSY transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1
   :widths: 24 18 10 48

   * - Byte address
     - Name
     - Type
     - Contents
   * - ``0x0000``
     - ID
     - RO
     - ``0x54584446``
   * - ``0x0004``
     - CONFIG
     - RO
     - number of memory taps ``TAPS`` and revision (0 in release 1.0, 1 from release 1.1)
   * - ``0x0008``
     - STREAM
     - RW
     - FIFO start level, 1 to 3
   * - ``0x000C``
     - STATUS
     - RW
     - underflow (write 1 to clear), swap and capture state, active gain banks
   * - ``0x0010``
     - SWAP
     - RW
     - bank swap command with tile mask and trigger, or cancel
   * - ``0x0014``
     - CAPTURE
     - RW
     - capture chain, trigger and arm, or disarm
   * - ``0x0018``
     - CAPTURE_TIME
     - RO
     - timestamp of the first captured sample
   * - ``0x001C``
     - SYNC
     - RW
     - ``delay``, which selects the sync stage used inside the macro (revision 1)
   * - ``0x1000`` to ``0x17FC``
     - GAIN
     - WO
     - gain tables of the eight tiles, shadow bank
   * - ``0x2000`` to ``0x27FC``
     - LEVEL
     - WO
     - DAC-level tables of the eight tiles
   * - ``0x8000`` to ``0xBFFC``
     - CAPTURE_MEM
     - RO
     - capture memory, half a capture word per read

An access that ends with ERROR takes the usual two cycles and has no effect.
ERROR is returned for a transfer size other than word, for any access while the core domain is in reset, for an unmapped address or an access of the wrong direction, for a gain write or a new swap command while a swap is pending, and for a capture write other than a disarm, or a capture memory read, while a capture is armed or running.
A cancel or disarm with nothing waiting for the frame strobe, including one in the cycle in which the strobe is seen, also ends with ERROR.
A SYNC write ends with ERROR while a strobe-triggered swap or capture waits for its strobe.
The fields, reset values and complete ERROR cases are given in Flagstone-TXDFE interface, sections Register map and ERROR responses.

Scan
----

The flip-flops of the macro are scanned in 17 chains, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Chains
     - Pins
     - Clock
     - Contents
   * - 0 to 15
     - ``scan_in[15:0]`` to ``scan_out[15:0]``
     - ``core_clk``
     - the two chains of each tile, each continued through nearby top registers
   * - 16
     - ``scan_in[16]`` to ``scan_out[16]``
     - ``ahb_hclk``
     - the fabric domain

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
   * - functional
     - 0, 0
     - ``core_clk`` 900 MHz, ``ahb_hclk`` 300 MHz
   * - scan shift
     - 1, 1
     - both 100 MHz

``scan_en`` selects the scan input of each flip-flop and enables each clock gate through its test enable.
``test_mode`` bypasses both reset synchronizers, and the tester drives the reset pins directly.
The stages of the reset synchronizers and the first stages of the handshake synchronizers are not scanned, because ASAP7 has no scan flip-flop with an asynchronous clear.
Core chain 2k + c runs through chain c of tile k (1,933 flip-flops) and then through 162 or 163 flip-flops of the top level, so each of chains 0 to 15 holds 2,095 or 2,096 flip-flops and needs as many shift cycles.
Chain 16 holds the 80 flip-flops of the fabric domain.
The chains are stitched by placement, and the order of the flip-flops in each is given by the routed netlist.

Power
-----

The supply pins ``VDD`` and ``VSS`` are M9 straps running north to south over the whole macro, 1.6 um wide.
The straps of each net repeat every 10.8 um and the two nets alternate, with ``VSS`` at x = 5.08 um and ``VDD`` at 8.28 um plus multiples of 10.8 um.
M8 carries only power, and the grid below reaches the tiles and the SRAMs through M7, as described in Flagstone-TXDFE plan, section Power.

The chip must place its supply bumps on one grid over both instances, 50 um apart in both directions and 16 um wide, with ``VDD`` bumps centred at (25 + 50i, 25 + 50j) um and ``VSS`` bumps at (50 + 50i, 50 + 50j) um from the origin of the west instance.
Each bump connects to the M9 straps of its rail beneath it.
Over the pair this gives 21 ``VDD`` and 21 ``VSS`` columns in three rows each, and the ``VDD`` column at x = 525 um straddles the seam without reaching a strap of the east instance.
The east instance therefore meets the grid at another phase than the west instance.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 22 16

   * - Rail
     - Instance
     - Bump centre x from the instance's origin (um)
     - Bump centre y (um)
     - Bumps over the instance
   * - ``VDD``
     - west
     - 25 + 50i, i = 0 to 10
     - 25, 75, 125
     - 33
   * - ``VSS``
     - west
     - 50 + 50i, i = 0 to 9
     - 50, 100, 150
     - 30
   * - ``VDD``
     - east
     - 42.722 + 50i, i = 0 to 9
     - 25, 75, 125
     - 30
   * - ``VSS``
     - east
     - 17.722 + 50i, i = 0 to 10
     - 50, 100, 150
     - 33

The drop analysis feeds one strap under each bump at three points 6 um apart along it.
For the west instance the strap fed is the one of its rail nearest the bump on a 21.6 um pitch (x = 8.28 + 21.6n um for ``VDD``, 5.08 + 21.6n um for ``VSS``), which the bump covers at least at its edge, and for the east instance it is the strap of its rail nearest the bump.
A bump that covers two straps of its rail feeds both in the chip, so the analysis is the more pessimistic of the two.
A chip bump plan with fewer bumps or other positions must be analyzed again, because the drop figures below hold only for this plan.

The drop analysis takes each SRAM at 4 mW and each tile at the power of the tile's sustained workload run.
The limit is 3% per rail for both levels together, shared out as 2% for the top and 1% for the tile.
It counts from the bumps, and any drop in the package and bumps comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - macro power, sustained workload
     - 79.15 mW at TT in sign-off's power check of release 1.0.2 (``make signoff`` of commit da78e98), with each tile at its own run's 2.972 mW and each SRAM at 4 mW (an estimate)
   * - static drop, top level, west instance, VDD and VSS
     - 1.924% at ``clock_sram_6`` and 1.457% at SRAM 0 (top sign-off, da78e98, an estimate)
   * - static drop, top level, east instance, VDD and VSS
     - 1.990% at SRAM 7 and 1.066% at ``clock_sram_5`` (``make ir-east``, sign-off's ir check with the east instance's bumps, da78e98, an estimate)
   * - static drop, tile, VDD and VSS
     - 0.168% and 0.240% (tile sign-off, da78e98)
   * - static drop, both levels, VDD and VSS
     - 2.092% and 1.697% for the west instance (``make ir-total``, da78e98), 2.158% and 1.306% for the east instance with the tile's figures added (da78e98), estimates

The top strip, north of y = 130.68 um, lies beyond the last row of ``VDD`` bumps and draws its current from the south.
The power and drop figures rest on the typical-only view of the SRAMs and are estimates.

Abutment
--------

Both instances are placed in the same orientation (R0), with the west edge of the east instance on the east edge of the west instance.
The origin of the east instance is therefore 532.278 um east of that of the west instance.
The seam has no gap, channel or routing.
Each ``sync_out[i]`` pin of the west instance lies on the ``sync_in[i]`` pin of the east instance, on the same M6 track and with the same shape height, and abutment alone connects them.
The chip drives only the ``sync_in`` pins of the west instance, on the M6 tracks given in section Pins, and may leave the ``sync_out`` pins of the east instance open.
Every other pin of each instance is connected by the chip separately.

The LEF closes M1 to M8 over the whole macro and M9 over its supply straps, and the chip can route over either instance only in the M9 lanes between the strap pairs.
The design rules of the pair are checked by sign-off's drc on two copies of the hand-off GDS abutted as above (``make pair-drc``); on the views of release 1.0.2 (``make pair-drc`` at commit 1b48b11 on the layout of da78e98) it leaves drc open with 5,501 markers of rule M4.W.3 (an M4 vertical width that is an even multiple of the minimum) in the 386 windows it reads of the pair's 1,926 and no other rule, as at release 1.0.
All 5,501 lie on the capture SRAMs' M4 supply pins (96 nm tall), where the macro grid's vias land (``make pair-abstract``, which fails on a marker anywhere else).
The SRAMs have no layout in the kit and are empty cells in the hand-off GDS; sign-off of the macro takes them as black boxes drawn as their LEF pins and leaves markers among those pins to the abstract, but in the pair they sit inside the macro's GDS and are judged.
The chip's own drc, with the SRAMs' real layout merged, decides these shapes; the rest of the pair's drawn windows are free of markers beyond those that stock blocks also show.
The deck reads a fifth of the pair's 10 um windows, drawn by sign-off, so the seam is checked only where a drawn window falls on it.

The sync bus is registered once in each macro (``sync_out`` is ``sync_in`` delayed by one ``core_clk`` cycle), so the east instance's sync register takes each bus value one core cycle after the west instance's.
From revision 1 (release 1.1) each macro also has a second sync stage one cycle behind its sync register, and bit 0 of its SYNC register (``delay``) selects which of the two drives the transmit enables, frame strobe and timestamp inside the macro.
``sync_out`` is always the sync register.
The pair is aligned by the settings below, which firmware writes after every core reset of each instance, the west one before any transmit enable rises.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Instance
     - ``delay``
     - Bus used inside the macro
   * - west
     - 1
     - second stage, which takes the value of the west sync register one edge later
   * - east
     - 0
     - sync register, which takes the west instance's ``sync_out``

A bus value driven on the west ``sync_in`` pins before edge t is taken by the west sync register at t and used inside both instances from edge t + 1, in the west from the second stage and in the east from its sync register, which takes it at t + 1.
Counted from the west sync register's edge t, the transmit enables apply to the DAC codes of both instances from edge t + 4.
A strobe-triggered swap exchanges the banks of both at t + 4, and their first codes from the new bank leave at t + 11.
A strobe-triggered capture takes its first sample from the code that leaves at t + 6 in both instances, and both hold the same CAPTURE_TIME.

A core reset clears ``delay``, and no status shows it, so after a core reset of the west instance alone the pair is a cycle apart until firmware writes the west SYNC again.
A SYNC write ends with ERROR while a strobe-triggered swap or capture waits for its strobe in that instance, because the change from 1 to 0 skips one bus value and a skipped strobe would leave one instance waiting while the other goes ahead.
Firmware therefore writes SYNC while no strobe-triggered swap or capture waits.
A change from 0 to 1 while transmit enables are high repeats one bus value inside the west instance, as Flagstone-TXDFE interface, section Changing the delay, gives.

Without these settings, and in a pair of revision 0 macros, both instances use their sync registers and the east instance acts one core cycle after the west one.
A transmit enable taken by the west sync register at edge t then applies to the west codes from t + 3 and to the east codes from t + 4, a strobe-triggered swap uses the new bank from t + 10 in the west and t + 11 in the east, and a capture triggered by the same strobe has the same CAPTURE_TIME in both instances, with the east instance's first sample one core cycle later.
Firmware that aligns two such radios by timestamp must add one core cycle for the east instance.

The cycle-level timing is specified in Flagstone-TXDFE interface, sections Sync bus, Transmit enable timing, Tables and bank swap, Capture and Resets.

Both instances must take ``core_clk`` from the same source.
The sync path across the seam runs from a register of the west instance to a register of the east instance, and each macro keeps its part of the path within the 468 ps that its sync port budget leaves inside it.
A later edge at the east instance's ``core_clk`` adds to the setup slack of that path and takes the same amount from its hold slack.
The chip must keep the arrival of the edge at the east instance's ``core_clk`` pin, against that at the west instance's, inside the window below at each corner, including the skew and on-chip variation of the chip's clock distribution.
The window is found by timing the pair with the late and early Liberty models of the macro, the functional clock and uncertainties and 5% on-chip variation.

``make pair-timing`` gives the window at SS, TT and FF; on the models of release 1.0.2 (``make signoff`` of commit da78e98) it reads, with both clock pins on the same edge:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Setup slack at zero skew (ps)
     - Hold slack at zero skew (ps)
     - Window for the east ``core_clk`` (ps)
   * - SS
     - 546.7 (``sync_in[23]``)
     - 559.3 (``sync_in[2]``)
     - 546.7 before to 559.3 after
   * - TT
     - 681.6 (``sync_in[23]``)
     - 407.6 (``sync_in[2]``)
     - 681.6 before to 407.6 after
   * - FF
     - 764.5 (``sync_in[23]``)
     - 325.6 (``sync_in[2]``)
     - 764.5 before to 325.6 after

Over all three corners the east instance's ``core_clk`` may therefore see the edge from 546.7 ps before to 325.6 ps after the west instance's.
The same timing with the east pin 1,000 ps late reads negative hold slack, and ``make pair-timing`` fails unless it does.

Hand-off views
--------------

The views are written into ``build/handoff`` by ``make handoff`` from the routed macro that the README names.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``txdfe.gds``
     - layout of the routed macro with the tile layout merged in and the eight SRAMs as empty ``fakeram_256x64`` cells
   * - ``txdfe.lef``
     - abstract with the outline, the signal pins, M1 to M8 closed over the whole macro, M9 closed over the supply straps only, and the ``VDD`` and ``VSS`` straps on M9 as supply pins
   * - ``txdfe_ss.lib``, ``txdfe_tt.lib``, ``txdfe_ff.lib``
     - late timing models of the macro at SS, TT and FF
   * - ``txdfe_ss_early.lib``, ``txdfe_tt_early.lib``, ``txdfe_ff_early.lib``
     - early timing models, each the late model with the earliest clock-to-output of each output
   * - ``txdfe.v``
     - routed netlist of ``txdfe_tile`` and of ``txdfe``, which instantiates the tile eight times
   * - ``txdfe_ss.spef``, ``txdfe_tt.spef``, ``txdfe_ff.spef``
     - parasitics of the top level
   * - ``txdfe_tile_ss.spef``, ``txdfe_tile_tt.spef``, ``txdfe_tile_ff.spef``
     - parasitics of the tile, read once for each tile instance under its instance path
   * - ``txdfe_func_ss.sdc``, ``txdfe_func_tt.sdc``, ``txdfe_func_ff.sdc``, ``txdfe_shift_ss.sdc``, ``txdfe_shift_tt.sdc``, ``txdfe_shift_ff.sdc``
     - constraints of each mode at each corner, with the port delays counted from the clock pins (see Port budgets)
   * - ``txdfe_pins.tsv``
     - pin order with edge, order, pin, direction, layer, track and centre, north and south pins from west to east, west and east pins from south to north
   * - ``model/txdfe_model.py``, ``model/gen_vectors.py``
     - bit-exact reference model of Flagstone-TXDFE interface and its vector generator, in Python

The late model holds one clock-to-output per clock edge and output edge, the latest, and the early model holds the earliest with the same setup and hold checks.
The chip's timing must read the late model for maximum and the early model for minimum analysis (``read_liberty -max`` and ``read_liberty -min`` in OpenSTA).
The models were written without the driving cell and load of the macro's SDC, and the drivers and loads of the chip apply.
Each model must agree with the port timing of the routed macro within 10 ps at its corner.

On the layout of release 1.0.2 the models agree within 0.33 ps at SS, TT and FF, and the tile's views within 0.37 ps (``make liberty-check`` in ``make signoff`` of commit da78e98 from an empty build folder).

The platform has one set of extraction rules, so SS, TT and FF of each level share one extraction, and the three SPEF files of a level differ only in name.
The LEF carries no antenna values, and the antenna check of the chip sees no gate or diffusion area at the macro pins.
The GDS holds the eight SRAMs as empty cells, because the platform has no layout of ``fakeram_256x64``.
The capture SRAMs have a typical-only Liberty view, which timing derates by 10% instead of 5% at each corner, and each figure that rests on them (the timing models, power and drop) is an estimate.

Open items
----------

Release 1.0.2 is the layout that ``make signoff`` of commit da78e98 builds from an empty build folder; its views and the figures in this manual come from that layout unless a figure names another commit.
Sign-off gives SIGNOFF PASS at both levels with the record of that layout, and ``signoff run --release`` gives SIGNOFF PASS at both levels (tile 28, top 30 checks passed; setup +46.1 ps at SS, hold +6.9 ps at FF).
Releases 1.0 and 1.0.1 have the defect of the core reset state that release 1.0.2 mends, and should not be taken in.
Two items are open.
The plan's split of the clock insertion between the levels: the top's flip-flops reach 568.7 ps at SS against the plan's 300 ps, and the top's own skew is 63.8 ps at SS and 77.8 ps at FF against 50 ps, while the specification's 600 ps and 100 ps hold.
The pair's drc judges the capture SRAMs' abstract pins, which sign-off of the macro leaves to the abstract (5,501 M4.W.3 markers, all on those pins, on the views of release 1.0.2); the chip's own drc with the SRAMs' layout decides them.
The README lists each open item with its figure and cause.
