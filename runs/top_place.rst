.. ===========================================================================
.. top_place.rst  First placements of pse_top
.. ===========================================================================

========================
Top run: placement
========================

1. Runs
=======

``make top-place`` synthesized the top with the sixteen tiles as black boxes,
built the floorplan around the tiles' LEF, inserted scan and placed the
top's cells in the spine and the feed channel. The first placement used the
plan's tile outline (40 x 148 um). The second used the placed tile's own
views (46.224 x 173.340 um) and a fence at the west end of the spine. The
second took 38 minutes on 8 threads, most of it in global and detailed
placement.

2. First placement
==================

The first placed database read::

    wns max -391.40
    tns max -372110.31

The worst paths run from the candidate port into the ready register and the
C0 pass count, and from DROP_COUNT's increment::

    u_ready.cand_ready$_SDFF_PP0_/D           890.59  1272.71  -382.13
    u_cand_in.c0_pass_count[0]$_DFF_P_/D      889.23  1190.86  -301.63
    u_cfg_core.drop_count[9]$_SDFF_PP0_/D     884.57   916.58   -32.02

The path from ``cand_count[10]`` to ``cand_ready`` has 18 cells, two of them
with slews of 160 to 180 ps into 12 to 14 fF of wire. The ready register
stood 168 um east of the candidate pins, near THRESHOLD and BUDGET in the
north gap's fence, so the path crossed half the spine twice.

3. Second placement
===================

The candidate port, the ready rule, the selector, the compaction network and
the drain (10,940 cells with the logic that serves only them) were fenced
into the west 100 um of the spine, with THRESHOLD, BUDGET and DROP_COUNT
taken out of the north gap to follow them. Global placement then read::

    wns max -282.51
    tns max -2500.20

The two placements compare as follows.

==========================  ==================  ==================
Figure                      First placement     Second placement
==========================  ==================  ==================
Tile outline (um)           40 x 148            46.224 x 173.340
Cells after synthesis       not recorded        12,701
Stage reached               detailed placement  global placement
WNS (ps)                    -391.4              -282.5
TNS (ps)                    -372,110            -2,500
==========================  ==================  ==================

Detailed placement of the second run stopped with DPL-0036 on 52 cells. Two
are ``clk_fab`` scan flip-flops without a register name that lie at the
feed channel's west edge outside its fence group, and the rest are port
buffers of the tiles' scan pins on the south edge, which the pin placement
put under the tile columns, where there are no rows.

4. Open
=======

* The candidate-port paths are still about 280 ps long. The port part of
  the ready rule (compare, sort, select by the room from registers) is 18
  cells deep, so an RTL change that shortens it is needed besides the
  floorplan.
* The south pins that need port buffers must stay over the feed channel,
  and every ``clk_fab`` register must join the feed channel's fence.
* No clock tree, routing, IR drop or hand-off table has been run on the top.
