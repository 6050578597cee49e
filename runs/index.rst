.. ===========================================================================
.. index.rst  Table of flow runs
.. ===========================================================================

=====================
Biobio-PSE run table
=====================

1. Runs
=======

Every flow run that decided something is listed below, with a record of its
own beside this file. Placement slack is at the slow corner with placement
parasitics, ideal clocks, 30 ps setup uncertainty and 5% derates. Slack
after the clock tree is the flow's own, with the tree propagated and the
port budgets counted from the registers' mean arrival. Routed figures are
from the sign-off runs of section 2.

===================  ==================  ==========  ==========  ==========  ========  =====  ============
Run                  Stage reached       WNS (ps)    TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)
===================  ==================  ==========  ==========  ==========  ========  =====  ============
tile_synth           synthesis           +217        0           --          --        --     4,599.9
tile_floorplan       floorplan           --          --          --          --        --     7,878.6 core
tile_place (1)       detailed placement  -11.3       -290.2      -8.3        --        --     4,824.2
tile_place (2)       detailed placement  +30.3       0           -10.9       --        --     4,817.4
tile_route (1)       clock tree          -113.2      -3,618      +9.9        --        --     5,057
tile_route (3)       GDS                 -6.7        -14.2       +0.6        0         0      5,126.7
tile_route (4)       GDS                 +14.0       0           +3.5        0         0      5,131.1
tile_route (5)       GDS                 +22.0       0           +4.8        0         0      5,096.9
tile_route (6)       GDS                 -9.3        -9.3        +4.3        0         0      5,125.9
tile_route (7)       GDS after ECO       +13.0       0           +9.6        0         0      5,135.3
top_synth            synthesis           --          --          --          --        --     1,961
top_place (1)        detailed placement  -382.1      -9,760.5    --          --        --     plan's tile
top_place (2)        detailed placement  -189.1      -819.1      --          --        --
top_place (3)        detailed placement  -204.0      -411.1      --          --        --     2,838
top_route (2)        global routing      -220.7      -4,020      -67.2       32,099    --
top_route (3)        global placement    --          --          --          --        --     diverged
top_route (4)        global placement    --          --          --          --        --     DPL-0036
top_route (4b)       detailed placement  -47.6       --          --          --        --
top_route (5)        detailed placement  -21.2       -27.9       --          --        --
top_route (5a)       clock tree          --          --          stopped     --        --     RSZ-0060
top_route (5c)       global routing      -59.2       --          +7.8        915       --     stopped
top_route (5f)       detailed routing    -78.8       -243.7      +8.5        0         ~140   stopped
top_route (6)        detailed placement  -51.7       -81.7       --          --        --
top_route (6)        GDS                 -62.4       -553        -18.9       0         0      132,701 (tiles in)
top_route (7)        detailed placement  -20.3       --          --          --        --
top_route (7)        clock tree          -117.4      -196.2      +7.1        --        --
top_route (7)        routed, after ECO   -86.5       -161.7      +0.8        0         0      132,807 (flow's)
top_route (8)        detailed placement  +1.5        0           --          --        --
top_route (8)        global routing      -84.5       -151.5      --          0         --
top_route (8)        GDS after ECO       -5.2        -5.2        +1.4        0         --     sign-off, outputs
top_route (9)        GDS after ECO       -5.1        -5.1        -0.07       0         0      sign-off
top_route (10)       GDS after ECO       +9.0        0           +7.6        0         0      133,030.5 (cells)
clean build          tile GDS only       --          --          --          --        --     DPL-0036 at the top
clean build 2        both GDS after ECO  -16.0       -86.6       -4.0        0         0      133,039.4 (cells)
clean build 2, ECO   GDS after ECO       +2.0        0           +5.0        0         0      24,260 cells
clean build 3        both GDS after ECO  +11.4       0           +5.6        0         0      24,398 cells
clean build 3, ECO   GDS after Vt step   +11.4       0           +5.6        0         0      24,398 cells
clean build 4        top ECO stopped     --          --          --          --        --     GRT-0116
clean build 4, ECO   GDS after Vt step   -3.2        -3.2        -0.14       0         --     23,995 cells
second checkout A    GDS after Vt step   -15.7       -86.3       -1.48       0         --     sign-off
second checkout B    GDS after Vt step   +2.1        0           -0.53       0         --     sign-off
second checkout C    GDS after last ECO  +0.96       0           +4.2        0         --     sign-off
clean build 5        top ECO stopped     --          --          --          39        --     GRT-0116
clean build 5        routed, after ECO   -15.0       --          -2.49       39        0      flow, stopped
clean build 5        both GDS, last ECO  +0.96       0           +4.2        0         0      23,792 cells
clean build 6        both GDS, last ECO  +0.96       0           +4.2        0         0      23,792 cells
tile_datapath        synthesis           +275        0           --          --        --     3,050.5
tile_datapath (1)    detailed placement  +18.0       0           --          --        --     3,348.3
tile_datapath (2)    detailed placement  +49.1       0           --          --        --     3,327.8
clean build 7        tile GDS after ECO  -11.0       -11.0       +4.4        0         0      3,568.3
clean build 7        top placement       +0.5        --          --          --        --     C2 paths
top trial x          global routing      --          --          --          >0        --     stopped
top trial y          global routing      -25.5       -200.6      --          0         --     603,514 um wire
build 1.1            top global routing  +7.6        0           --          0         --     flow's SDC
build 1.1            both GDS, last ECO  +22.4       0           +7.9        0         0      22,063 cells
build 1.1, spread    both GDS, last ECO  +19.9       0           +5.6        0         0      22,047 (sign-off)
release 1.1          both GDS, last ECO  +19.9       0           +5.6        0         0      22,047 (sign-off)
clean build 12       tile GDS after ECO  +28.7       0           +8.0        0         0      SIGNOFF PASS
clean build 12       top last ECO        +16.1       0           -1.8        0         0      flow's timing
trial 12             both GDS, last ECO  --          --          --          0         0      flat: +2.0 hold
===================  ==================  ==========  ==========  ==========  ========  =====  ============

Clean build 2 is ``make signoff`` of commit c0b7b7c from a fresh clone
(runs/clean_build.rst, section 5); its row gives the top's sign-off figures,
with TNS the sum of the setup misses. "Clean build 2, ECO" is its databases with the ECO
attempts of runs/clean_build.rst, section 5.5, run again in the working
checkout. Clean build 3 is ``make signoff`` of commit a7c71ad (section 4 of
the same record): its top missed only clk_fab's port skew, by 1.2 ps, and
"clean build 3, ECO" is its routed database with the Vt step of commit
f33b905, the signed-off top. Clean build 4 is ``make signoff`` of commit
316e4d6 (section 3): its top's ECO stopped at the incremental global route,
and "clean build 4, ECO" is the same clone's ECO, SLVT step and finish
again with commit 072fa63's fix, judged by a timing-only sign-off run (DRC
not run; it also failed one clock slew and 19 data slews). Their cell
counts are the flow's final report's, fill aside. Clean build 5 is ``make
signoff`` of commit 9836b02, with the top's ECO stages of commits 48d6d62
(stopped by overflow), 1c4bf5f (stopped by hand at -15.0 ps in the flow's
own timing) and a00e3fa, pulled into its clone during the build
(runs/clean_build.rst, section 2); "second checkout" A to C are the ECO
runs on the same routed top that section 2.3 of that record describes,
each judged by a timing-only sign-off run. Clean build 6 is ``make signoff`` of commit
a11a709, which ran from RTL to both verdicts and the own checks without a
stop or a change to its clone (runs/clean_build.rst, section 1); each of
its databases, 20 of the tile and 22 of the top, is the same file as clean
build 5's.

