Flagstone-TXDFE plan
====================

Flagstone-TXDFE is the transmit digital front end of a Wi-Fi 7 access-point radio, hardened as one ASAP7 macro that runs at 900 MHz.
It takes eight chains of complex baseband samples, one sample per chain in every core clock cycle, and turns each into two 5-bit DAC codes, one for each rail (I and Q).
Each chain passes through a memory-polynomial predistorter and two fourth-order error-feedback noise shapers.
Firmware on a 300 MHz AHB-Lite fabric loads the gain and DAC-level tables, exchanges gain banks, and reads back a capture of one chain's predistorter input and output for its adaptation.

The chip contains two of these macros, abutted east to west.
Ports, registers and the cycle behaviour are specified in Flagstone-TXDFE interface, and this plan gives the structure, floorplan, clocking and budgets behind them.

Levels
------

The design has two levels.
The tile holds one chain, is hardened once and is placed eight times, so all tiles share one GDS, LEF and Liberty.
A tile therefore never knows its own chain number, and the top decodes addresses and drives each tile's write strobe.

.. list-table::
   :header-rows: 1
   :widths: 14 18 50

   * - Level
     - Placed
     - Contents
   * - ``txdfe_tile``
     - 8 times
     - predistorter, two modulators, gain tables (two banks), DAC-level tables, capture tap
   * - ``txdfe``
     - once (the macro)
     - stream input and alignment FIFOs, control unit and clock-domain crossing, capture controller and memory, sync register, DAC output registers, clock and reset distribution

The number of memory taps ``TAPS`` (1 to 3, planned 2, set to 3 from the first synthesis) is a parameter of the package ``txdfe_pkg`` with a default value, because a hardened block is instantiated without a parameter override.
Each tap adds two gain tables of 16 complex entries (768 flip-flops) and four multipliers to every tile, so ``TAPS`` sets the tile's size.

Flat synthesis would merge equal registers across tiles, so the tile is synthesized and hardened on its own.

Data path and latency
---------------------

A stream beat carries one sample for each chain.
It is registered at the pins and written into eight four-entry alignment FIFOs, which are always written and read together, so every chain has the same occupancy and latency.
The read side runs the start rule of Flagstone-TXDFE interface, section Stream input, and bounds the wait of any entry to two cycles.
A transport register above each tile carries the sample to the tile's north edge.

In the tile, each tap forms a 4-bit index from the squared magnitude of its sample and reads a complex gain from the active bank.
The four real products of each tap are reduced in carry-save form over two stages, and all taps are then summed, rounded and saturated.
Each rail's modulator realizes NTF(z) = (1 - z^-1)^4 in error-feedback form with the coefficients 4, -6, 4 and -1, which need only shifts and adds (6 = 8 - 2).
The terms in e(n-2), e(n-3) and e(n-4) are added to the input one cycle ahead, so the loop that closes in one cycle contains only the add of the shifted e(n-1), the code decision, a 32-to-1 read of the DAC-level table and the residue.
The code register is the tile's output register, and the top registers the codes once more at the DAC pins.

The capture word of each sample (input and output) is driven by the tile only while its capture enable is set and is zero otherwise.
The top combines the eight words in a balanced, registered OR tree, so every chain reaches the capture memory with the same delay.

Latency
^^^^^^^

The stages and their edges are listed in Flagstone-TXDFE interface, section Latency.
The count against the requirement is as follows.

=================================================  ======
Item                                               Cycles
=================================================  ======
pipeline, stream pins to DAC pins                  12
FIFO wait, at most                                 2
stream beat to DAC code, at most                   14
requirement, equal in all chains                   16
spare                                              2
=================================================  ======

A change that adds a stage must be paid for from the spare cycles, by a lower start level or by removing another stage, and must be made in every chain.
A register added on the 256-bit stream fan-out or on the capture OR tree in some chains only would break the equal latency, so the pipeline depth is equal by construction and not by placement.

Control
^^^^^^^

The control unit is an AHB-Lite slave on the fabric clock.
Every access crosses to the core domain through one request and acknowledge handshake, with the address, data and command held stable while the request is synchronized.
All control and status registers therefore live in the core domain, where the logic that uses or sets them runs, and the fabric side keeps only the handshake and a synchronized copy of the core domain's reset state.
Table writes and swap commands travel to the tiles on one registered broadcast bus (address, data, eight write strobes and the swap pulse), so they take effect in the order in which they were executed.

