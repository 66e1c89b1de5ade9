Tile synthesis and the choice of TAPS
=====================================

The first synthesis of the tile (commit c6f17ff, ``make tile-synth``) mapped it to 18,410 cells and 2,481.5 um2 at ``TAPS`` = 2, with 2,902 flip-flops and 128 clock gates.
The plan allows 1 to 3 memory taps and asks for the count nearest 26,000 cells.
A tap adds two gain tables and four multipliers, about 6,800 cells, so ``TAPS`` = 3 was set in the package (commit 5d676b7) and the tile synthesized again.

::

    txdfe_tile, TAPS = 2     18410 cells   2481.5 um2   2902 DFFHQNx1_ASAP7_75t_L   128 ICGx1_ASAP7_75t_L
    txdfe_tile, TAPS = 3     25182 cells   3370.6 um2   3866 DFFHQNx1_ASAP7_75t_L   160 ICGx1_ASAP7_75t_L

The outline was sized again from the ``TAPS`` = 3 area (60.534 um by 124.47 um, see the plan's "Tile outline and die") and the tile placed and repaired (commit 661a95f, ``make tile-repair``).

=====================  ==============  ==============
Figure                 TAPS = 2        TAPS = 3
=====================  ==============  ==============
cells after repair     not recorded    26,855
setup WNS at SS        +100.9 ps       +183.3 ps
hold WNS at FF         +10.0 ps        +14.1 ps
utilization            52%             52.6%
SLVT share             not recorded    14.4%
=====================  ==============  ==============

The worst setup path at ``TAPS`` = 3 runs from the resolved tap products to the saturated tap sum (edge 8 to 9, 19 cells), and the modulator loop has +202 ps.
No path asked for an RTL change.
The figures come before the clock tree, so the tree's insertion and skew and the routed parasitics are still to come.