The tile_datapath rows are release 1.1's tile (runs/tile_datapath.rst):
its synthesis (register paths in OpenSTA on the netlist), its placement
with the positional sum at T1 (1) and at T2 (2). Clean build 7 is ``make
signoff`` of commit 0ea24d3 from a fresh clone, whose tile is the first
routed tile of release 1.1; its top was still in layout when the table was
written. Its placement row is the worst of the top's register and port
groups in a session of its own, as in runs/top_outline11.rst. Top trials x
and y are that build's top again with the fence fix alone and with the
fence fix and the moved feed channel (runs/top_outline11.rst, section 4).
"Build 1.1" is release 1.1's build, made in the same checkout in stages as
the flow was fixed (runs/clean_build11.rst); its GDS row gives the top's
sign-off figures, and "build 1.1, spread" its top taken through the ECO
stages again with the feed channel's delay buffers set in a line (section
6 of that record). "Release 1.1" is ``make signoff`` of commit fc612e3 from a
fresh clone (runs/release11.rst), the build from which release 1.1 is
declared; its databases are the same files as those of build 1.1 up to the
top's ECO, and as those of "build 1.1, spread" after it. Clean build 12 is
``make signoff`` of commit 2365ced, the token register mend, from a fresh
clone (runs/clean_build12.rst, sections 1 and 4), resumed in the same
clone in a second session; its tile row gives the tile's sign-off
figures. Its top's route and ECO stage ended clean; the route of its
last ECO stage stopped twice (a pin without an access point, then 92
violations) and ended clean in a third run with the stage's fixes, and
the top's row gives the flow's own extracted timing after that stage
(runs/clean_build12.rst, section 6). Its sign-off runs failed the port
skew of clk_core (section 2); the cause, a late branch of the clock
tree, and the fixes tried on it are in runs/clean_build12.rst, section 7,
where no sign-off run followed. Trial 12 is the top laid out against that build's tile
before the tile's ECO (runs/clean_build12.rst, section 5), on which the
flat check ran; its row gives the flat check's worst hold out of the
tiles at FF, and no view-based figures were read from it.

