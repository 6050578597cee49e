.. ===========================================================================
.. top_route.rst  Clock tree and global routing of pse_top
.. ===========================================================================

==========================================
Top run: clock tree and global routing
==========================================

1. Runs
=======

Run 2 took the top from its RTL through placement, the clock tree and
global routing, against the routed tile's views. It was the first top run
with the shallower candidate-port logic and the sixteen tile reset
registers, and with SLVT cells open to the repairs after synthesis.
Synthesis still maps to LVT and RVT only. Global routing failed, so the top
has no routed database, no GDS and no whole sign-off run yet.

2. Placement and clock tree
===========================

With SLVT open to the repairs, the placed worst slack improved from -204 ps
(the last placement of the previous RTL, without SLVT) to -66 ps. The tree
was built with 31 delay buffers, which balance the top's registers against
the tile's insertion delay. The tile's routed views give that delay as a
clock tree path of 161 to 272 ps behind its clock pin. After the tree the
port budgets count from the registers' mean arrival, and setup repair
stopped at -220.7 ps (TNS -4,020 ps) with hold at -67.2 ps.

The misses after the tree, by endpoint group, were read on the clock tree
database with the flow's SDC and placement parasitics::

    1   worst -192.0  u_ready.cand_ready D
    28  worst -150.1  u_tile[*]/scan_in[*]
    4   worst  -94.0  u_cand_in.c0_pass_count[*] D
    5   worst  -26.4  u_cand_in.c0_patch[*] D
    3   worst   -8.8  scan_out[*]
    15  worst   -8.4  tok_data[*]

The ready path now has 545 ps of logic, most of it SLVT. The input delay
counts from the mean late arrival (695 ps), and the ready register is
captured at its early arrival (584 ps), so the deep top tree costs this path
about 110 ps. The C0 pass count registers are clocked 70 ps after the mean,
and their input hold misses for the same reason. The tree's depth and the
port registers' place in it, not the logic alone, decide these paths.

3. Global routing
=================

Global routing failed after 90 extra iterations::

    M2  1347963  339813  25.21%  14 /  2 / 11041
    M3  1629772  298176  18.30%   2 / 13 /  7470
    M4  1242769  252977  20.36%  15 /  1 /  5645
    ...
    Total  7077201  1124693  15.89%  50 / 35 / 32099
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lay within 50 um of the west edge, 27,125 of the entries on
``cand_patch`` nets. The cell area of the spine in bins of 25 um was 82% and
68% of the first two bins and under 8% everywhere east of them. C0, C1 and
C2 (1,024 patch registers each), the compaction multiplexers and 470 um2 of
hold buffers all stood in the first 50 um, although their fence was 100 um
long. Routes then spilled over the tiles, where only M7 is free.

The west fence is now split into one fence a stage (C0 with the ready rule,
C1 with the selector, C2 with the compaction network, and the drain), each
60 um long, so that the pipeline runs east along the spine in its own order.
Run 3 judges that change at global routing.

4. Runs 3 and 4: one fence a stage
==================================

Run 3 placed with the four stage fences and diverged in global placement::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low
    and increasing relative to minimum, and the HPWL has significantly worsened.

The same divergence had been seen in 3 of 4 scratch placements of the new
port logic at the default step, and none at a step of 1.03. Run 4 set
``MAX_PLACE_STEP_COEF`` to 1.03, and global placement converged. Detailed
placement then failed::

    Total Placement Failures:         43
    [ERROR DPL-0036] Detailed placement failed.

All 43 are port buffers of candidate pins (``input972``, ``input689`` and so
on). They stood at y = 242.0 to 242.6 um, just north of the spine's top edge
(241.38 um) and over the north tile row, and belonged to no group. The
fence hook lets a cell join a fence only when it stands inside it, and the
spine west of 61 um is now all the C0 fence, so the legalizer found no row
that these buffers may use. The hook must also let a cell that stands in
the strip just outside a west fence join it. That fix and its run are
open, so the per-stage fences have not yet been judged at global routing.

5. Run 4 placed
===============

With the fence hook fixed, run 4 legalized with no failure. Its placement
was read with the flow's SDC (scan_en free, ideal clocks), by endpoint
group::

    1  worst  -455.6  u_drain.bc_data[*] SI
    8  worst  -268.5  u_tile[*]/scan_in[*]
    3  worst   -26.1  scan_out[*]
    1  worst   -47.6  _18485_ D
    1  worst    -0.8  u_ready.cand_ready D

The functional paths are at -47.6 ps, where run 2 placed at -66.1 ps, and
the candidate-port ready path is at -0.8 ps. The three worst groups are
shift paths that the flow's SDC times at the core period: a scan hop into
the drain fence and the top's scan inputs to the tiles across the die. The
sign-off modes time them at 10 MHz in shift mode, but the tile's Liberty
view has no scan enable, so the functional mode will still time the paths
into each tile's ``scan_in``. Those need an exception with its reason in the
functional SDC. Run 4's clock tree and global routing were not run.
