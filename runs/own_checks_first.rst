Own checks of the targets outside sign-off
==========================================

Sign-off times each level by itself, with the tile as its Liberty view at the top, and judges neither the Liberty views against their layout nor the levels' shares of a budget.
Five make targets cover the targets of the specification that it leaves out, each from the sign-off outputs of both levels (``build/signoff/LEVEL/layout/final.v`` and ``parasitics/CORNER.spef``) or from the routed databases.

======================  ====================================================================================
Target                  Measures
======================  ====================================================================================
``flat-timing``         setup and hold WNS and TNS of the top linked flat with its eight tiles, ``func`` and
                        ``shift`` at SS and FF, and the worst paths through a tile pin
``clock-insertion``     latest core clock arrival at every flip-flop of both levels at SS and FF, and its
                        split between the levels
``liberty-check``       setup, hold and clock-to-output of every port of each Liberty view, against a fresh
                        timing of the routed level at the same corner
``ir-total``            static drop per rail of the tile and the top added, from both sign-off reports
``level-figures``       tile utilization, channel widths and cells in the channels, SLVT share of each level
======================  ====================================================================================

They were first run with the scripts of commit 1252662 on the routed tile of commit 1a35a8a (``build/txdfe_tile/final.odb``, its hand-off views in ``build/txdfe_tile/final/`` and its sign-off outputs).
The top was not routed then, so every part that reads the routed top failed for its missing inputs, as it must.

Results
-------

===========================  ==========================  =========================  =========
Figure                       Measured                    Limit                      Result
===========================  ==========================  =========================  =========
tile utilization             57.3% (4,094 of 7,140 um2)  band 50 to 60%, target 58  pass
tile SLVT share              13.0% (3,731 of 28,601)     35%                        pass
top SLVT share (placed)      16.8% (2,002 of 11,888)     35%                        pass
channels (placed top)        7 of 5.994 um, no cells     12 um, no cells            pass
tile Liberty at SS           28.61 ps                    10 ps                      fail
tile Liberty at TT           18.93 ps                    10 ps                      fail
tile Liberty at FF           13.41 ps                    10 ps                      fail
flat timing, both modes      not run, top not routed     no negative slack          fail
clock insertion and skew     not run, top not routed     600 ps, 100 ps             fail
IR drop, both levels         not run, top not routed     3% per rail                fail
macro Liberty                not run, top not routed     10 ps                      fail
===========================  ==========================  =========================  =========

The channel and top SLVT figures come from the placed top (``make level-figures TOP_DB=build/txdfe/repair.odb``), since the target reads ``build/txdfe/final.odb`` by default.
The tile's SLVT share and utilization match its sign-off figures (28,601 placed cells).

Tile Liberty agreement
----------------------

Each model is placed alone in a wrapper with the level's own ports and timed by OpenSTA, and the routed level is timed afresh from its sign-off netlist and SPEF.
Both sessions read the SDC's clocks, case analysis, loads (5 fF on every output) and exceptions, and no port delay, derate, uncertainty or driving cell, because those are the conditions that ``write_timing_model`` uses.
Setup and hold of every input then agree to within 0.001 ps at all three corners, and the clock-to-output arcs do not.

::

    txdfe_tile_SS: 588 arcs of the layout, 588 of the model
      hold       worst    +0.00 ps at cap_enable fall against clk_core
      output_max worst   +15.78 ps at cap_data[0] rise against clk_core
      output_min worst   +28.61 ps at cap_data[41] rise against clk_core
      setup      worst    +0.00 ps at cfg_data[17] rise against clk_core
    FIGURE liberty_worst_ps_txdfe_tile_SS 28.61

The model's latest clock-to-output is 12.3 to 15.8 ps slow at SS, 8.6 to 10.1 ps at TT and 6.4 to 7.1 ps at FF.
The copy of the SDC that the views are written from keeps ``set_load 5``, and ``write_timing_model`` adds the load of its table to a clock-to-output that was already timed with that load, so an external load is counted twice.
Models written in a session of ``sta`` from the same copy without its ``set_load`` lines agree on the latest clock-to-output to within 0.29 ps at every corner.
The tile's views stage must therefore drop ``set_load`` as well as ``set_driving_cell`` from its copy, and the macro's models of ``liberty-check`` are already written that way.