Tile run 1 missed only at clock gate enables, which the RTL then took from
registers. Runs 3 to 5 are the routed tiles judged by whole sign-off runs
(section 2). Hold before the clock tree is not a sign-off figure. The top's
run 2 placed at -66.1 ps with SLVT open to the repairs, and global routing
then failed at the spine's west end (see top_route). Runs 3 and 4 placed
with one fence a stage. Run 4b, the same placement legalized after the fence
hook was fixed, reads -47.6 ps on functional paths (shift paths timed at the
core period aside) and did not reach the clock tree.

2. Sign-off runs
================

The sign-off command ran whole on the routed tiles, and with ``--only`` or
``--early`` on the other results.

===========================================  ==========  ==========================================
Command                                      Level       Result
===========================================  ==========  ==========================================
``--only lock,design,bench``                 both        PASS, 11 runs, token rate 100, latency 16
``--only mutants``                           pse_tile    PASS, 90% of 30, 90% of 20 in control
``--only mutants``                           pse_top     PASS, 93% of 30, 95% of 20 in control
``--early 3_place.odb``                      pse_tile    PARTIAL, every judged check passed
``--early 1_2_yosys.v``                      pse_top     PARTIAL, every judged check passed
``--early 3_place.odb``                      pse_top     PARTIAL, every judged check passed
whole, tile run 3                            pse_tile    FAIL: slack, clocks, electrical, structure
whole, tile run 4                            pse_tile    FAIL: clocks (slew)
whole, tile run 5                            pse_tile    FAIL: clocks (port skew)
whole, tile run 6                            pse_tile    FAIL: slack (-9.3 ps, one endpoint); OPEN
                                                         with signoff/pending
whole, tile run 7c (ECO, patches dropped)    pse_tile    FAIL: routing (8,779 markers), lvs
                                                         (gds/wires); slack passed; stopped
whole, tile run 7                            pse_tile    SIGNOFF PASS, 26 checks; recorded
whole, top run 6                             pse_top     FAIL: structure, crossings, grid, ir,
                                                         drc, slack, clocks, electrical, record
``--only``, three runs, top run 6            pse_top     PASS: structure and crossings, grid, ir;
                                                         after the configuration's additions
whole, top run 6, second                     pse_top     SIGNOFF OPEN, 25 passed; open: drc,
                                                         slack, clocks, electrical; recorded
``--only drc``, top run 7                    pse_top     the grid's stacks pass M6.W.2, V6.S.1-2-3
``--only slack,clocks,electrical``, run 7    pse_top     setup -37.5 ps at cand_ready, 6 slew pins
``--only slack,clocks,electrical``, run 8    pse_top     output setup -5.2 ps, port skew 48.0 ps,
                                                         3 slew pins
whole, top run 9                             pse_top     FAIL: slack (-5.1 ps output, -0.07 ps
                                                         shift hold), levels; recorded
whole, clean build, tile                     pse_tile    SIGNOFF PASS, 26 checks; recorded
whole, tile run 7 with views with wires      pse_tile    SIGNOFF PASS, 28 checks
whole, top run 10                            pse_top     FAIL: levels only, 28 passed (the tile's
                                                         run was rewriting its report); recorded;
                                                         ``--only levels`` then PASS
whole, clean build 2, tile                   pse_tile    SIGNOFF PASS, 26 checks; recorded
``--release``, clean build 2, tile           pse_tile    SIGNOFF PASS, 27 checks
whole, clean build 2, top                    pse_top     FAIL: slack only (setup -16.0 ps, hold
                                                         -4.0 ps), 27 passed; recorded