Clocks, resets and modes
------------------------

==============  ============  ==========  =====  ===============================================
Clock           Port          Functional  Shift  Drives
==============  ============  ==========  =====  ===============================================
``clk_core``    ``core_clk``  1.111 ns    10 ns  tiles, feeders, capture, sync and DAC registers
``clk_fabric``  ``ahb_hclk``  3.333 ns    10 ns  AHB slave and the fabric end of the handshake
==============  ============  ==========  =====  ===============================================

The two clocks are asynchronous to each other.
The modes are ``func`` and ``shift``, each with its own SDC at each level.
In ``shift`` both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are held at 1 by case analysis.
In ``func`` both are held at 0.

Clock distribution
^^^^^^^^^^^^^^^^^^

The core clock enters at the south-west corner.
One trunk runs east in the south strip to the middle of the die and branches there into a binary tree whose eight leaves are the tiles' clock pins, each at the same wire length from the branch point.
A riser in the middle channel carries the clock to the top strip, where a second tree, the mirror of the first, feeds the stream feeders, the capture path and the SRAMs.
The riser also drives a branch of its own for the two middle clock-gate taps, whose trees hold the feeders' gated registers: below a gate tap a path passes two buffer levels, the clock gate and up to three levels more, so these taps start one stage ahead of the others.
The SRAMs' clock pins hang on this register tree, not on a separate macro tree.
The DAC and sync registers in the south strip take their clock from the south tree.
Both trees are built from placed buffers and are balanced to the tiles' internal insertion, so tile flip-flops and top flip-flops see the same arrival.
Without this structure the stock tree builder balances tiles, SRAMs and top registers as separate trees, and only flat timing shows the skew between them.

Flip-flops and clock buffers are LVT at both levels, because an RVT tree alone would use the whole 600 ps insertion budget (see Clock budget).

The trunk and the south tree down to its last level, the riser and the north tree down to its taps carry a non-default rule of double spacing at the default width; the four last nets of the south tree, which end on the tiles' clock pins, keep the default rule, because global routing found no route for them that kept the wider rule. A rule of double width as well left 111 rectangle-only violations, most of them on M5, after 25 passes of detailed routing on the fourth routed top, and the rule of double spacing alone routed with none.
The top's clock nets are routed on M5 to M7 only, so every east to west run of the clock is on M6 and the riser is on M7.
On M4 at the default width, the first routed top lost 54 ps of wire delay in each 130 um stage of the trunk at SS and reached the tiles' clock pins at 382 ps.
The clock gates of each stream feeder are placed at their own chain, because the entry enables that all eight chains share would otherwise pull them towards the control logic in the middle of the strip.

The fabric clock enters on the north edge beside the AHB pins, and its tree stays inside the control unit above the middle two tiles.

Resets
^^^^^^

