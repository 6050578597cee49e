.. ===========================================================================
.. tile_route.rst  Clock tree, routing and first sign-off of pse_tile
.. ===========================================================================

=====================================
Tile run: clock tree to sign-off
=====================================

1. Runs
=======

``make tile-final`` took the tile from placement through the clock tree,
timing repair, global and detailed routing, fill and GDS. The tree is built
of ``BUFx12f_ASAP7_75t_L`` with clock wires estimated on M5. After the tree,
the project's hook reads the SDC again with the tree built, so that port
budgets count from the registers' mean clock arrival, and then repairs setup
and hold at both corners. The routed tile was then judged by a whole
``signoff run signoff/pse_tile.toml``.

2. Clock gate enables
=====================

The first tree met every register path and missed only at clock gate
enables::

    bc_valid -> datapath_gate/gate/ENA              -105.2 (VIOLATED)
    cfg_addr[1] -> tables/word_slot[63].gate/ENA     -70.8 (VIOLATED)
    1  datapath_gate/gate/ENA
    81 tables/word_slot[*].gate/gate/ENA

A gate sits near the clock root, 172 ps from the clock port, while the
registers that launch its enable are clocked 401 ps from it. An enable from
a tile input, which arrives 60% of the cycle after the mean arrival, keeps
only about 50 ps. The RTL now loads T0 and a new table write register on the
free clock, and both gates take their enables from registers. Both benches
passed after the change, and the next tree met setup after repair.

3. Hold repair of the shift paths
=================================

After the second tree, hold repair inserted 3,888 buffers, 10% of the
tile's cells. A count on the placed database showed that 2,306 of the 4,276
scan hops joined flip-flops behind different clock gates, and 2,312
endpoints had failed hold. The chains now keep each gate's flip-flops
together, in the order of the location sweep.

=============================  ==================  ==================
Figure                         Chains by location  Chains by branch
=============================  ==================  ==================
Hops across gate branches      2,306               about 100
Hold endpoints after the tree  2,312               284
Hold buffers inserted          3,888               824
=============================  ==================  ==================

4. Routing
==========

Global routing ended without overflow (M2 38%, M3 52%, M4 7%, M5 15%, M6
0.1% of resources). Detailed routing took 31 minutes on 8 threads and ended
with no violation. The tile's own drop analysis in the flow's final report,
fed at its default points, read 2.81%, which is not the sign-off's method.

5. First sign-off
=================

The whole sign-off run on this tile failed four items, listed below with
the fix that went into the next run.

=================================  ==========================================  ===============================================
Item                               Tool's line                                 Fix
=================================  ==========================================  ===============================================
slack setup/func/SS                -6.7 ps, 5 of 8,646 endpoints,              setup margin of 20 ps in the flow's repairs
                                   ``x_0[1]`` to ``offset_1[6]``
clocks slew/func/TT, shift/TT      94.6 ps against 60, 4 pins,                 leaf clusters of at most 20 um and 20 sinks
                                   ``tables/write_addr[4]/CLK``
electrical port_buffers            ``scan_out[0]``, ``scan_out[1]``            the stitch script adds a buffer at a tied
                                                                               ``scan_out``
structure unread_input             ``test_mode``                               listed under ``[[allow]]`` with its reason
=================================  ==========================================  ===============================================

The four free-clock write registers sat 85 um from their leaf buffer, in a
cluster that also held T0 registers at the far end of the tile. Routing,
LVS, equivalence, RTL match, crossings, grid, DRC, power, IR drop, gate-level
simulation, coverage, constraints and exceptions passed on this run. The
DRC deck ran on 36 of the die's 90 windows, as the command chooses.

6. Later sign-off runs
======================

Three more routed tiles were judged by whole sign-off runs. Each run's fix
went into the next.

======  ==========================================  ===========================================================
Run     Failed items                                Fix for the next run
======  ==========================================  ===========================================================
4       clock slew 106 ps at four write registers   long clock leaves get a buffer after the tree
5       port skew: T0 at 318 ps, mean 372 ps,       write registers moved beside T0 before the tree, two
        174 of 206 port registers over 47 ps        delay buffers at the root of the free clock's tree
