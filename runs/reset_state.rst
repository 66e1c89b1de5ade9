Release 1.0.2: the layout of the reset-state register
=====================================================

Why
---

The reset block gave the AHB slave the core reset state straight from the second stage of its synchronizer, which the core reset clears asynchronously, and 37 register bits of the slave sampled it (Flagstone-TXDFE design review, section Defect of release 1.0 in the core reset state).
Commit 9ed1fc6 puts one register without a clear, ``u_reset.core_ready``, behind that stage, so that the slave acts on one sample.
The tile's RTL, every flow script and the tile's constraints are unchanged; the top's SDCs changed in comments only.

Checks of the RTL
-----------------

On the changed RTL, before any layout run:

- ``signoff run signoff/txdfe.toml --only lock,design,bench,coverage``: 4 passed (bench 8 samples a cycle, 14 cycles of latency).
- ``signoff run signoff/txdfe.toml --only mutants``: passed, with the known survivor 15 (the reset value of the broadcast swap register's bit 0).
- ``make reset-sim``: 416 core edges, 2,897 output checks, 0 failed.
- ``make reset-fanout``: passes; the fabric synchronizer's second stage reaches one register bit (``u_reset.core_ready``), the core reset's copy the ten listed registers and the fabric reset's copy the four listed bits.
  On the reset block before the mend it fails: ``u_reset.u_core_to_fabric.stage2`` sampled by 37 bits of ``u_ahb_slave``.
- ``make reset-edges``: 12 checks pass; on the reset block before the mend 5 fail (the slave reacts at the first fabric edge after the assertion, and address phases at the third edge after a release or a 0.3 ns pulse are not refused).
- CI (``.ci/run`` on a clean clone of 114f8a1 with an empty HOME): 23 passed, 0 failed, the top's placement and early sign-off included.

``make signoff`` of the stage inputs of 114f8a1 from an empty build folder
--------------------------------------------------------------------------

Started in the main checkout on the working tree of 9ed1fc6 before its commit (the RTL, SDC and flow files of 114f8a1; the later commits add checks and documents only) with ``build/`` an empty folder (the tile's stages were run just before by ``make tile-gds tile-final-views`` on the same inputs, so make found them current), alone on the machine but for CI and short checks.

Tile: synthesis to views in 1,066 s (route 648 s), ``signoff run signoff/txdfe_tile.toml``: SIGNOFF PASS, 28 passed, the record check included.
Every figure equals release 1.0.1's: setup +161.29 ps, hold +4.222 ps, 2.9722 mW, 25,182 cells synthesized, wire length 147,530 um.

Top, stage by stage:

=============  ========  ===========================================================================================
Stage          Time, s   Result
=============  ========  ===========================================================================================
synth          63
pdn            69
place          41        2,678 scan flip-flops, 8 left out (the six reset synchronizer stages and the two handshake first stages); core chains with 162 or 163 top flip-flops, the fabric chain with 80 (79 in 1.0.1; the new register is scanned)
repair         27
cts            63
route          2,349     global routes: setup +9.7 ps at SS, hold -61.1 ps at FF before the repair; 0 markers
eco_route      3,393     on the first extraction setup +11.5 ps, hold -39.5 ps; 2,423 hold buffers, no setup repair; clock balance; first detailed route left 3 markers
eco            stopped   routing on from eco_route: 42 violations at pass 0, 2 at pass 2, 1 from pass 17 to pass 49, then stopped (below)
=============  ========  ===========================================================================================

The three markers of the first detailed route were on M3 in the top strip at about (218, 132.8) um: two shorts of the clock leaf net ``clknet_leaf_5_clock_north_01`` with VSS and VDD, and a spacing miss of ``net4307`` to VSS.
The one that remained from pass 17 is a short on M3.
Read on the ``eco_route`` database: within 1.5 um of (218.6, 132.8) um lie 57 cells, 24 of them flip-flops of the stream feeder of chain 3 and 19 hold buffers (12 of the tree stage and 7 of the ECO stage, as counted later in ``runs/layout_1_0_2.rst``), under the VDD stripe on M7 at x = 218.83 to 219.38 um, whose stacked vias reach the M2 rails of every row there (via7_8 at y = 131.18 to 132.78 um, via 4 to 7 at y = 133.62 um).
The markers of the 1.0.1 rebuilds were of the same kind (eco_finish.tcl, comment above the routing on), on the stacked vias of an M7 stripe beside hold buffers.
Pass 49 ran for 38 minutes to reach 90%, with 15 passes still to come, so the stage could not end, nor its sign-off run, within the time available; the run was stopped there, and the stage, which fails on any marker left, has no output.

A trial on a copy of the ``eco_route`` database destroyed the wires of the two signal and clock nets at the markers and started the router again: it held 60 violations 11 minutes into its pass 0 and was stopped to give its cores back to the stage; it decided nothing.

What followed
-------------

The mends of the short and of the capture tree's clock slew, and release 1.0.2 built from an empty build folder and signed off at both levels, are in ``runs/layout_1_0_2.rst``.
