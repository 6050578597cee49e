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

GDS and DRC of run 7 came afterwards, from the same final database
(``make top-do-gds``, 14 s, then ``signoff run signoff/pse_top.toml
--only drc``, 52 minutes on 8 cores over 353 of the 1,764 windows). The
grid's M5-to-M8 stacks no longer break M6.W.2 or V6.S.1-2-3, so their
pending rows were removed. The 177,961 remaining markers lie in the 18
rules that stock blocks break too, which sign-off does not judge.

9. Run 8
========

Sign-off's path of run 7 ran 14 cells from ``cand_count`` to
``cand_ready``: five for the threshold comparison, four for the half counts
and the thermometer, and five for the ready term. Synthesis had mapped them
for area, because ABC maps the flattened top for the top's own longest path
and counts the port inputs as early as registers. Run 8 puts the pass test
(``pse_pass_test``) and the ready rule's late term (``pse_ready_fit``) in
modules that keep their hierarchy, so that ABC maps each for its own depth.
scripts/equiv_port.sh proves the port modules equal to the previous
revision. The synthesized netlists, timed by scripts/port_timing.tcl at SS
with no wires:

=====================================  ===========  ===========
Figure                                 Run 7        Run 8
=====================================  ===========  ===========
Cells, cand_count to cand_ready        14           12
Slack at cand_ready (ps)               -77.4        +37.8
=====================================  ===========  ===========

A first attempt kept every level of the logic as a kept net instead. Yosys
then merged the levels across the kept nets and ABC buffered them: 21 cells
and -48.0 ps, so it was dropped before layout.

Run 8 also took the tile's views with their wires (the views of tile run 7
had been written with no parasitics read, which gave the tile's outputs
about 100 ps too little clock-to-output at SS), and an ECO wire limit of
100 um. It was built beside run 7 (``TOP_NAME=pse_top_d``); placement ran
against the old tile views, the later stages against the new ones.

=====================================  ===========  ===========
Figure                                 Run 7        Run 8
=====================================  ===========  ===========
Placed WNS (ps)                        -20.3        +1.5
Tree setup WNS, flow form (ps)         -117.4       -64.7
Hold buffers after the tree            2,162        2,387
Global routing overflow                0            0
Global routing setup WNS (ps)          -139.2       -84.5
=====================================  ===========  ===========

At the tree, timed as sign-off times the port budgets (placement
parasitics), the worst ``cand_ready`` path is no longer from the port. It
starts at the C0 thermometer register ``c0_at_least[7]``, whose gated
clock arrives 53 ps after ``cand_ready``'s at SS, and ends at -4.2 ps.

After routing and the ECO (9 useful-skew buffers), the flow's extracted
setup was -14.2 ps at ``cand_ready`` and hold +2.7 ps. A timing-only
sign-off run (``--only slack,clocks,electrical``) on run 8's final
database read:

=====================================  ==================  ==================
Item                                   Run 7               Run 8
=====================================  ==================  ==================
Setup, func, SS (ps)                   -37.5 (cand_ready)  passes
Output setup, func, SS (ps)            passes              -5.2 (tok_data[63])
Hold, every mode and corner (ps)       +1.1                +1.4
Port skew at SS, clk_core (ps)         35.2                48.0, against 47.15
Pins over the slew limit at SS         6 (541.9 ps)        3 (338 ps)
Pins over the slew limit at TT, FF     5                   0
=====================================  ==================  ==================

The candidate port now meets its budget. The new misses come from the tree
being longer: the tile's views with their wires moved the mean arrival at
SS from 661.6 to 719.5 ps. The token registers sit behind their own clock
gate, and the tree clocked that branch 48.0 ps ahead of the mean. The
reference form that the flow's sessions use read every clk_core output
48.6 ps better than sign-off (tok_data[63]: +43.4 ps in the flow's form,
-5.2 ps in sign-off's), so the ECO had not repaired it.

10. Runs 9 and 10
=================

Run 9 is run 8's routed database with the ECO stage run again
(``make top-eco``) with three additions. One buffer at the token clock
gate's clock pin moves that branch later. The flow repairs clk_core outputs
against sign-off's budget, since the functional SDC tightens their budget
by 50 ps in the flow (``PSE_FLOW_OUTPUT_MARGIN``). The slew margin is 20%.
Its whole sign-off run read:

- port skew, slew and functional setup passing;
- output setup -5.1 ps at ``tok_data[190]`` (1 of 307 endpoints), a path
  that the ECO's new routes left short;
- shift-mode hold at FF -0.07 ps from ``cand_count[11]`` to
  ``cand_ready``, because the shift SDC still counted clk_core's port
  budgets from a reference register, whose early-derated clock path came off
  the hold budget of every input;
- DRC passing on 353 of 1,764 windows, and every other check passing except
  ``levels``, since the tile's sign-off report in the checkout predated the
  top's RTL change.

Run 10 adds a last ECO step that needs no new wires (flow/common/eco_vt.tcl,
``make top-eco-vt``). It extracts the routed database and swaps every data
cell on an output path still under 10 ps (in the flow's form with the output
margin) to its SLVT twin, which has the same footprint and pins. Three paths
qualified, and 18 cells were swapped. The shift SDC now gives clk_core's port
budgets as the mean arrival in numbers, as the functional SDC does. Run 10
went through the finish stage and GDS again from the swapped database.
Its 5_4_eco.odb is run 9's ECO output, copied, since the ECO now writes
that name.

Run 10's whole sign-off run (``--record``) passed 28 checks: setup +9.0 ps
and hold +7.6 ps over every mode and corner, port skew 39.5 ps against
47.15, no pin over the slew limit, IR drop 0.45% (VDD) and 0.46% (VSS),
DRC on 353 windows, LVS, routing and mutants (29 of 30, 20 of 20). It failed
``levels`` alone: the tile's sign-off run on tile run 7 with the new views
(SIGNOFF PASS, 28 checks) was still rewriting its report when the top's run
started. ``signoff run --only levels`` then passed. scripts/check_targets.py
passed (drop summed over both levels 0.91% VDD, 0.78% VSS; SLVT 0% and
3.2%).

The project's own checks (``make signoff-checks``) ran on run 10 with tile
run 7 in the working checkout: both floorplan checks, the scan-path proof
at both levels, the scan shift of all 36 chains (242 s) and the reset
simulation passed. scripts/check_targets.py ran while the tile's sign-off
folder was being rewritten and failed for want of its report; it was run
again after both sign-off runs. The hand-off groups at SS, in flat timing of
both netlists and in sign-off's timing with the tile's Liberty view:

======================================  ===========  ============
Group                                   Flat (ps)    Liberty (ps)
======================================  ===========  ============
Candidate port to C0                    +83.0        +59.5
Port, C0 and C1 to C1 and C2            +142.7       +142.7
C3 to tile input registers              +155.1       +201.0
Tile result registers to R and port     +297.6       +309.6
======================================  ===========  ============

Flat timing now applies the shift exceptions to the SI pins inside the tiles
(warning 1551 no longer appears). The groups that cross the tile's edge
differ by up to 46 ps, because the Liberty view ends at the tile's pins and
the flat netlist runs on to the tile's registers. The candidate group
differs because the flat session's mean clock arrival includes every tile
register.

The clock split at SS, from the sign-off runs: the mean arrival at the
top's port registers is 719.5 ps in run 8 (661.6 ps in run 7), and the
tile's own mean arrival is 362 ps, so the top's trunk to the tiles is about
357 ps. The tree builder balances the top's registers to the tiles' clock
latency as their Liberty views give it, and the views with wires raised it.
A shorter trunk was not tried in this round.
