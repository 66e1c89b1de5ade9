Release 1.0: make signoff from a clean checkout, both levels' --release runs, the pair's drc
=============================================================================================

These runs are at commit e1129b8, on the layout that the flow of commit 6179b9b built from an empty build folder (``runs/top_rebuild.rst``).
Between that build and e1129b8, only the bench vectors, the pair's configuration and the records changed, so every stage of both levels kept its stamp.

Bench vectors
-------------

The tile's ``signoff run --release`` on the build of 6179b9b caught 29 of its 30 mutants.
The survivor (28) was::

   rtl/txdfe_product_pair.sv:55: predistorter.tap_product[1].multiplier.imaginary_part.tree.level.compressor[1].c[8]
   stuck at 0 in 'triplet == 3'b011', in the logic of predistorter.tap_product[1].multiplier.real_part.partial
   (Yosys's $eq, pin A, bit 0 of 3)

It takes the radix-4 Booth digit 011 (the multiple +2) out of one digit of tap 1's real part.
The later taps' gains in ``model/gen_vectors.py`` (``table_contents``) were drawn within +-200, where every bit from 8 up is a sign bit, so digits 4 and 5 never held 011.
Commit ffdfaa6 sets four active gains to 0x666 and 0x198, which together hold 011 at each digit from 1 to 5, in both products of each part (tap 1 of tiles 1 and 2, tap 2 of tiles 3 and 4, entries 2 and 3), and writes the vectors again.
The model's other random draws are unchanged, and the generator's own checks (probe latency, the last-rank carry, the overloads) still pass.
A run of the tile's ``lock,design,bench,mutants`` checks on that commit passed the bench (15 of 15) and caught 30 of 30 mutants.

make signoff
------------

``make signoff SIGNOFF_CORES=9`` ran in a clean clone of e1129b8 with ``build`` linked to the build folder of 6179b9b, from 22:30 to 00:26, beside the pair's drc on six workers and the two ``--release`` runs below::

   make signoff: 6929 s, status 1

Every stage of both levels reported its inputs unchanged.
Status 1 comes from ``make clock-insertion`` alone, which fails on the plan's split of the insertion (the ``clock_insertion`` row of ``signoff/pending``); every other part passed:

================================  =================================================================================
Part                              Result at e1129b8
================================  =================================================================================
tile sign-off                     SIGNOFF PASS txdfe_tile: 27 passed (lock not applicable in the clone's folder)
top sign-off                      SIGNOFF PASS txdfe: 29 passed; setup +44.6 ps, hold +4.6 ps, power 79.127 mW
                                  (lock not applicable in the clone's folder); record 17 of 17 within 2%
flat timing, ``func``             setup +44.6 ps at SS; hold +19.4 ps at SS, +4.6 ps at FF: pass
flat timing, ``shift``            setup +547.7 ps at SS; hold +37.6 ps at SS, +5.5 ps at FF: pass
flat, between the levels          ``func`` setup +195.4 ps at SS; hold +12.8 ps at FF: pass
clock insertion, SS and FF        522.0 ps, 359.2 ps (600 ps): pass
clock skew, SS and FF             94.0 ps, 80.6 ps (100 ps): pass
plan's split                      top flip-flops 522.0 ps at SS (300 ps); top skew 79.1 ps at SS, 80.6 ps at FF
                                  (50 ps): fails, pending row
Liberty agreement (10 ps)         tile 0.29, 0.28, 0.29 ps; macro 0.34, 0.33, 0.33 ps at SS, TT, FF: pass
drop of both levels (3%)          2.080% VDD, 1.638% VSS; the top's drop draws the tiles' own 2.985 mW: pass
levels                            tile utilization 57.3%, SLVT 13.0%; top SLVT 11.0%; channels 5.994 um, no cell
                                  in them: pass
scan shift                        tile 2 of 2 chains (3,898 bits each); top 17 of 17 (4,224 bits each): pass
reset simulation                  416 core edges, 2,897 output checks, 0 failed: pass
hand-off views and their check    every view built; ``make handoff-check`` passes and fails on its bad pin file
pair timing                       pass at SS, TT and FF; the east ``core_clk`` may see the edge from 528.7 ps
                                  before to 330.8 ps after the west one's
================================  =================================================================================

The clone lay under ``/var/cache``, where the sign-off command finds no locked limits beside the project and prints lock as not applicable; the ``--release`` runs, from the project's own checkout, compared them (lock 2 of 2 passed), and CI runs ``signoff lock`` on every stop.
The timing, drop and power figures of the top rest on the SRAMs' typical-only view and are estimates.

signoff run --release
---------------------

Both from the project's checkout at e1129b8, into their own folders:

- ``signoff run -j 4 signoff/txdfe_tile.toml --release``, 22:31 to 23:03::

     SIGNOFF PASS txdfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  with setup +155.06 ps, hold +10.92 ps, power 2.985 mW, and mutants 30 of 30 and 20 of 20 caught.

- ``signoff run -j 5 signoff/txdfe.toml --release``, 23:16 to 00:34 (drc 4,654 s on 195 of 972 windows)::

     SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  with setup +44.6 ps, hold +4.6 ps, power 79.127 mW, and mutants 29 of 30 and 20 of 20 caught.

The top's survivor (15) turns the reset value of bit 0 of ``u_config_broadcast.cfg_swap`` to 1.
Read from the RTL: the broadcast register and tile 0's ``config_swap`` register leave reset at the same edge, so tile 0 takes the 1 one edge later and flips its active bank two edges after each release of the core reset.
The flip comes before any table write can reach the tile, and it comes after every reset, so tile 0's two banks only trade their numbers: each write still goes to the bank that is not live, and each swap still makes it live.
No input was found that tells the two apart, and no bench run catches it.

Pair drc
--------

``make pair-drc SIGNOFF_CORES=6`` at e1129b8, on the hand-off views of the build of 6179b9b, with the capture SRAMs now named as macros in ``signoff/txdfe_pair.toml``, 22:08 to 00:41 (9,196 s)::

   OPEN  drc          3 of 4 items passed, 9196 s
         fail rule/M4.W.3: 5501 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         note: the deck ran on 386 of the die's 1926 windows; --seed draws others
   PAIR ABSTRACT M4.W.3: 5501 markers on fakeram_256x64 pins of the 16 SRAMs
   PAIR ABSTRACT PASS: 5501 markers of 1 failed rules, all on the SRAMs' abstract pins

The count and the rule are those of the views of commit c92d7be.
Naming the SRAMs in the pair's configuration changed nothing: the run notes no black box, since the SRAMs are cells inside the macro's GDS and not masters of the pair's database.
The row of ``signoff/pending`` stays, starting with 'tool:', with ``make pair-abstract`` standing in for the pair's drc on the SRAMs' pins; it failed, as it must, on its marker in the tile row.
