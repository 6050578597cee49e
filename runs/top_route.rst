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

6. Run 5: placement, clock tree and global routing
==================================================

The functional SDC now declares the shift paths into every SI pin and every
tile's ``scan_in`` false in functional mode, and setup-false in the flow,
which leaves scan_en free and repairs those paths for hold only. The cells'
next-state functions and the netlists show that those pins are never
captured while scan_en is 0 (scripts/scan_paths/prove.tcl, passed on the
placed tile and the placed top, and seen to fail on a scan cell whose next
state reads SI with SE at 0). The placement hook reads the SDC again so that
its setup repair sees the scan pins' exceptions. Run 5 ran at 8 threads.

Placement, with the flow's SDC and placement parasitics, by endpoint::

    scan_out[20]             -21.2  (u_tile[8]/scan_out[0], across the die)
    scan_out[1]               -6.3
    u_ready.cand_ready D      -0.3
    u_cand_in.c0_pass_count   +5.1

The placed top meets the bound of -47 ps, and its floorplan check passes
all 31 items.

The first tree (run 5a) took 1 minute. Hold repair then stopped::

    [INFO RSZ-0032] Inserted 4724 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

1,873 endpoints had missed hold, by up to 78.6 ps, most of them the C0
registers of the candidate inputs. Read on the tree with setup repair
alone (run 5b)::

    cand_patch[506] -> c0_patch[506] D   hold -64.3  (slow corner)
      launch: reference register u_select.c1_eow at 627.5 ps (early)
      capture: c0_patch[506] at 719.8 ps (late)
    cand_count[21] -> cand_ready D        setup -76.7