6       setup -9.3 ps at one endpoint,              open, listed in signoff/pending
        ``x_0[0]`` to ``offset_1[17]``
======  ==========================================  ===========================================================

In run 5 the buffers on the long leaves had put the write registers 60 ps
after the mean while T0 stayed 54 ps before it. In run 6 the flow's own
timing read the port registers 3 to 15 ps after the mean, and sign-off
passed every clock item. The 34 ps that the delay buffers added to T0's
launch came out of the positional lookup from T0 to T1, whose slack had been
+22 ps in run 5. The repair after the tree kept it at the 20 ps margin in the
flow's placement parasitics, and the extracted slack of the routed run came
out 9.3 ps short on one endpoint.

=======================  ===========  ===========  ===========
Figure                   Run 4        Run 5        Run 6
=======================  ===========  ===========  ===========
Setup slack (ps)         +14.0        +22.0        -9.3
Cells (routed)           38,725       38,281       38,626
Cell area (um2)          5,131.1      5,096.9      5,125.9
Checks failed            clocks       clocks       slack
=======================  ===========  ===========  ===========

7. Timing ECO on the routed tile (run 7)
========================================

Run 6's setup miss is repaired by a scripted stage on the routed database,
``make tile-eco`` (flow/common/eco.tcl through ORFS's ``run`` target). It
reads the route stage's ``5_3_fillcell.odb``, extracts the wires with the
platform's RC rules at both corners, repairs setup with the flow's 20 ps
margin and hold with its 10 ps margin, legalizes only the new and resized
cells, routes and fills, and writes ``5_route.odb``, which the finish
stage reads. The input is left as the route stage wrote it, and
``make tile-final`` reruns the stage only when the input's content changes.

The stage's own extraction read run 6's miss exactly::

    ECO before repair (extracted)
    worst slack max -9.31
    worst slack min -5.40    (x_0[3] SE: scan_en is free in the flow)

Repair resized 50 cells (49 by threshold voltage) and cloned one, 178 new,
resized or moved instances in all. Three attempts decided how it routes:

==========  ==========================================  ====================================================
Attempt     What happened                               Change
==========  ==========================================  ====================================================
7a          detailed routing kept the other wires and   every signal wire is destroyed and the nets are
            had global routes for the 274 changed nets  routed again from a new global route of all nets
            only; its first pass reached 773,631
            violations at 80% (the route stage's first
            pass: 8,436); stopped
7b          the resizer crashed in an unbuffer          the resizer works inside an incremental global
            move (``makeBufferedNetGroute``) with       route session, as in 7a
            placement parasitics and no global route
7c          routed with 0 violations; sign-off's        the database is written before the final
            routing check then found 8,779 spacing      extraction
            and minimum-area violations, since the
            final extraction had dropped the router's
            patches before the database was written
==========  ==========================================  ====================================================

Run 7 (attempt 7d) routed with 0 violations after 5 iterations (37 minutes
on 6 threads) and read, extracted, setup +13.0 ps and hold +9.0 ps.

The whole sign-off run on tile run 7 (``signoff run signoff/pse_tile.toml
-j 6 --record``) ended ``SIGNOFF PASS pse_tile: 26 passed``, and
runs/signoff.csv is recorded from it. The pending row of run 6's setup miss
is removed, as the tool asked (``nothing fails under the pending row``).

=======================  ===========  ===========
Figure                   Run 6        Run 7
=======================  ===========  ===========
Setup slack (ps)         -9.3         +13.0
Hold slack (ps)          +4.3         +9.6
Cells (routed)           38,626       38,754
Cell area (um2)          5,125.9      5,135.3
IR drop, worst rail      0.46%        0.46%
Port skew (ps)           --           20.0
Clock slew, TT (ps)      --           30.6
Checks failed            slack        none
=======================  ===========  ===========
