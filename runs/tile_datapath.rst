.. ===========================================================================
.. tile_datapath.rst  Carry-save datapath of the tile, release 1.1
.. ===========================================================================

======================================
Tile run: carry-save datapath
======================================

1. Cause and change
===================

The record of the tile's first synthesis (Tile run: first synthesis,
section 4) found that each multiply column mapped to 468 cells, because its
two 4 x 8 products were written as 12 x 12 signed multiplications, and that
the 32 columns with the two adder trees made about 18,000 cells, nearly
half of the tile. The tables added 2,814 inverters and buffers behind the
QN-only flip-flops, and the positional reads 1,568 more.

Commit f7b3e15 rebuilt the datapath as the implementation specification
gives it in section 4. Each channel's 32 products are 128 Baugh-Wooley rows
and one constant row, reduced by 3:2 counters to eight rows at T1 and to a
pair at T2, and added once at T3. The requantization product is 16 rows and
a constant row, reduced to a pair at T4 and added at T5. The positional
tables are read by one-hot selects at T1 and added at T2. The tile is now
synthesized flat, so that the rows' constant bits and the inverters behind
the flip-flops are absorbed. Ports, latency, tables, rounding, T6 and T7
are unchanged.

2. Synthesis by unit
====================

``make tile-units`` synthesizes the tile a second time with each unit kept
as a module and the compressors flattened into their parents, and counts
each unit's cells. Release 1.0's figures are the first synthesis record's
(its column "New RTL, LVT RVT, speed script", every module kept). The units
compare as follows. Release 1.0 registered its stages outside the units,
and release 1.1 registers them inside the dot and scale units, so the
flip-flops move between rows.

=================================  ========  =======  ========  ========  =======  ========
Unit                               1.0       1.0      1.0       1.1       1.1      1.1
                                   cells     flops    um2       cells     flops    um2
=================================  ========  =======  ========  ========  =======  ========
Products and sums to T3            18,168    0        2,064.4   9,834     276      1,315.6
Tables                             5,822     2,794    975.8     5,887     2,834    986.8
Positional table reads             4,943     0        422.8     2,017     0        222.9
Scale products                     3,278     0        365.9     3,172     184      412.7
Round units                        1,020     0        107.0     1,028     0        109.6
Stage registers, T0, T7 sum        3,982     1,444    639.3     753       302      124.8
Tile, units kept                   37,213    4,238    4,575.2   22,691    3,596    3,172.5
Tile, as the flow synthesizes it   37,215    4,238    4,575.8   19,715    3,596    3,050.5
=================================  ========  =======  ========  ========  =======  ========

Release 1.0's first row is its 32 multiply columns and two adder trees,
and its stage registers row holds the 64 products of T1, the partial sums,
the dot products and the T4 nibble products. In release 1.1 the dot units
hold their own T1 rows (186 bits), T2 pairs (68) and dot products (34),
less 12 bits that synthesis found constant or equal.

The flat tile has 2,976 fewer cells than the sum of its kept units. Most of
the difference is the tables' 2,848 inverters and buffers, which a kept
module edge holds in place and the flat tile absorbs into the table reads
and the rows. The scale product gained little: its nibble products of 1.0
were already close to a carry-save form, and the T4 pair register adds 132
flip-flops in place of 168.

At synthesis the flat tile has 1,854 inverters and buffers and 14,265 other
logic cells, 53.9% LVT and 46.1% RVT. The worst register path, from
``patch_0`` through seven counter levels to ``stage_rows_1``, had 275 ps
of slack in OpenSTA on the netlist (ideal clocks, no wires, 30 ps
uncertainty).

3. Placement
============

The first placed tile (``make tile-place`` of the datapath with the
positional sum still at T1) had 20,384 cells, 3,348 um2, and a worst slack
of +18.0 ps, on ``x_0`` through the 80:1 read and the 9-bit sum to
``offset_1``. The read alone took 590 ps of the path, because the select
decode fans out to 41 loads after the placer's buffers. The sum moved to
T2 (14 more flip-flops), and the worst paths of the next placement were
the T1 counters and the round unit. The worst slack by endpoint group of
both placements was as follows.