Port budgets count from a register near the mean arrival (at_mean_arrival),
and OpenSTA gives such an input or output delay no reconvergence credit:
the report shows 0.0 ps of clock reconvergence pessimism although the two
clock paths share 566 ps, to the last delay buffer before the clock gates.
The tree's top registers sit at about 700 ps, balanced to the tiles' flops
(clock pin at 288 ps plus the view's 321 ps clock tree path), so the 5%
derates cost every port path about 70 ps, in setup and in hold.

Fixes in the tree stage (flow/top/port_align.tcl), in order:

- Port registers more than 20 ps ahead of the mean get a buffer on their
  clock pins, a round at a time: 13 buffers moved them from -47.7 to -12.3
  ps. Registers behind the mean stay (the token register up to +44 ps,
  against 5% of the period, 47.2 ps).
- Useful skew: a register that captures a failing candidate input path
  moves later, while it stays 40 ps or less after the mean and its own
  paths keep 60 ps of slack (2 buffers).
- A delay cell (``HB4xp67_ASAP7_75t_R``) at each of the 1,037 candidate
  input registers short of hold, placed at the register. The hold repair
  after it inserted 1,546 buffers, where run 5a had inserted 4,724 and
  stopped; 224 stood within 5 um of the west edge, against 1,746.

The hold repair may now insert up to half the design's cell count in
buffers (``-max_buffer_percent 50``).

Run 5c, with the alignment alone, inserted 5,774 hold buffers, 3,329 of
them within 15 um of the west edge, beside the 1,099 port buffers. Its
global routing overflowed there and grew from 595 to 915 overflow between
the 5th and the 25th extra iteration, every entry within 50 um of the west
edge and most within 10 um; it was stopped. Run 5f, with the delay cells,
routed globally without overflow:

=======  ==========  ========  ========  ==========
Layer    Resources   Demand    Usage     Overflow
=======  ==========  ========  ========  ==========
M2       1,352,852   328,905   24.3%     0
M3       1,636,438   167,754   10.3%     0
M4       1,247,515   302,595   24.3%     0
M5       1,189,942    70,766    6.0%     0
M6         831,740   116,923   14.1%     0
M7         844,117     2,844    0.3%     0
=======  ==========  ========  ========  ==========

=====================================  ===========  ===========  ===========
Figure                                 Run 5a tree  Run 5f tree  Run 5f GRT
=====================================  ===========  ===========  ===========
Setup WNS (ps)                         -66.7        -59.2        -78.8
Setup TNS (ps)                         --           -215.8       -243.7
Hold WNS (ps)                          stopped      +7.8         +8.5
Hold buffers                           4,724        1,546        +1
Failing setup endpoints                52           6            5
=====================================  ===========  ===========  ===========

The setup misses are the candidate count paths: ``cand_count`` through the
eight threshold comparisons and the pass-count thermometer into the C0 pass
count registers and into ``cand_ready``. Their logic takes about 440 ps
after an input delay of 425 ps, and the derates take 70 ps more. The RTL is
unchanged in this run.

Detailed routing of run 5f stalled between 114 and 156 violations from the
4th iteration on, 107 of 142 of them on M5 at y = 241.1 to 241.3 um, the
edge of the north tile row (241.38 um), each between VDD and a signal net::

    Short | srcs: net:VDD net:net9347 | bbox = (136.8960, 241.1890) -
            (136.9020, 241.2840) on Layer M5

VDD there is the core grid's M5 strap (x = 136.782 to 136.902 um), which ran
up to 241.284 um, with its stack to the M8 strap above. The tiles' pins are
24 nm wide on M5 along the spine edge, and one within a strap's width of a
strap could only be reached across the strap's end. Run 5 was stopped in
its 30th routing iteration. The tile grid now has a halo of 1 um above and
below each tile, and the M5 straps end at 240.284 um (checked on run 6's
floorplan database).

7. Run 6
========

Run 6 is run 5f with the grid's halo, built beside it
(``TOP_NAME=pse_top_b``) and then moved into build/pse_top. The different
grid changed the placement:

=====================================  ===========  ===========
Figure                                 Run 5f       Run 6
=====================================  ===========  ===========
Placed WNS (ps)                        -21.2        -51.7
Placed TNS (ps)                        -27.9        -81.7
Tree setup WNS (ps)                    -59.2        -67.7
Tree setup TNS (ps)                    -215.8       -271.1
Tree hold WNS (ps)                     +7.8         +9.3
Hold buffers after the tree            1,546        2,149
Global routing overflow                0            0
Global routing setup WNS (ps)          -78.8        -105.8
=====================================  ===========  ===========

The failing endpoints are the same in both runs: the C0 pass count
registers and ``cand_ready``, from ``cand_count``.

8. Run 7
========

Run 7 changed the C0 stage and the ready rule (the pass thermometer is
registered at C0 and converted after it, and cand_ready gathers its early
terms in kept nets ahead of the pass bits), the core grid's M5-to-M8 stacks
(V6 cuts 78 nm apart, at most seven rows, probed on the floorplan database:
0.5 um M6 landings), and the functional SDC (scan_out setup false, with the
fourth fact of scripts/scan_paths/prove.tcl). Useful skew at the tree stage
was off; an ECO stage with useful skew on extracted wires followed routing.
Slack in this table is the flow's, with the reference-register port form.

=====================================  ===========
Figure                                 Run 7
=====================================  ===========
Placed WNS, scan_out false (ps)        -20.3 (cand_ready)
Placed WNS as the stage ran (ps)       -476.7 (scan_out[4], before the
                                       exception)
Tree setup WNS (ps)                    -117.4
Tree hold WNS (ps)                     +7.1
Hold buffers after the tree            2,162
Global routing overflow                0
Global routing setup WNS (ps)          -143.2 before repair, -139.2 after
Detailed routing violations            0
ECO before repair, extracted (ps)      -97.6 setup, -3.7 hold
ECO useful-skew buffers                9
ECO after routing, extracted (ps)      -86.5 setup, +0.8 hold
Cells after the ECO                    23,189 (SLVT 2.4%)
=====================================  ===========

Two side runs from run 7's placement were judged at the tree and not
continued: useful skew of 20 ps at the tree stage (-101.7 ps), and a run
with the pass bits and half counts kept as well (placed -15.8 ps, tree
-114.2 ps; cand_ready -115.4 ps against -117.1 ps without them).

The misses after the ECO are the candidate count's port paths: cand_ready
at -86.5 ps and the C0 thermometer registers at -51.6 ps and less. On top
run 6's final database, sign-off's own timing with the port budgets given
as the mean arrival in numbers (the functional SDC as committed) read
cand_count to the C0 pass count at +1.7 ps instead of -48.0 ps, and its
sdc check passed 21 of 21 items. Run 7 has not been judged by sign-off:
the finish stage wrote 6_final.odb but no GDS (the GDS target was not run),
so there is no DRC run and no whole sign-off run of run 7. A timing-only
sign-off run, ``signoff run signoff/pse_top.toml --only
slack,clocks,electrical`` on run 7's 6_final.odb, read:

- setup -37.5 ps at SS in functional mode, 2 of 6,947 endpoints (-40.2 ps
  in all), cand_count to cand_ready; every other setup item passed, among
  them the C0 thermometer, scan_out and shift mode;
- hold passed in every mode and corner (worst +1.1 ps);
- port skew passed at every corner;
- slew: 6 pins over 320 ps at SS (worst wire9583/A, 541.9 ps), 5 at TT
  and FF, against 29 in run 6.

It ended SIGNOFF FAIL only because the pending rows of run 6 that now pass
were still listed; they were removed after it. It was not run with
--record, and no other group was run on run 7.