The earliest clock-to-output remains.
OpenSTA's early arrival at each tile output is 11.0 to 13.4 ps below its late one at SS with no derate set (``dac_code[3]`` rises at 337.0 ps at the earliest and 349.3 ps at the latest), while a model has one table for each output edge, which holds the latest and serves hold checks too.

====================  =================  =================================
Worst difference      views as written   views written without ``set_load``
====================  =================  =================================
SS                    28.61 ps           13.18 ps
TT                    18.93 ps           8.93 ps
FF                    13.41 ps           6.35 ps
====================  =================  =================================

With the SDC fixed, only SS misses, on the earliest clock-to-output of ``cap_data[63]``.
The views without ``set_load`` were written outside make to find the cause and are not hand-off views.

The macro's part of ``liberty-check`` was run once at SS on an earlier clock tree of the top, before routing, with SPEF estimated from placement.
Its model, written from the SDC copy without ``set_load``, matched the flat timing of that copy on all 2,005 arcs of both clocks: setup and hold exactly, the latest clock-to-output to within 0.20 ps, and the earliest clock-to-output only to 28.15 ps (``sync_out[0]`` falling).
The model took 199 s and the flat measurement 1,492 s, so the three corners of the routed top take more than an hour.

Flat sessions on the top's clock tree
-------------------------------------

The flat sessions were tried on the top's clock tree stage (``build/txdfe/cts.odb`` of commit 1c53360), with its netlist and a SPEF estimated from placement, since the top had no routed SPEF.
The first session found 201 loaded clock nets without parasitics.
The top's tree names each net after the buffer that drives it (``clock_root``, ``clock_gate_tap_3_delay_66``), and OpenSTA reads a SPEF node such as ``clock_root:1`` as a pin of the instance ``clock_root``, so it drops that net's wiring.

::

    Warning 1652: build/own/dev/cts_spef/SS.spef line 242943, pin clock_gate_tap_3_delay_66:0 not found.
    annotation: 201 loaded nets without parasitics clock_branch/Y clock_south_0/A clock_south_1/A ...

The flat, model and port sessions now read the top from run-time copies of its netlist and SPEF in which such nets are renamed (``scripts/net_names.py``), and the same session then reported every loaded net annotated.
The SPEF that the placement estimate writes gives the tree about a third more delay than the flow's own estimate (the tiles' clock pins at 526 ps at SS, where the clock tree stage reports 388 ps), so the figures of these sessions are not quoted as the design's.

Failing cases
-------------

Every target was seen to fail on a bad input before these runs.

* ``flat-timing``: a missing netlist (``TOP_NETLIST=build/own/dev/missing.v``) stops each session with ``FLAT FAIL``.
  On the top's clock tree stage, the session failed on 201 loaded clock nets without parasitics before the nets were renamed.
* ``clock-insertion``: on the clock tree stage with the estimated SPEF, the insertion (812.6 ps at SS) and the skew of the top's own flip-flops (113.0 ps) failed.
  ``CLOCK_LIMITS="--skew-limit 20"`` tightens a limit in the same way.
* ``liberty-check``: fails on the tile as it stands, and ``LIBERTY_LIMIT`` sets a tighter bound.
* ``ir-total``: a missing top report fails, and so does a copy of the tile's report with one drop text replaced, or ``IR_LIMITS="--tile-limit 0.15"``.
* ``level-figures``: ``SLVT_LIMIT=15`` fails the placed top at 16.8%, and a missing ``build/txdfe/final.odb`` fails the top.

Not checked
-----------

The flat timing, the clock insertion and skew across both levels, the sum of the static drops and the macro's Liberty models need the routed top and its sign-off run, which did not exist.
The macro's models and ``clock-insertion`` are therefore untried on a routed top.
The tile's own share is known from its sign-off run (SIGNOFF PASS): 0.201% on VDD and 0.189% on VSS, against its 1%, while ``make ir-total`` still fails for the missing report of the top.