==============================  ==============  ==============
Endpoint group                  Sum at T1 (ps)  Sum at T2 (ps)
==============================  ==============  ==============
``offset_1`` (positional sum)   +18.0           --
``x_entry_1`` (80:1 read)       --              +83.5
``stage_rows_1`` (T1 rows)      +61.8           +49.1
``rounded_6`` (T6)              +101.1          +152.0
``pair_4`` (T4 pair)            +130.1          +150.1
Worst of the tile               +18.0           +49.1
==============================  ==============  ==============

Release 1.0's tile placed at -5.5 ps in its clean build.

The picture runs/pse_tile_place_11.png is the second placement, drawn by
scripts/layout_picture.py (flip-flops dark, other cells light, pins red on
the north edge). Flip-flops pack the lower third, where most of the
tables' 2,794 must stand, and logic fills the two thirds below the pins.
The picture was not checked against the cells' names.

4. Function of the new RTL
==========================

The new RTL was run through the checks listed below before its first
layout. The bench runs are the sign-off command's, with ``--only``.

===========================================  ====================================================
Check                                        Result
===========================================  ====================================================
``--only lock,design,bench``, tile           PASS, 14 of 14 items (the top bench through the tile
                                             and the tile bench, seeds 1 to 3), token rate 100,
                                             latency 16
``--only coverage``, tile                    PASS, lines 100%, branches 100%
``--only coverage``, top                     PASS, lines 99.455%, branches 99.281%
``--only mutants``, tile                     PASS, 30 of 30 and 20 of 20 control mutants
                                             caught, one control mutant by the tile bench
                                             alone (95.0% by the top bench); one drawn mutant
                                             was equivalent and one set aside by rule
``make tile-cases``                          CASES PASS, 1,839 results and 339 typed values; fails
                                             on either correction constant changed
``make equiv-tile``                          every stage proven equal to release 1.0, the dot
                                             product against the exact sum (run record of the
                                             tile's equivalence with release 1.0)
===========================================  ====================================================

The tile bench never drives the extreme dot products or a tie above SHIFT
5, so those cases rest on the directed cases and the proofs (design review,
section 3). No mutant survived, so no pending row names one.

5. Layout in a clean build
==========================

``make signoff`` of commit 0ea24d3 was started in a fresh clone with an
empty build folder and an empty HOME. Its tile stage (synthesis to GDS
with the ECO) took 10,447 s, against 4,950 s for release 1.0's tile, with
other flow runs beside it for most of that time. The detailed routes set
the pace: the route stage's took about 55 minutes and the ECO's, which
routes every net again, about as long, each ending with a pass of 15
minutes on its last five violations. Global routing used 35.3% of the
tracks on M2 to M6 and 61.8% on M3, against 26.1% and 52.1% for release
1.0's tile, because the counters are wire-heavy and the outline is 32%
smaller.

The tile's whole sign-off run ended ``SIGNOFF FAIL pse_tile (not signed
off): 24 passed; failed: slack, clocks``. Its figures against release 1.0's
tile (clean build 6, sign-off run 26) are listed below, all from sign-off.

============================  ==============  ==============
Figure                        Release 1.0     Clean build of
                                              0ea24d3
============================  ==============  ==============
Cells, synthesized            37,546          19,715
Cells, placed and routed      38,692          21,798
Cell area (um2)               5,130.8         3,568.3
Die area (um2)                8,087.4         5,460.4
Utilization                   65.0%           67.3%
Setup slack, SS (ps)          +18.5           -11.0
Hold slack, FF (ps)           +9.0            +4.4
Port skew, clk_core (ps)      20.2            60.0
Power, workload at TT (mW)    2.66            2.07
IR drop, tile alone           0.46%           0.27%
Wire length (um)              153,533         137,456
Routing, DRC, LVS             pass            pass
============================  ==============  ==============