Each clock domain has its own reset, and what a reset of one domain alone does is specified in Flagstone-TXDFE interface, section Resets.
``core_rst_n`` enters beside ``core_clk``, is asserted asynchronously and is released through a two-stage synchronizer.
It reaches every tile as a registered synchronous reset (the tile's ``rst_n``) with the same number of registers to every tile, because the ASAP7 library has no scan flip-flop with an asynchronous reset.
``ahb_hresetn`` is used directly as the fabric domain's synchronous reset, because the AHB system already releases it in step with HCLK and a synchronizer would make the slave miss the first transfer after reset.
Only its copy into the core domain is synchronized.
The fabric side sees the core reset through a synchronizer that is asserted asynchronously, so even a short core reset reaches it.
After a core reset the core side executes a request only on a request edge seen after the request line was low, so no request from before the reset is executed.
In ``test_mode`` both reset synchronizers are bypassed.

Scan and clock gating
^^^^^^^^^^^^^^^^^^^^^

Every flip-flop is scanned except the stages of the reset synchronizers and the first stages of the handshake synchronizers, which have an asynchronous clear or must not end a chain.
Each tile has two chains, and each is extended in the top by a segment of nearby top registers after the tile's scan output, which gives 16 core chains (``scan_in[15:0]`` to ``scan_out[15:0]``).
The tiles' scan inputs stay on the ``scan_in`` pins, as in the RTL, so only the ``scan_out`` pins change their drivers when the chains are stitched.
The fabric domain has a chain of its own (``scan_in[16]`` to ``scan_out[16]``), so no chain crosses a clock domain.

Clock gates are the ASAP7 ``ICGx*`` cells behind the wrapper module ``txdfe_clock_gate``, with the test enable driven by ``scan_en``.
They gate every table entry, the FIFO entries and the capture path.
With ``TAPS`` = 3 a tile has 96 gain entries and 64 DAC-level entries, so 160 clock gates.

Memories
^^^^^^^^

The capture memory is eight ``fakeram_256x64`` macros of the ASAP7 platform (16.72 um by 42 um each) behind one wrapper module.
Their pins are all on the left edge on M4, and each input needs room for about five hold buffers.
Their Liberty view is typical-only, so sign-off derates them by 10%, and every figure that rests on them is an estimate.
The tables are flip-flops, because firmware writes them one word at a time and the predistorter reads every entry in every cycle.

Floorplan
---------

The macro is a rectangle about three times as wide as it is tall.
From north to south it contains a top strip, a row of eight tiles and a thin south strip.
Tile k holds chain k, counted from the west.

The top strip repeats the tile pitch.
Above each tile it holds one SRAM, that chain's stream pins, input registers and FIFO, and one node of the capture OR tree.
The SRAMs stand unrotated and are mirrored so that their pin edge faces the logic beside them.
The control unit, the capture controller and the AHB pins are placed above the middle two tiles.

The south strip holds the clock trunk, the 24 sync registers at mid-width with the repeaters of the sync bus, and the 80 DAC output registers, each under its own pin.

The channels between tiles are at most 12 um wide and hold no standard cells, because rows shorter than 14 um beside a macro get no tap cells.
They carry the north to south nets of the top (the clock riser, the frame strobe, the timestamp and the reset).
The tile's stream, configuration and capture pins are on its north edge, and its clock, transmit enable and DAC pins on its south edge.
The macro's pins by edge are listed in Flagstone-TXDFE integration notes, section Pins.

Routing layers
^^^^^^^^^^^^^^

=====  ================================================================
Layer  Use
=====  ================================================================
M1-M6  tile signals, with the tile's power pins as M6 straps
M7     top signals and power straps, north to south only over the tiles
M8     power only
M9     power only, with the bumps that are the sources of the drop analysis
=====  ================================================================

The top routes signals on M1 to M7 and its clock on M5 to M7.
Over the tiles only M7 is free for the top and it runs north to south, so every east to west net of the top runs in one of the two strips.
A net from one strip to the other crosses a tile on M7, because M3 and M5 are closed to the global router in the channels.
Left on M3 in a channel (36.3 ohm/um against 12.5 on M7), such a net read 372.8 ps of slew at SS from a BUFx16f driver.
Each ``sync_out`` pin is on the layer and track of its ``sync_in`` partner, so a second macro connects by abutment.

Power
-----

The top's grid joins the tiles' M6 pins and the SRAMs' M4 pins through M7 straps, and M8 and M9 carry only power.

=====  ========  =========  ===================================================
Layer  Width     Pitch      Use
=====  ========  =========  ===================================================
M1-M2  0.018 um  row        cell rails
M5     0.216 um  2.7 um     SRAM grid, over each SRAM
M6     0.288 um  5.4 um     SRAM grid, over each SRAM
M7     0.544 um  10.8 um    whole die, to the tiles' M6 pins and the SRAM grid
M8     1.6 um    5.4 um     whole die
M9     1.6 um    10.8 um    whole die, fed by the bumps
=====  ========  =========  ===================================================

The pitch is that of one net, and VDD and VSS alternate.
Bumps on M9 are the sources of the static drop analysis, and each SRAM is taken at 4 mW.
The top strip with its eight SRAMs lies beyond the last row of VDD bumps, so its current comes from the south over M7, M8 and M9.
With M8 and M9 at 21.6 um and M7 at 10.8 um, those straps held 26.2 of the 26.9 mV that SRAM 2 dropped on VDD in the first routed top.
M7 stays at 10.8 um, because each M7 strap takes a via stack from every rail that it crosses, and at 5.4 um the stacks doubled and slowed the top's detailed routing 2.6 times.
The drops of the two levels add, so the 3% per rail is split between them (see IR drop).
Sign-off's drop analysis of the top applies each tile's power from the tile's own sign-off run (the sustained workload) at the tile's supply pins, and ``make ir-total`` fails unless the top's power check states that it did.

Budgets
-------

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, a setup uncertainty of 3% of each period and a hold uncertainty of 8 ps, and hold is checked at FF as well.

Stage budget
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 58 14 14

   * - Item
     - ps
     - Left
   * - core clock period
     -
     - 1,111
   * - setup uncertainty, 3%
     - -33
     - 1,078
   * - derate on the clock branches that launch and capture do not share (5% each way on about 330 ps)
     - -33
     - 1,045
   * - data path derate (divide by 1.05)
     - -50
     - 995
   * - scan flip-flop clock-to-output and setup
     - -108
     - 887
   * - tiles-to-top skew and the longer clock branch not common to both ends, on a path between the levels
     - -87
     - 800

A stage therefore has about 0.88 ns for logic and wire, and a path between the levels about 0.8 ns.
The modulator loop is the longest single-cycle path: an add, the code saturation, a 32-to-1 read of 8 bits, a subtract and the residue saturation.
Chained from x1 cells at SS it takes about 1,027 ps in RVT (223 + 174 + 230 + 227 + 172), 0.75 ns in LVT and 0.6 ns in SLVT, so the loop is built from LVT and SLVT cells and its structure is fixed in the RTL, not left to the back end.

Clock budget
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Budget
     - Figure
     - Split
   * - core clock insertion, pin to any flip-flop
     - 600 ps
     - trunk and top trees 300 ps, tile tree 250 ps, spare 50 ps
   * - core clock skew, every flip-flop of both levels
     - 100 ps
     - tiles to top 50 ps, inside each level 50 ps

The trunk runs about 440 um from the south-west pin to the farthest tile's clock pin.
In RVT that wire takes 270 to 290 ps, and a tile tree for about 3,100 flip-flops behind 128 clock gates about 300 ps, so with the 5% derate the insertion reaches 600 to 620 ps.
LVT buffers bring both parts inside the split above.

Port budgets
^^^^^^^^^^^^

The budgets at the macro pins are the specification's, measured from the mean clock arrival at the port registers.
What is left inside the macro is the period less the uncertainty and the external delay.

=========================  ========  ======  ===========  ======
Ports                      External  Period  Uncertainty  Inside
=========================  ========  ======  ===========  ======
stream in                  445       1,111   33           633
sync in, sync out          610       1,111   33           468
DAC codes out              500       1,111   33           578
AHB-Lite in and out        1,500     3,333   100          1,733
=========================  ========  ======  ===========  ======

Figures are in ps.
The tile's own port budgets are derived from this floorplan in the tile's constraints and are not locked limits.

IR drop
^^^^^^^

==========  ========================
Grid        Static drop per rail
==========  ========================
top         2%
tile        1%
total       3%
==========  ========================

Area and cells
^^^^^^^^^^^^^^

=========================  ======================
Budget                     Figure
=========================  ======================
utilization in tiles       58%
SLVT share                 at most 35% of cells
tile cells                 26,000
top cells of its own       12,000
macro cells                about 220,000
=========================  ======================

Cells and TAPS
^^^^^^^^^^^^^^

The first synthesis (OpenROAD-flow-scripts, Yosys with ``-noabc``, the WC corner) gave 18,410 cells a tile at ``TAPS`` = 2.
Three taps come nearest the planned 26,000 cells, so ``TAPS`` is 3.
The placed tile adds tap cells and repair buffers, and the macro then holds about 223,000 cells.
The top's count includes its eight SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 10

   * - Source
     - Tile cells
     - Top cells
     - TAPS
   * - plan
     - 26,000
     - 12,000
     - 2
   * - first synthesis, commit c6f17ff
     - 18,410
     - not counted
     - 2
   * - synthesis, commit 5d676b7
     - 25,182
     - 8,164
     - 3
   * - tile placed and repaired, commit 661a95f
     - 26,855
     - not yet placed
     - 3

Derivations
-----------

Predistorter word lengths
^^^^^^^^^^^^^^^^^^^^^^^^^

Formats are written Q(I+1).F, the count of sign and integer bits and then the count of fraction bits, as in the slide "General interpretation of Q(I+1).F" of Finite Word Length Effects in Digital Filters: A Tutorial Review.
The bit-exact formulas are in Flagstone-TXDFE interface, section Predistorter.

=========================  =========  ======================================
Word                       Bits       Range or format
=========================  =========  ======================================
sample xi, xq              16         Q1.15
magnitude mi, mq           8          0 to 255, units of 128 sample LSBs
squared magnitude p        17         at most 2 x 255^2 = 130,050
index                      4          0 to 15
gain gi, gq                12         Q2.10
product                    28         -(2^26 - 2^11) to 2^26
accumulator, TAPS = 1      29         abs(acc) at most 2^27
accumulator, TAPS = 2      30         abs(acc) at most 2^28
accumulator, TAPS = 3      30         abs(acc) at most 3 x 2^27
output yi, yq              16         Q1.15, saturated
=========================  =========  ======================================

Index.
The index only has to choose one of 16 bins of the squared magnitude, so it is built from the top eight magnitude bits of each rail and not from the whole samples.
For a negative sample the one's complement ~x equals abs(x) - 1, so the magnitude costs a row of inverters and no incrementer.
Bits 14 to 7 give mi and mq in units of 128 sample LSBs, so the index needs two 8x8 squares instead of two 16x16 ones and fits in one stage.
Full scale (abs(x) = 1) gives 256^2 = 2^16, so p >> 12 cuts the power from zero to full scale into 16 bins of 1/16 each.
A sample in the corners of the I/Q square has more than full-scale power (p up to 2^17), and the clamp puts it into entry 15.
Both the one's complement and the truncation only lower the magnitude, so p lies below the exact value by at most 2(mi + mq) + 2 = 1,022, a quarter of a bin at full scale.
This moves the bin edges slightly and never moves a sample into a higher bin.
The reference model and the adaptation firmware use the same index, so the gains are fitted to these bins as they are.

Gain.
Q2.10 covers -2 to 2 - 2^-10.
A gain up to 2 (6 dB) leaves room for the expansion that undoes the amplifier's compression near full scale, and the step of 2^-10 lies about 60 dB below unit gain.

Accumulator.
A product of a 16-bit and a 12-bit two's complement word needs 16 + 12 = 28 bits, as in the slide "2's complement numbers in digital filters" of Finite Word Length Effects in Digital Filters: A Tutorial Review, because only the product of the two most negative values reaches +2^26.
Each rail sums 2 x TAPS products, and in ``acc_q`` all of them reach +2^26 together when every gain and sample is at its most negative value, so the sum is at most 2 x TAPS x 2^26.
The sums are exact, so the accumulator is 29 bits for ``TAPS`` = 1 and 30 bits for ``TAPS`` = 2 and 3.
The rule 28 + ceil(log2(2 x TAPS)) gives one bit more than needed at ``TAPS`` = 3, because 6 x 2^26 still lies below 2^29.

Rounding and saturation.
The shift by 10 drops the gain's fraction bits, so a unit gain (1024) passes a sample unchanged.
Adding 512, half an output LSB, before the arithmetic shift rounds half up.
The error then lies within half an LSB with zero mean, as shown in the slide "Rounding" of Finite Word Length Effects in Digital Filters: A Tutorial Review, where truncation would add a bias of half an LSB that the modulators pass to the DACs as an offset.
Ties are rounded upward, which costs one adder and no sign logic.
After the shift the sum has 19 or 20 bits and is saturated to 16, because a wrapped value would invert the sample.
Saturation arithmetic is one of the two remedies for overflow named in the slides "Scaling the Direct Canonic Form" of the same slides, and the other, scaling the gains down, would waste the output range.

Modulator word lengths
^^^^^^^^^^^^^^^^^^^^^^

The bit-exact formulas are in Flagstone-TXDFE interface, section Modulator.

=========================  =========  ======================================
Word                       Bits       Range or unit
=========================  =========  ======================================
input u                    16         DAC step = 4096 LSBs, 8 steps full scale
loop word v                19         abs(v) < 2^18
code c                     5          0 to 31, code 16 at zero
residue e                  14         -8192 to 8191, saturated
level error t              8          1/512 step = 8 input LSBs
=========================  =========  ======================================

Loop equation.
The DAC level sent for code c is y(n) = 4096(c(n) - 16) + 8t(c(n)), and while nothing saturates e(n) = v(n) - y(n).
Substituting v(n) gives y(n) = u(n) - (e(n) - 4e(n-1) + 6e(n-2) - 4e(n-3) + e(n-4)), so the output is the input plus the error filtered by NTF(z) = (1 - z^-1)^4.
This is the linear model Y = STF U + NTF E of Modelling and Design of Oversampled Delta-Sigma Noise Shapers for D/A Conversion, section 2.5, with the NTF of order L = 4 in the form (1 - z^-1)^L given in A Study on the Decimation Stage of a Delta-Sigma ADC with Noise-Shaping Loop between the Stages, section 1.2.
The resolution that a 5-bit modulator gains with its order is shown in the former thesis, section 2.6 (Figure 2.14).

Input scaling and headroom.
The DAC step is 4096 input LSBs, so a full-scale input (32,768) is eight steps, and the 32 levels run from -16 to +15 steps.
The shaped error is bounded by the sum of the absolute NTF coefficients times the largest error, which is the absolute-value scaling of the slides "Scaling in recursive filters" of Finite Word Length Effects in Digital Filters: A Tutorial Review.
The coefficients 1, 4, 6, 4 and 1 sum to 16, and a rounding quantizer with ideal levels keeps abs(e) within 0.5 step, so the shaped error needs 16 x 0.5 = 8 steps of headroom.
Input and headroom together fill the 16 steps on each side, which is why the input uses only half the range.
The bound closes by induction.
If the last four residues lie within 2048, the feedback terms (coefficients 4, 6, 4 and 1, sum 15) add at most 15 x 2048 = 30,720, so v(n) lies between -63,488 and 63,487.
That rounds to codes 1 to 31, no clamp occurs, and the new residue again lies within -2048 to 2047.
The bound is the form taken here by the rule that a higher-order loop's stable input range lies below its quantizer's full scale (A Study on the Decimation Stage of a Delta-Sigma ADC with Noise-Shaping Loop between the Stages, section 1.5).

DAC-level table.
The error is taken against the measured level and not the ideal one, so the DAC's static level errors are shaped by the NTF together with the rounding error instead of reaching the output unshaped.
The static errors of a DAC (offset, gain error, DNL and INL) are described in Modelling and Design of Oversampled Delta-Sigma Noise Shapers for D/A Conversion, chapter 2 and section 2.1.
The entry t is in units of 1/512 of a step, which is 8 input LSBs, so the term 8t is a shift by three.
Eight bits give -128 to 127, a range of 0.25 step either way, and a slice whose level errors are larger is outside what the table corrects.

Residue.
In normal operation abs(e) is at most 0.5 step from the rounding plus 0.25 step from the table, 0.75 step or 3,072 LSBs, which fits 13 bits (-4096 to 4095).
With the table in the loop the induction above no longer closes at full-scale input, since 32,768 + 15 x 3,072 = 78,848 is 19.25 steps.
A full-scale input with residues and level errors all in one direction can therefore clamp the code, and the residue then grows by the overload.
A quantizer inside a loop exists to keep the loop's word from growing without bound (Roundoff Noise in IIR Digital Filters, section 16.4), and here that needs saturation as well.
The residue takes one more bit, 14 bits or two steps, and saturates to it, so the loop state stays bounded through an overload and recovers when the input falls.

Loop word.
With abs(u) at most 32,768 and every residue within 8,192, abs(v) is at most 32,768 + 16 x 8,192 = 163,840 (the feedback coefficients alone sum to 15, so this is a safe bound).
That is below 2^18 = 262,144, so v is 19 bits.

Sync bus
^^^^^^^^

Each side of the sync bus has 1,111 - 610 - 33 = 468 ps inside the macro, before the flip-flop's own delay.
A register at the west pins driving the east pin at 468 um would take 394 to 418 ps with derate on M6 and about 500 ps on M4.
The 24 sync registers therefore sit at mid-width beside the middle channel, so each side carries the bus about 240 um (about 150 ps on M6 with repeaters), and the frame strobe and timestamp turn north there.

Tile outline and die
^^^^^^^^^^^^^^^^^^^^

The figures below are the estimate made before the first synthesis.
They are recomputed from the first scan netlist and corrected after the first placement.

=====================================================  ============
Item                                                   Estimate
=====================================================  ============
synthesized area, 26,000 cells at 0.105 um2            2,730 um2
scan swap, 3,100 flip-flops from 0.29 to 0.36 um2      +220 um2
tap cells                                              +50 um2
scan-inserted area                                     3,000 um2
with 12% for clock tree and repair                     3,360 um2
tile outline at 58% utilization                        5,800 um2
=====================================================  ============

Sizing from the synthesized area alone would give a 4,700 um2 outline, which the scan swap and taps fill to about 64% before the clock tree and repair.

Of the 3,100 flip-flops, the gain tables hold 2 banks x ``TAPS`` x 16 entries x 24 bits = 1,536 at ``TAPS`` = 2 and the DAC-level tables 2 x 32 x 8 = 512, and the pipeline holds the remaining 1,050 or so.

The aspect ratio is chosen so that the macro is 3:1.
With a tile of width w and height 5,800 / w, seven channels of 6 um, 3 um at each end, a top strip of 47 um (the SRAM's 42 um and a few rows) and a south strip of 6 um, the condition is 8w + 48 = 3(5,800 / w + 53).
It gives w = 54 um.

==================================  ==================
Item                                Estimate
==================================  ==================
tile                                54 um x 107 um
channels                            7 x 6 um
width, 8 x 54 + 7 x 6 + 2 x 3       480 um
height, 47 + 107 + 6                160 um
==================================  ==================

The channel width stays well below the 12 um limit, and the tile's height is rounded to whole rows of 0.27 um.

The synthesis at ``TAPS`` = 3 replaces the estimate.
It gave 25,182 cells, 3,370.6 um2 and 3,866 flip-flops, and the outline follows from it by the same steps.

=====================================================  ============
Item                                                   Synthesis
=====================================================  ============
synthesized area                                       3,370.6 um2
scan swap, 3,866 flip-flops from 0.2916 to 0.3645 um2  +281.8 um2
tap cells, 1,361 of 0.029 um2                          +39.7 um2
scan-inserted area                                     3,692 um2
with 12% for clock tree and repair                     4,136 um2
tile core at 58% utilization                           7,130 um2
tile, 1,121 sites by 461 rows                          60.534 um x 124.47 um
width, 8 x 60.534 + 7 x 6 + 2 x 3                      532 um
height, 47 + 124.47 + 6                                177 um
=====================================================  ============

The placed and repaired tile fills 52.6% of its core before the clock tree is built.

The top's floorplan rounds these figures to its grids.
Tiles stand on a 0.432 um pitch (eight sites and nine M5 tracks), so the tiles' M5 pins fall on the top's tracks, and the strips are whole rows.

========================================================  ==============
Item                                                      Floorplan
========================================================  ==============
end margins                                               3.024 um
tile pitch, 60.534 um tile and 5.994 um channel           66.528 um
width, 2 x 3.024 + 7 x 66.528 + 60.534                    532.278 um
south strip, 23 rows                                      6.21 um
top strip, 174 rows (the SRAM's 42 um and 18 rows)        46.98 um
height, 6.21 + 124.47 + 46.98                             177.66 um
aspect ratio                                              2.996
========================================================  ==============

RTL freeze
----------

The RTL of both levels was frozen at commit 5d676b7, the RTL with which both levels were first taken to GDS and through the whole sign-off run.
One change has been made since, to the top's reset block alone: the fabric side takes the core's reset state from one register without a clear behind its synchronizer, because the synchronizer's asynchronously cleared output fed several registers of the AHB slave, which could each decide alone on a core reset asserted near an ``ahb_hclk`` edge and hang the bus or end an unexecuted access with OKAY (Flagstone-TXDFE interface, sections Resets and ERROR responses).
The tile's RTL is unchanged.
A later change to the RTL needs a reason from a report, a review finding or a failing test, and its commit message names that reason.

References
----------

* Flagstone-TXDFE interface.
* Flagstone-TXDFE integration notes.
* Modelling and Design of Oversampled Delta-Sigma Noise Shapers for D/A Conversion, master's thesis, Linköping University, 2005: chapter 2, sections 2.1, 2.5 and 2.6.
* A Study on the Decimation Stage of a Delta-Sigma ADC with Noise-Shaping Loop between the Stages, master's thesis, Linköping University, 2011: sections 1.2 and 1.5.
* Finite Word Length Effects in Digital Filters: A Tutorial Review, lecture slides, Aalborg University: slides "2's complement numbers in digital filters", "Rounding", "General interpretation of Q(I+1).F", "Scaling in recursive filters" and "Scaling the Direct Canonic Form".
* Roundoff Noise in IIR Digital Filters, chapter 16, section 16.4.