``--only slack,clocks,electrical``, ECO      pse_top     PASS all three (setup +2.0 ps, hold
                                                         +5.0 ps, port skew 44.0 ps), on clean
                                                         build 2 after the ECO attempts
whole, clean build 2 after the ECO attempts  pse_top     SIGNOFF PASS, 30 checks; not recorded
whole, clean build 3, tile                   pse_tile    SIGNOFF PASS, 26 checks; recorded
``--release``, clean build 3, tile           pse_tile    SIGNOFF PASS, 27 checks, in the clones of
                                                         a7c71ad and f33b905
``--only slack,clocks,electrical``, build 3  pse_top     FAIL: clocks (clk_fab port skew 126.2 ps);
                                                         setup +11.4 ps, hold +5.6 ps
whole, clean build 3, top                    pse_top     FAIL: clocks only, 27 passed
whole, clean build 3 after the Vt step       pse_top     SIGNOFF PASS, 28 checks; recorded
``--release``, clean build 3 after Vt step   pse_top     SIGNOFF PASS, 29 checks
whole, clean build 4, tile                   pse_tile    SIGNOFF PASS, 26 checks; recorded in its
                                                         clone only
``--release``, clean build 4, tile           pse_tile    SIGNOFF PASS, 27 checks
``--only slack,clocks,electrical``, build 4  pse_top     FAIL: setup -3.2 ps (``cand_ready``), shift
after the ECO fix                                        hold -0.14 ps, clock slew 86.6 ps at TT,
                                                         19 data slews up to 361 ps; port skew
                                                         passed (clk_core 36.0 ps)
``--only slack,clocks,electrical``, build 4  pse_top     FAIL: shift hold -0.12 ps, clock slew
with the SLVT step for slew and setup                    86.6 ps at TT; setup +5.7 ps and
                                                         electrical passed
whole, clean build 5, tile                   pse_tile    SIGNOFF PASS, 26 checks; recorded
``--release``, clean build 5, tile           pse_tile    SIGNOFF PASS, 27 checks
``--only slack,clocks,electrical``, second   pse_top     FAIL: setup -15.7 ps, shift hold -1.48 ps;
checkout A                                               clocks and electrical passed
``--only slack,clocks,electrical``, second   pse_top     FAIL: hold -0.53 ps, two slew pins up to
checkout B                                               330.8 ps; setup +2.1 ps, clocks passed
``--only slack,clocks,electrical``, second   pse_top     PASS all three: setup +0.96 ps, hold
checkout C                                               +4.2 ps, slew 302.7 ps
whole, clean build 5, top                    pse_top     SIGNOFF PASS, 28 checks; recorded
whole, clean build 6, tile                   pse_tile    SIGNOFF PASS, 26 checks; recorded
``--release``, clean build 6, tile           pse_tile    SIGNOFF PASS, 27 checks
whole, clean build 6, top                    pse_top     SIGNOFF PASS, 28 checks; recorded
``--release``, clean build 6, top            pse_top     SIGNOFF PASS, 29 checks
``--only lock,design,bench``, release 1.1    both        PASS, 14 items, token rate 100, latency 16
``--only coverage``, release 1.1             both        PASS, tile 100% and 100%, top 99.455% and
                                                         99.281%
``--only mutants``, release 1.1              pse_tile    PASS, 30 of 30 and 20 of 20 in control
``--early 3_place.odb``, release 1.1         pse_tile    PARTIAL, every judged check passed
whole, clean build 7, tile                   pse_tile    FAIL: slack (setup -11.0 ps), clocks (port
                                                         skew 60.0 ps), 24 passed; recorded in its
                                                         clone only
whole, clean build 7's tile after the Vt     pse_tile    FAIL: record only (figures against release
step                                                     1.0's), 26 passed; setup +28.7 ps, port
                                                         skew 35.2 ps
the same with ``--record``                   pse_tile    SIGNOFF PASS, 26 checks; recorded in its
                                                         clone only
``--only timing``, build 1.1, top            pse_top     PARTIAL, 8 passed: setup +22.4 ps, hold
                                                         +7.9 ps, port skew 35.5 ps
whole, build 1.1, tile (step 3)              pse_tile    FAIL: drc, lvs (16 SLVT cells not at their
                                                         place in the GDS), 24 passed
whole, build 1.1, tile (step 5)              pse_tile    SIGNOFF PASS, 26 checks; recorded in its
                                                         clone only
