Tile clock tree, routing and first sign-off
===========================================

The placed and repaired tile (``TAPS`` = 3, commit 661a95f) was taken through the clock tree, routing, fill, GDS and hand-off views with ``make tile-cts tile-route tile-gds tile-final-views``, and then through ``signoff run signoff/txdfe_tile.toml``.
The tree is built from LVT ``BUFx12`` buffers and timed with M5 wire figures.
The tree builder treats the 160 clock gates as a tree of their own and balances it against the registers that no gate drives::

    [INFO CTS-0011]  Clock net "clk" for macros has 160 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1050 sinks.
    [INFO RSZ-0032] Inserted 2262 hold buffers.

Most of the hold buffers sit on the scan paths, because ``scan_en`` is left free during repair and every flip-flop's QN feeds its neighbour's SI.
Global routing on M2 to M6 ended without overflow, and detailed routing on eight threads converged in five passes::

    Total           953662        246042           25.80%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 7357.
    [INFO DRT-0199]   Number of violations = 0.

First sign-off
--------------

The first sign-off run (commit 0578705) ended in SIGNOFF FAIL on three checks::

    FAIL  structure    5 of 6 items passed, 83 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   7 of 13 items passed, 204 s
            fail slew/func/SS: 150 pins over; worst predistorter.carry_i[0][43]$_DFF_P_/SE 0.5161 ns (at most 0.32), ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for txdfe_tile: run once with --record, and commit it

The slew misses were all on the scan enable tree.
Its last stage was a ``BUFx24`` driving 151 SE pins spread over 24 um by 25 um, which the placement estimate had passed and the routed wires did not.
The fix (commit 1a35a8a) caps every net at 32 pins before the repair after the tree, and repairs slew, setup and hold once more on the global routes before detailed routing.
``test_mode`` is a tile port that no tile logic reads, since the clock gates take their test enable from ``scan_en``, and it is now listed as an allowed unread input.
The record check needed the first row of ``runs/signoff.csv``, which the second run wrote with ``--record``.

Second sign-off
---------------

The second build (commit 1a35a8a) inserted 16 buffers on 8 nets for slew and 40 hold buffers on the global routes, routed again without overflow (26.0% of the derated tracks) and ended detailed routing with no violation.
Its sign-off run passed every check that applies, with lock, design, bench, coverage, mutants, gatesim, equivalence, crossings, timing, routing, DRC, LVS, power and drop among them::

    PASS  electrical   13 of 13 items passed, 152 s
    PASS  slack        30 of 30 items passed, 157 s
    SIGNOFF PASS txdfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The GDS was then streamed again from the same database and DEF (commit c3c772d), and a third run on it passed the record check as well::

    SIGNOFF PASS txdfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The placed figures come from the flow with ideal clocks, and the routed ones from sign-off, which times one corner a session with extracted parasitics and propagated clocks.
In the second build the flow measured +149.6 ps setup and +13.3 ps hold after the tree, and +139.4 ps and +12.3 ps on the global routes.
Its stages took 238 s for the tree, 1,923 s for routing (18 minutes of it detailed routing), 6 s for fill, 11 s for the GDS and 212 s for the views, and sign-off took 14 minutes.

=========================  ==============  ==================  ==================
Figure                     Placed          First route         Second route
=========================  ==============  ==================  ==================
commit                     661a95f         0578705             1a35a8a
setup WNS at SS, ps        +183.3 (ideal)  +155.9              +155.1
TNS, ps                    0               0                   0
hold WNS at FF, ps         +14.1 (ideal)   +6.9                +10.9
mean clock arrival at SS   ideal           198 ps              208 ps
skew at SS                 ideal           35 ps               37 ps
overflow                   not routed      0                   0
router violations          not routed      0                   0
cells (taps included)      26,855          29,751              29,962
utilization                52.6%           57.0%               57.3%
slew misses at SS          not measured    150 pins            0
=========================  ==============  ==================  ==================

Clock arrival and skew are sign-off's figures (mean arrival at the flip-flops and spread between them at SS).
With the 5% early and late derates taken at opposite ends, the routed tree at SS spans 143 ps to 205 ps (62 ps), from ``make tile-final-views``.
The insertion stays inside the plan's 250 ps even with the late derate, and sign-off's skew inside its 50 ps.

Not checked
-----------

Flat timing of the macro with the tile's netlist and SPEF was not run, so the 4 to 6 ps by which hold inside a block is worse in flat timing is covered only by the 15 ps hold margin of the repair.
The Liberty models were written but not compared with the routed tile's own port timing, so the 10 ps agreement of the requirements is still open.
Sign-off ran the DRC deck on 36 of the die's 91 windows, and the drop analysis fed the grid over the tile's own M6 pins.
