.. ===========================================================================
.. tile_synth.rst  First syntheses of pse_tile
.. ===========================================================================

==========================
Tile run: first synthesis
==========================

1. Run
======

``make tile-synth`` synthesized the full tile RTL (32 multiply columns) with
the ASAP7 slow-corner libraries, an empty adder map and ``SYNTH_ARGS =
-noabc``, hierarchy kept down to every module. The first run used LVT, RVT
and SLVT. The RTL then changed (the requantization product was split by
nibble, and the result gate took ``rst_n``), and three more syntheses of
the new RTL compared the flavours and ABC's two scripts. Each took about 5
minutes, 3 of them in ABC. Slack is from OpenSTA on the synthesized netlist
at the slow corner, with ideal clocks, no wires, 30 ps uncertainty and 5%
derates.

2. Figures
==========

The syntheses compare as follows. The first column is the first synthesis.

=========================  ============  ============  ============  ============
Figure                     First RTL     New RTL       New RTL       New RTL
                           LVT RVT SLVT  LVT RVT SLVT  LVT RVT       LVT RVT
                           speed script  speed script  speed script  area script
=========================  ============  ============  ============  ============
Cells                      37,606        37,215        37,215        55,727
Cell area (um2)            4,599.9       4,569.6       4,575.8       6,439.4
Flip-flops                 4,238         4,238         4,238         4,238
Clock gates                90            90            90            90
LVT / RVT / SLVT (%)       20 / 48 / 32  20 / 47 / 33  46 / 54 / 0   48 / 52 / 0
Worst setup slack (ps)     217           217           203           221
=========================  ============  ============  ============  ============

The architects' estimate was 28,000 cells a tile. The first synthesis came
out 34% above it, and its area (4,600 um2) is 37% above the 3,350 um2 of the
first floorplan. With the chosen setting and scan flip-flops in place
(4,238 times 0.0729 um2, 309 um2), the core at 62% is 7,879 um2, against
5,920 um2 planned.

The cells of the chosen setting (LVT RVT, speed script) split by unit as
below.

==============================  ==========  =========  ======  =========
Unit                            Flip-flops  INV, BUF   Logic   Area um2
==============================  ==========  =========  ======  =========
32 multiply columns             0           2,016      12,960  1,653.0
Tables                          2,794       2,814      214     975.8
Pipeline registers and T7 sum   1,444       1,245      1,293   639.3
Positional table reads          0           1,568      3,375   422.8
Two adder trees                 0           182        3,010   411.4
Two scale multipliers           0           384        2,894   365.9
Two round units                 0           162        858     107.0
==============================  ==========  =========  ======  =========

3. Decisions
============

SLVT is left out of ``ASAP7_USE_VT``. ABC mapped a third of the cells to it
although no path needed it, and the limit is 25%. Without it the worst path
(``bc_valid`` to the datapath clock gate's enable) still has 203 ps, and
the worst register path (T1 products to ``partial_2``) 234 ps. The area is
the same either way. The flow can
take SLVT back for repair if placed timing asks for it.

ABC's speed script is kept. On the same RTL the area script gave 50% more
cells and 41% more area, for 18 ps more slack that no path needs.

4. Findings for the RTL
=======================

Each multiply column maps to 468 cells (two 4 x 8 products), which is 40%
of the tile. The products are written as 12 by 12 signed multiplications of
a zero-extended term and a sign-extended weight. A product of four bits by
eight is four shifted partial products, so the column is a candidate for a
smaller form. The tables add 2,814 inverters and buffers, because the ASAP7
flip-flops only have QN and every ``cfg_wdata`` bit drives 88 words.

5. Not checked
==============

No timing here includes wires or placement. The first synthesis ran on the
earlier RTL, so only the last three columns compare settings.