``--release``, build 1.1, tile               pse_tile    SIGNOFF PASS, 27 checks
whole, build 1.1, top                        pse_top     FAIL: ir (VSS 1.62%, limit 1.5%), 27
                                                         passed; recorded in its clone only
``--release``, build 1.1, top                pse_top     FAIL: ir, 28 passed
whole, build 1.1's top with the delay line   pse_top     SIGNOFF PASS, 28 checks (IR 1.11%);
spread in its ECO                                        recorded in its clone only
whole, release 1.1, tile                     pse_tile    SIGNOFF PASS, 26 checks; recorded
``--release``, release 1.1, tile             pse_tile    SIGNOFF PASS, 27 checks
whole, release 1.1, top                      pse_top     SIGNOFF PASS, 28 checks; recorded
``--release``, release 1.1, top              pse_top     SIGNOFF PASS, 29 checks
whole, clean build 12, tile (three times)    pse_tile    SIGNOFF PASS, 26 checks; recorded in its
                                                         clone only
``--release``, clean build 12, tile          pse_tile    SIGNOFF PASS, 27 checks
``--release``, clean build 12, top           pse_top     FAIL: clocks (port skew clk_core 70.5 ps
                                                         at SS), gatesim (the stale pending row);
                                                         slack passed (setup +18.0 ps, hold +7.3 ps)
whole, clean build 12, top                   pse_top     FAIL: clocks and gatesim as above; both
                                                         runs stopped before drc and mutants ended
===========================================  ==========  ==========================================

The mutant figures in the table predate two checks in the testbench that
answer the survivors of those runs. Every AHB transfer is placed in a window
of core edges taken from the crossing, so a DROP_COUNT read or clear and a
STATUS.IDLE read must act within one core edge of the third edge after the
request rises. Run ``test=edges`` also sends exact rounding ties at SHIFT 26
to 30 through tiles 4 to 15. The mutant runs were repeated with both checks
at the tool's default draw, in which the tile caught 29 of 30 and 19 of 20
in control, and the top 29 of 30 and 20 of 20. Bit 25 of the requantization
product stuck at 1 in the sticky term and the T4 partial-product bit of tile
5 stuck at 1 fail ``test=edges``. The ``served`` flag inverted in the
configuration core's access condition is no longer drawn. Applied by hand,
it fails ``test=config``, both ``test=random`` runs and
``test=reset_minimum``. The draw follows the tile's RTL, which no longer
takes ``bc_valid`` into the idle gate's enable, and the tool now sets the
gate-enable mutant of ``valid[4]`` aside by rule.

The tile's sign-off configuration now also runs a testbench on the tile's
own ports (``pse_tile_tb``, seeds 1 to 3). It requires ``res_data`` to change
only at the seventh edge after a sampled survivor and then to carry the
model's result. With it, the tile catches 30 of 30 and 20 of 20 in control at
the default draw, where the top-level bench alone catches 29 of 30 and 19 of
20, the figures that bind at a release. Line and branch coverage of the tile stay at 100%. These figures are from
``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on the
working tree.

The mutants that the top-level bench cannot catch are listed below.

========  ==============================================  ==================
Level     Mutant                                          Verdict
========  ==============================================  ==================
tile      ``valid[4]`` stuck at 1 in the register         caught, tile bench
tile      ``rst_n`` stuck inactive on the valid bits      caught, tile bench
top       IDLE's term for a beat in C0 or C1 stuck at 0   equivalent
========  ==============================================  ==================

The first reloads ``res_data`` at every edge, against the tile's port
behaviour in the Biobio-PSE interface specification, section 1.3. The top's
token register loads ``res_data`` only in a token's cycle, so no port of
``pse_top`` shows it. The tile bench drives random values on ``bc_*``
between survivors, so the extra loads change ``res_data`` in cycles with no
result due, and each seed fails within its first 50 edges. The second lets
valid bits left from power-up reach ``res_data`` after the first reset,
which the tile bench fails at edge 7. A survivor that is in flight at a tile
reset, or is offered during one, may still give its result or not, because
the specification does not say what the tile's reset does to it. At the top
such a result never reaches a token. The third makes IDLE read 1 while a
beat is in C0 or C1 with ENABLE clear. Only a beat accepted at the edge that
clears ENABLE can be there, and it reaches C2 two edges later. The next
access reaches the core more than ten core edges after that edge, whether
the CTRL write's handshake completes or a fabric reset abandons it, so no
STATUS read or busy check can see it.

The other mutant figures are from the clean-clone run of ``bash .ci/run`` on
this commit's parent, which passed in 39 minutes.