The two misses have one cause. The six ``x_0`` registers of T0 were placed
by their loads, the 80-way positional select, away from the other T0
registers, and the tree builder gave them a leaf whose wire the flow's
clock net repair then split with two buffers (``max_length2171``,
``wire2170``). They are clocked 60.0 ps after the registers' mean at SS,
against sign-off's bound of 47.15 ps for port registers, and the launch
that late takes the same 55 ps from the positional read to
``x_entry_1``, which missed by 11.0 ps. The flow's own timing read +8.3 ps
on that path before the ECO's repair and -11.0 ps after the ECO's routes,
the figure that sign-off gave.

Commit 1756926 adds a step after the ECO (``make tile-eco-vt``): paths
still under 20 ps take SLVT twins of their data cells, and port registers
more than 37.15 ps after the mean take SLVT twins of the repeaters of their
own leaf, as the top's Vt step does. Its list pass on a copy of the clean
build's ECO database swapped 14 cells. Every register path then had 20 ps
or more in the flow's timing, and the late registers stood 47.2 ps after
the mean, still 0.05 ps over sign-off's bound. The swaps alone therefore do
not close the port skew. The next fix is at placement: the tile's clock
tree hook already moves the table write registers beside T0 so that they
share its leaves, and ``x_0`` and ``y_0`` are T0 registers as well. That
change needs the tile to be routed again, and it has not been run.

6. Vt step on the clean build's database
========================================

The step of commit 77fa845 walks from a late port register's clock pin
towards the root, through repeaters whose whole fan-out is port registers
and the tree builder's dummy loads, and swaps one repeater a register and
round to its SLVT twin, for up to eight rounds. It ran on a copy of clean
build 7's ECO database (``5_4_eco.odb``) in a folder of its own, with the
list and apply passes, ORFS's finish steps and GDS, all with the SLVT
libraries loaded. The flow's lines were as follows::

    ECO VT clock, round 0: clk_core, 206 port registers, latest 60.0 ps from the mean, 8 over 37.1 ps
    ECO VT clock, round 3: clk_core, 206 port registers, latest 47.2 ps from the mean, 6 over 37.1 ps
    ECO VT clock, round 7: clk_core, 206 port registers, latest 35.2 ps from the mean, 0 over 37.1 ps
    ECO VT setup, round 0: 1 register paths under 20 ps
    ECO VT setup, round 1: 0 register paths under 20 ps
    ECO VT: 18 cells to swap

Eight clock repeaters of the free clock's tree (a leaf buffer of
``patch_0``, the two leaf buffers of ``x_0``, the leaf and branch buffers
above them and the two ``free_clock_delay`` buffers) and the nine data
cells of the path from ``x_0[5]`` to ``x_entry_1[2]`` took SLVT twins, and
one table register its RVT twin for hold. The free clock's 188 registers,
all port registers, arrive earlier by the swaps above their leaves.

A whole sign-off run of the result, in a clone of commit 909990d whose
build folder pointed at it, passed every check but the record, which
compares the figures with release 1.0's (``SIGNOFF FAIL pse_tile (not
signed off): 26 passed; failed: record``). The figures are listed below.

============================  ==============  ==============
Figure                        Clean build 7   With the Vt
                                              step
============================  ==============  ==============
Setup slack, SS (ps)          -11.0           +28.7
Hold slack, FF (ps)           +4.4            +8.0
Port skew, clk_core (ps)      60.0            35.2
SLVT cells                    0               17
Power, workload at TT (mW)    2.07            2.08
============================  ==============  ==============

A second whole run with ``--record`` in the same clone, which writes the
figures to the clone's runs/signoff.csv and compares none, ended
``SIGNOFF PASS pse_tile: 26 passed``. The project's runs/signoff.csv keeps
release 1.0's figures. This tile is not a clean build's. The next clean ``make signoff`` runs the
step within ``make tile-final``, and it has not been run there.
