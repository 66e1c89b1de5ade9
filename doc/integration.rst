Flagstone-TXDFE integration notes
=================================

Flagstone-TXDFE is an ASAP7 macro of 532.278 um by 177.66 um that turns eight chains of baseband samples into sixteen 5-bit DAC codes per cycle of a 900 MHz core clock.
The chip places it twice, once for each 8x8 radio, abutted east to west.
Ports, registers and behaviour are specified in Flagstone-TXDFE interface, and sizes, floorplan and clocking in Flagstone-TXDFE plan.
The outline above is the estimate made before the first synthesis, and the LEF gives the final one.

Placement and abutment
----------------------

The two macros are placed side by side in the same orientation, and the east edge of the first touches the west edge of the second.
The 24-bit sync bus (frame strobe, timestamp and transmit enables) enters the first macro on its west edge, is registered once and leaves on its east edge.
Each ``sync_out`` pin is on the layer and track of its ``sync_in`` partner, so the second macro's ``sync_in`` connects by abutment and needs no routing.
The chip drives only the first macro's ``sync_in``, and the second macro's ``sync_out`` is left open or used as the chip needs.

The second macro sees the bus one core cycle later than the first.
Its frame strobe, timestamps and transmit enables therefore lag by one cycle, and so do the swaps and captures that they trigger and the DAC codes that they enable.
A capture in the second macro whose CAPTURE_TIME equals one in the first took its first sample one core cycle later, and firmware that aligns the two radios by timestamp must add that cycle for the second macro.

Both macros must get ``core_clk`` from the same source.
Setup across the abutment allows the second macro's clock pin to see the edge up to about 140 ps before the first's (1,111 - 33 - 2 x 468 ps, with each macro keeping 468 ps of the sync path inside it).
A later edge at the second macro reduces the hold margin, which the chip's timing checks with the macros' Liberty models.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Pins
     - Clock
     - Edge
   * - ``s_axis_tdata[255:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - ``core_clk``
     - north, chain k above tile k
   * - ``ahb_hclk``, ``ahb_hresetn`` and the other ``ahb_*`` pins
     - ``ahb_hclk``
     - north, above the middle two tiles
   * - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - both
     - north
   * - ``dac_code[79:0]``
     - ``core_clk``
     - south, chain k under tile k, in the order of the DAC slices
   * - ``core_clk``, ``core_rst_n``
     -
     - south, at the west corner
   * - ``sync_in[23:0]``
     - ``core_clk``
     - west
   * - ``sync_out[23:0]``
     - ``core_clk``
     - east, on the layer and track of ``sync_in``

Clocks
------

=============  ==============================  ==========  ==========
Pin            Source                          Functional  Scan shift
=============  ==============================  ==========  ==========
``core_clk``   divider of the RF synthesizer   900 MHz     100 MHz
``ahb_hclk``   fabric clock                    300 MHz     100 MHz
=============  ==============================  ==========  ==========

The two clocks are asynchronous, and every crossing between them is inside the macro.
The ``core_clk`` pin is at the south-west corner, beside the DAC clock buffers, so the DAC slices and the macro's DAC output registers are clocked from nearby points.
The clock insertion, skew and port budgets are given in Flagstone-TXDFE plan, section Budgets.

Resets
------

Each clock domain has its own reset, and either can be asserted alone.
``core_rst_n`` can be asserted at any time, and its release is synchronized inside the macro.
``ahb_hresetn`` must be released in step with ``ahb_hclk``, as AHB-Lite requires, because the macro uses it directly as a synchronous reset and accepts a transfer in the first cycle after the release.
What each reset does at the ports is specified in Flagstone-TXDFE interface, section Resets.
In ``test_mode`` both reset synchronizers are bypassed and the reset pins act directly.

Control interface
-----------------

The macro is an AHB-Lite slave with a 16-bit byte address and 32-bit data, and it accepts word transfers only.
Each macro needs its own ``ahb_hsel`` and a 64 KB window.
``ahb_hburst`` and ``ahb_hprot`` are ignored.
Every access crosses into the core clock domain, so each one completes with several wait states.

==========================  ======================================================
Byte address                Contents
==========================  ======================================================
``0x0000`` to ``0x0018``    ID, CONFIG, STREAM, STATUS, SWAP, CAPTURE, CAPTURE_TIME
``0x1000`` to ``0x17FC``    gain tables, shadow bank, write only
``0x2000`` to ``0x27FC``    DAC-level tables, write only
``0x8000`` to ``0xBFFC``    capture memory, read only
==========================  ======================================================

The fields, reset values and ERROR cases are given in Flagstone-TXDFE interface, sections Register map and ERROR responses.

Scan
----

The macro is fully scanned with 17 chains.
Chains 0 to 15 are on ``core_clk`` and chain 16 is on ``ahb_hclk``, so no chain crosses a clock domain.

===========  =====  ====================================
Mode         Clock  ``scan_en`` and ``test_mode``
===========  =====  ====================================
functional   both   0
scan shift   both   1, both clocks at 100 MHz
===========  =====  ====================================

The clock gates are transparent while ``scan_en`` is high.
Chain lengths are fixed at scan insertion.

Power
-----

The macro's supply pins are straps on M9, and the chip's bumps land on them.
M8 and M9 carry only power, and no signal of the macro is above M7, so chip signals cannot cross the macro.
The macro's static IR drop is held within 3% per rail from the M9 bumps, split between its levels as given in Flagstone-TXDFE plan, section Budgets.
The power figure of the macro comes from the sustained workload run of the testbench and has not been measured yet.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 60

   * - View
     - Contents
   * - GDS
     - layout of the routed macro
   * - LEF
     - outline, pins, obstructions on M1 to M7 and the M9 supply pins
   * - Liberty, SS, TT and FF
     - timing model of the macro, required to agree within 10 ps with the routed macro's own port timing at each corner
   * - netlist and SPEF
     - the routed netlist, and its parasitics for each corner
   * - pin-order file
     - the pins on each edge in order, with layer and track
   * - SDC
     - constraints of the ``func`` and ``shift`` modes at the macro's ports
   * - reference model
     - the bit-exact model of Flagstone-TXDFE interface, in Python

The capture SRAMs have a typical-only Liberty view, derated by 10% in sign-off, so every figure that rests on them is an estimate.
No view has been built yet.
