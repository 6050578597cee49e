.. ===========================================================================
.. clean_build.rst  Clean make signoff runs
.. ===========================================================================

===================
Clean builds
===================

Each build below is ``make signoff`` from a fresh clone of one commit, with
no build folder and an empty HOME, on this machine's 15 cores. Stage times
are from the clone's build/signoff_times.txt.

1. Commit 9836b02, with the top's ECO of commits 48d6d62 to a00e3fa
===================================================================

1.1 Build
---------

``make signoff`` of commit 9836b02 started at 16:43 in a fresh clone with an
empty build folder and an empty HOME. Beside it ran the second checkout's
top ECO runs of section 1.3 (8 threads) and, after the tile's sign-off run,
the tile's release run (4 threads). While the clone's top was being routed,
the clone was pulled to commit 48d6d62, and later to commits 1c4bf5f,
a4f1759 and a00e3fa. These commits change only the top's ECO stages
(flow/common/eco.tcl, flow/common/eco_vt.tcl, flow/common/eco_last.tcl and
flow/top.mk) and the records. Every stage up to the top's detailed route
therefore ran from commit 9836b02, and the ECO stages ran from the route
stage's database each time. The pulls were needed because the second
checkout's runs judged each change only about an hour before the clone's
ECO was due. A clean build of commit a00e3fa would run the same stages
(the top's flow repeats, section 2.4), but none was run.

``make signoff`` stopped after 173 min 20 s, when the ECO of commit 48d6d62
ended its full global route with overflow (section 1.4). The top's ECO
stages and finish, its whole sign-off run and the project's own checks
were then run in the clone by the commands of ``make signoff``
(``make top-final``, ``signoff run signoff/pse_top.toml -j 8 --record --out
build/signoff/pse_top``, ``make signoff-checks``). Stage times, in seconds:

======================  ==========  ============================================
Stage                   Wall time   Inside it
======================  ==========  ============================================
tile-final              5,603       synthesis to GDS with the tile's ECO
tile-views              90          three corners, one session each
signoff-tile            1,120       beside the top's layout
top-final, first        about       synthesis to detailed route about 62 min
                        5,200       (the top's stages to 5_3_fillcell.odb are
                                    commit 9836b02's), then the ECO of commit
                                    48d6d62 until GRT-0116
top-final, twice more   3,222       the ECO of commit 1c4bf5f, stopped by hand
                        (last)      during its last stage (section 1.4), then
                                    that of commit a00e3fa: ECO, SLVT step,
                                    last ECO stage, fill, report and GDS
signoff-top             2,318       whole run with ``--record``
signoff-checks          516         passed, section 1.5
======================  ==========  ============================================

1.2 Tile
--------

The tile's whole sign-off run ended ``SIGNOFF PASS pse_tile: 26 passed``,
with every tile figure of runs/signoff.csv equal to the clean build of
commit 316e4d6's (section 2.2): setup +18.5 ps at SS, hold +9.0 ps at FF
(8.963 ps), 38,692 cells. Its three Liberty views are the same files as
that build's, so the tile's flow repeated this time, detailed route
included. A release run on the same results (``signoff run
signoff/pse_tile.toml --release -j 4 --out build/signoff/pse_tile.release``,
beside the top's layout) ended ``SIGNOFF PASS pse_tile: 27 passed`` in
28 min 49 s.

1.3 Top ECO, judged in a second checkout
----------------------------------------

The second checkout of section 2.4, with the flow files of commit 9836b02,
took the top from its own placement, which equals that of the clean build
of commit 316e4d6, through the clock tree with its leaf buffers, global and
detailed routing (0 violations), the ECO and the SLVT step to GDS, with
``make top-final``. Its tile views were those of that build's tile, which
are the same files as this build's (section 1.2).
Each result below is a timing-only sign-off run, ``signoff run
signoff/pse_top.toml --only slack,clocks,electrical -j 8``.

Run A, the flow of commit 9836b02: the ECO's slew and wire repair inserted
992 buffers in 715 nets and its hold repair 165 buffers, and the SLVT step
chose 35 swaps. Sign-off passed clocks (clock slew at most 26.9 ps at TT
against 86.6 ps in section 2.3, so the clock leaves hold at the routed top;
port skew clk_core 39.4 ps of 47.15 at SS) and electrical, and failed
slack:

- setup -15.7 ps at SS, ``u_cand_in.c0_at_least[7]`` to
  ``u_ready.cand_ready``, and 12 more endpoints down to
  ``u_cfg_core.drop_count`` from ``u_cand_in.c0_sow`` (-86.3 ps in all).
  Every data cell on both paths was SLVT already except one hold buffer on
  each: ``hold16251`` (BUFx2, RVT, 38.9 ps at SS) right behind
  ``c0_at_least[7]``, and ``hold16260`` (38.4 ps) right behind ``c0_sow``.
  In a timer session of sign-off's FF parasitics and constraints (not a
  sign-off run), the first served the hold of the late-clocked drop
  counter registers ``drop_count[2]`` and ``drop_count[3]`` (+22.7 ps with
  it). The ECO's hold repair ran with no setup margin, so it put the
  buffer on the shared driver, and the routes after it took the last
  setup picoseconds.
- hold -1.48 ps at FF in shift mode, ``u_select.c1_patch[771]`` to the
  scan input of ``u_cfg_core.drop_count[0]``, whose clock (the register
  tree behind the delay chain) arrives 66 ps after the C1 branch's at FF.
  The SLVT step had already slowed the launching register to RVT and had
  no other swap.

Commit 48d6d62 makes three changes to the top's ECO. The hold repair
inserts a buffer only where the paths through it keep 20 ps of setup, the
flow's setup margin; the SLVT step's hold pass slows the path cell nearest
the endpoint (one a round, while it keeps 30 ps of setup) where the
launching register has no slower twin; the ECO's hold margin is 20 ps and
its slew margin 30%.

Run B, the first two changes of commit 48d6d62 (hold margin 10 ps, slew
margin 20%), from the same routed database: the hold repair inserted 41 buffers and left every hold path
at 8.75 ps or more (RSZ-0064: not all within the margin); after the routes
the flow read the scan input of ``drop_count[0]`` at -13.89 ps. The SLVT
step made 48 swaps: the register and then the path's two repeaters took
that path to -0.5 ps. Sign-off, 5 min 37 s: setup +2.1 ps at SS (passed),
hold -0.53 ps at FF on the same scan path (failed), clocks passed, and
electrical failed with two pins over the slew limit at SS,
``place7018/A`` 330.8 ps and ``place7230/A`` 322.2 ps, behind C1 patch
registers that the SLVT step had already swapped to SLVT (30 such nets
over 304 ps before it, up to 375.8 ps, against the repair's target of 256
ps). Commit 48d6d62's hold margin of 20 ps and slew margin of 30% were
meant for these two misses; they were judged in the clean build only
(section 1.4).

Run C, the second checkout's run B database with the last ECO stage of
commit a4f1759 (flow/common/eco_last.tcl) and the finish stage: its list
phase found two register inputs under 3 ps of hold (the scan input of
``drop_count[0]`` and ``u_cand_in.c0_patch[957]``) and three nets over 310.4
ps, and gave each a buffer; only those five cells were placed, and the ten
nets whose pins changed were routed again around the others (136
violations after the first pass, 0 after the fifth; 17 min 56 s for both
phases). A timing-only sign-off run then passed all three groups: setup
+0.96 ps at SS (``c0_sow`` to ``cand_ready``), hold +4.2 ps at FF in shift
mode, worst data slew 302.7 ps at SS, clock slew 26.9 ps at TT, port skew
clk_core 39.8 ps of 47.15.

1.4 Top
-------

The top's stages up to detailed routing wrote the same files as the
second checkout's (the same sizes for every database to 5_3_fillcell.odb,
and the same ECO repairs below), and detailed routing ended with 0
violations. The ECO stages then ran three times from the route stage's
database:

- Commit 48d6d62 (hold margin 20 ps, slew margin 30%): the slew and wire
  repair found 758 slew violations (434 at 20%), resized 353 instances and
  inserted 1,217 buffers in 838 nets (992 in 715); the hold repair inserted
  182 buffers and left some paths under the margin (RSZ-0064), none under
  +1.44 ps in its view. The full global route ended with 39 overflow after
  30 congestion iterations (4 on M2, 15 on M4, 20 on M6), one track in each
  of a few gcells among the candidate port's pins at the west edge, and
  stopped the ECO (GRT-0116), and with it ``make signoff``.
- Commit 1c4bf5f lets that global route end congested while the detailed
  route must end clean. It did: 0 violations after the ECO's routes. The
  flow then read setup -15.0 ps at SS from ``u_cand_in.c0_at_least[1]`` to
  ``u_ready.cand_ready``, a register path that the SLVT step could not
  improve (16 swaps in all), and the last ECO stage's list found the same
  endpoint at -0.73 ps of hold, which it kept for setup, and three nets
  over the slew bound. The path was not read further. The run was stopped
  by hand during the last stage, and commit a00e3fa put the ECO's hold and
  slew margins back to the settings of runs B and C of section 1.3.
- Commit a00e3fa: the ECO repeated run B of section 1.3 in every figure
  that its log gives (992 slew and wire buffers in 715 nets, 41 hold
  buffers, 1,409 instances new, resized or moved, 0 overflow, 0 routing
  violations), the SLVT step made the same 48 swaps, and the last ECO
  stage wrote the same list as run C (two hold buffers, three slew
  buffers) and its detailed route went through the same counts to 0
  violations (136, 67, 62, 2, 0). This last pass of ``make top-final``
  took 3,222 s. The final report counts 23,792 cells (4,016 scan
  flip-flops, 4.1% SLVT).

The top's whole sign-off run (``signoff run signoff/pse_top.toml -j 8
--record --out build/signoff/pse_top``, 2,318 s) ended ``SIGNOFF PASS
pse_top: 28 passed``: setup +0.96 ps at SS (``u_cand_in.c0_sow`` to
``u_ready.cand_ready``), hold +4.2 ps at FF in shift mode, IR drop 0.87%
(VDD) and 1.07% (VSS) against 1.5%, DRC passed (258 rules), power 46.65 mW
on the workload at TT, lines 99.5% and branches 99.3% covered, mutants
96.7% of 30 and 100% of 20 in control. Its figures are the second
checkout's run C in every digit that both runs report. The run wrote the
record, runs/signoff.csv, with the tile's run. No release run of this top
was made.

1.5 Own checks
--------------

``make signoff-checks`` ran in the clone after the top's sign-off run (516
s) and passed every check: both floorplan checks, flat timing of both
netlists with the hand-off table, the hand-off table with the tile's slow
Liberty view (candidate port to C0 +42.8 ps, port, C0 and C1 to C1 and C2
+101.4 ps, C3 to the tile input registers +207.3 ps, tile result registers
to the token register +268.5 ps), the scan shift simulation of all 36
chains (``SCAN SHIFT PASS``), the scan path proofs of the tile and the top
(``PROVE PASS``), the reset simulation (``XPROP PASS``) and
scripts/check_targets.py (``TARGETS PASS``: rail drops 1.326% VDD and
1.391% VSS summed over both levels against 2%, SLVT 0.0% in the tile and
4.1% in the top).

2. Commit 316e4d6, and the ECO fix of commit 072fa63
====================================================

2.1 Build
---------

``make signoff`` of commit 316e4d6 started at 10:48 in a fresh clone with an
empty build folder and an empty HOME. Beside it ran a second checkout's top
flow for the repeatability checks of section 2.4 (8 threads, up to 16 busy
threads on the 15 cores) and, after the tile's sign-off run, the tile's
release run (4 threads). It failed after 180 min 49 s, because the top's
ECO stage stopped. Stage times, in seconds:

======================  ==========  ============================================
Stage                   Wall time   Inside it
======================  ==========  ============================================
tile-final              6,632       synthesis to detailed placement 9 min,
                                    clock tree and global route 8 min,
                                    detailed route 36 min, ECO 52 min, fill,
                                    report and GDS 5 min
tile-views              121         three corners, one session each
signoff-tile            1,045       beside the top's layout
top-final               --          stopped in the ECO after about 74 min:
                                    synthesis and floorplan 4 min, placement 18
                                    min, clock tree 4 min, global route 8 min,
                                    detailed route 28 min, ECO 12 min
signoff-top             --          not run: no top databases
signoff-checks          --          ran, and failed for want of the top's
                                    databases
======================  ==========  ============================================

2.2 Tile
--------

The tile's whole sign-off run ended ``SIGNOFF PASS pse_tile: 26 passed``:
setup +18.5 ps at SS, hold +9.0 ps at FF (8.963 ps), 38,692 cells, IR drop
0.46% (VDD), mutants 100% of 30 and 100% of 20 in control. A release run on
the same results (``signoff run signoff/pse_tile.toml --release -j 4``)
ended ``SIGNOFF PASS pse_tile: 27 passed`` in 30 min 24 s.

This tile is not the tile of the three earlier clean builds. Its stage
metrics equal theirs up to global routing, its global-route database writes
the same DEF and its route guides are the same file, yet its detailed route
parted from theirs at track assignment (21,946 vertical and 25,104
horizontal wires, against 21,912 and 25,102), and every later figure
differs slightly (setup +18.5 ps against +16.2 ps, 38,692 cells against
38,693). The cause was not found. The earlier builds ran their tile alone on
the machine; this one routed its tile while a second top flow ran beside
it. The scan stitching change of this commit was not the cause: with the
old and the new script, the tile's global placement database from the same
input was the same file. The clone's run record holds this tile's figures;
runs/signoff.csv of the checkout keeps those of the signed-off pair of
section 3.

2.3 Top
-------

After the tree the flow read setup -52.9 ps at global routing in its
reference-register form (-61.2 ps in commit a7c71ad's build), with no
overflow, and detailed routing ended with 0 violations. The ECO then stopped
with GRT-0116: its slew and wire repair inserted 942 buffers in 691 nets
(704 in 648 nets in commit a7c71ad's build), its hold repair 94 buffers,
and the incremental global route that closes the repair, which routes only
the changed nets around the kept routes of the others, ended with
overflow. Every wire is destroyed after it and all nets are routed again
from a global route of their own, so commit 072fa63 lets that incremental
route end congested (``-allow_congestion``), while the full global route
still fails on overflow.

The fix ran in the clean build's clone, pulled to commit 072fa63 with the
sources' dates set before the build's, by ``make top-final`` (39 min 55 s:
the ECO again, the SLVT step, fill, report and GDS). The ECO moved, resized
or inserted 1,274 instances and routed every net again; the full global
route ended with 0 overflow and detailed routing with 0 violations. Its last
extraction read setup -12.8 ps and hold -7.9 ps in the flow's form. The
SLVT step found no late port register and swapped 7 C0 and C1 patch
registers to RVT for hold.

A timing-only sign-off run on the result (``signoff run
signoff/pse_top.toml --only slack,clocks,electrical -j 4``, 8 min 21 s)
ended ``SIGNOFF FAIL``, all three groups failed:

- slack: setup -3.2 ps at SS, ``u_cand_in.c0_sow`` to ``u_ready.cand_ready``,
  1 of 6,947 endpoints; hold -0.14 ps at FF in shift mode,
  ``u_select.c1_patch[274]`` QN to ``u_select.c1_patch[20]`` SI, 1 of 10,975
  endpoints. The launching register was one of the seven that the SLVT step
  had already swapped to RVT (the flow read -7.9 ps before and -0.14 ps
  after the swap, as sign-off did); the capturing register's leaf buffer
  arrives 80 ps after the launching one's at FF, and the two are joined by
  the scan wire alone.
- clocks: clock slew 86.6 ps at TT against 60 ps at
  ``u_select.c1_patch[896]`` CLK, a register on a branch net of the C1 clock
  gate's tree (17 loads, 36 um across), which the ECO's legalization had
  moved by 7 um. Port skew passed: clk_core 36.0 ps of 47.15 at SS, clk_fab
  2.0 ps.
- electrical: 19 pins over the slew limit of 320 ps at SS, worst
  ``place7583/A`` at 361 ps. All lie on ten nets that a C1 patch register
  (SDFHx1, LVT) drives to the next flip-flop's scan input and to a placement
  buffer, 77 to 98 um across, below the ECO's wire limit of 100 um.

The whole recorded run that had started beside it was stopped. None of the
misses was repaired in this session. What was read on them:

- The hold miss and the clock slew share a net. The C1 clock gate's branch
  net ``clknet_2_0__leaf_u_select.c1_clk`` drives 15 leaf buffers, one
  register and a load inverter, and is routed almost wholly on M2 and M3,
  before the ECO as after it (53.7 um on M2 and M3, 8.2 um on M4),
  although the platform's global-route script sets the block's clock
  layers to M4 to M7 from ``MIN_CLK_ROUTING_LAYER``, and the block holds
  that range. The route stage's guides already put it, and its sibling
  ``clknet_2_1__leaf_u_select.c1_clk`` wholly, on M1 to M3, while the third
  branch of the same gate has guides on M4 to M6. The global route of the
  post-tree database, run again in a session of its own, gave the same
  guides, with and without the congestion iterations (417 clock nets
  found, the number of nets of type CLOCK, the C1 gate's 60 among them,
  none with a non-default rule below the gate's root); in a session without Liberty and constraints, where the router
  found no clock nets, the two nets took guides on M4 and M5. Each of the
  two nets carries one register besides its buffers, and the router treats
  such a net as a leaf net on the signal layers (section 2.5). Its slew reaches 94 ps at TT at the
  input of ``clkbuf_leaf_51``, which clocks the capturing register 80 ps
  after the launching one.
- In a timer session of sign-off's own parasitics and constraints, with
  cells swapped in the timer only (not a sign-off run): the branch buffer's
  SLVT twin took the shift hold at FF to +2.4 ps and the clock slew only to
  84.1 ps, since the net's wire sets it; SLVT twins of the nine C1 patch
  registers on the long nets cleared every data slew miss at SS; and SLVT
  twins of five cells on the ``cand_ready`` path (two AO gates, two
  buffers and a NAND) took setup to +5.7 ps at SS.
- The flow's own last extraction had read the setup and hold misses (-12.8
  and -7.9 ps before the SLVT step). The slews it had not: the ECO's slew
  repair judges the nets against its extraction of the routes before the
  ECO, and then routes every net again.

So the next attempts are the clock branch nets' layers (section 2.5) and,
in the SLVT step, swaps for slew and for register-to-register setup, each
judged again by sign-off.

2.4 Repeatability
-----------------

Two runs of the top's macro placement step on one input, in one checkout,
wrote the six fence groups with their members in different orders: the
fence script sorted instance handles, whose text holds memory addresses,
and the detailed placer's first legalization follows the group order, so
that the clean builds of commits c0b7b7c and a7c71ad parted there (section
2.3). Commit 316e4d6 takes the members and the scan stitching's tie cells in
the order of their names; the macro placement step then wrote the same
database twice.

A second checkout at the same flow took the top from synthesis through
global routing beside the clean build, from the clean build's tile views.
Its first start, from ``make top-place``, synthesized no SLVT cell, where
the clean build, which starts from ``make top-final``, had mapped 826 of
12,988 cells to SLVT: a DONT_USE on the top-synth target reached only a
build started from that target. Commit f52ce63 removes it, so that every
target synthesizes as ``make signoff`` does, and every signed-off top came
from that path. Started again with it, the second checkout wrote the same
synthesized netlist as the clean build (the file names in its attributes
aside) and the same DEF at every floorplan and placement step, after the
tree and after global routing, with the same route guides, and its
detailed route wrote the same DEF, wires included. The top's flow thus
repeats from synthesis to detailed routing; its ECO was not run a second
time.


2.5 Clock leaves, judged at global routing
------------------------------------------

The global router gives a clock net the clock layers only while no register
hangs on it. With the two C1 patch registers disconnected, a global route
of the clean build's post-tree database put both branch nets on M4 and M5.
flow/top/clock_leaves.tcl, called from the tree's post hook, now gives a
register or clock gate on a clock net that drives at least two clock
buffers a buffer of the tree's cell (BUFx12f) of its own. Run in the
second checkout from the clean build's placement (which it repeats), it
buffered four registers: the two C1 patch registers, one C0 patch register
and ``u_result.tok_data[93]``. At global routing both C1 branch nets then
had guides on M4 and M5 instead of M1 to M3; the flow read setup -52.2 ps
(-52.9 ps in the clean build), the hold repair inserted 274 buffers (551)
and global routing ended with 0 overflow. This is a judgment at global
routing only; the routed result and its sign-off are not in this record.

2.6 SLVT step for slew and register setup
-----------------------------------------

The SLVT step (flow/common/eco_vt.tcl) now also gives the cells of a
register-to-register path under 5 ps in the flow's form their SLVT twins
(hold buffers aside), and the driver of a signal net with a pin over the
libraries' 320 ps less 5% its SLVT twin, which then keeps its flavour in
the hold step. Its list phase on the clean build's routed database read
``c0_sow`` to ``cand_ready`` at -3.2 ps, as sign-off did, and chose the
five cells of section 2.3, then 17 C1 patch registers on nets from 305 to
361 ps (the two worst stayed at 314 and 312 ps after the swap, under the
limit); with the seven hold swaps of before, 29 swaps in all. ``make
top-eco-vt`` and ``make top-final`` in the clean build's clone (pulled to
this commit, sources' dates set before the build's) then gave a top on
which a timing-only sign-off run (``--only slack,clocks,electrical -j 8``,
6 min 49 s) passed electrical (no slew miss) and setup (+5.7 ps at SS),
and still failed the shift hold at FF (-0.12 ps, the same path) and the
clock slew of 86.6 ps at TT, both of the clock branch nets of section 2.5,
which this database predates.

3. Commit a7c71ad, and the ECO of commit f33b905
================================================

3.1 Build
---------

``make signoff`` of commit a7c71ad started at 04:57 in a fresh clone and
ran alone on the machine until the tile's sign-off run ended; a release run
of the tile (-j 4) and, after the top's layout, a timing-only run of the top
(-j 4) and ``make handoff`` (3 jobs) ran beside it. It ended with exit 2
after 226 min 28 s, because the top's sign-off run failed. Stage times, in
seconds:

======================  ==========  ============================================
Stage                   Wall time   Inside it
======================  ==========  ============================================
tile-final              5,362       synthesis to detailed placement 6 min,
                                    clock tree and global route 8 min,
                                    detailed route 31 min, ECO about 42 min,
                                    fill, report and GDS 2 min
tile-views              102         three corners, one session each
signoff-tile            961         beside the top's layout
top-final               5,372       synthesis and floorplan 2 min, placement
                                    17 min, clock tree 3 min, global route 5
                                    min, detailed route 24 min, ECO 27 min, SLVT
                                    step 2 min, fill, report and GDS 6 min
signoff-top             1,680       about, from 08:06:50 to 08:34:49; the
                                    failed run wrote no time line
signoff-checks          508         own checks, after both sign-off runs
======================  ==========  ============================================

3.2 Tile
--------

The tile's whole sign-off run ended ``SIGNOFF PASS pse_tile: 26 passed``
with the figures of the clean builds of commits c0b7b7c and 90f5846 in
every digit of runs/signoff.csv (setup +16.2 ps, hold +9.0 ps, 38,693
cells). Its stage metrics equal those of commit c0b7b7c's build at every
stage that writes them, up to the final report. A release run on the same
results, ``signoff run signoff/pse_tile.toml --release -j 4``, ended
``SIGNOFF PASS pse_tile: 27 passed`` in 26 min 40 s, with mutants at 96.7%
of 30 and 95% of 20 in control by the top-level bench alone (the two
survivors of runs/index.rst, section 2).

3.3 Top
-------

The top did not repeat commit c0b7b7c's build. Its stage logs agree up to
the resizing after global placement, and its floorplan databases differ in
bytes from the macro placement on with equal logs; the first legalization
of detailed placement then moved the cells by 32,093 um in all, against
32,047 um, and every later stage differs. The flow commits between the two
builds change only the ECO stages, so the top's flow does not repeat a
placement from a fresh clone, while the tile's does (the cause, the order
of the fence members, and its fix are in section 2.4). After the tree the
flow read setup -61.5 ps at global routing in its reference-register form
(-68.8 ps in commit c0b7b7c's build), no overflow, and detailed routing
ended with 0 violations. The ECO gave the drop counter and port registers
63 clock buffers, inserted 704 slew and wire buffers and 154 hold buffers
and routed every net again; its extraction read -22.3 ps of setup in the
flow's form (-21.4 ps on the passing databases of commit c0b7b7c's build
with the same ECO). The SLVT step swapped 4 token registers to RVT for
output hold.

The top's whole sign-off run (``--record``, 8 threads) ended ``SIGNOFF
FAIL pse_top (not signed off): 27 passed; failed: clocks``. Slack passed:
setup +11.4 ps at SS (``c0_sow`` to ``cand_ready``), output hold +5.7 ps
and hold +7.2 ps at FF. One item failed: port skew of clk_fab at SS, 126.2
ps against 125 ps, at one register (``_18910_``, which samples
``rst_fab_n``). Its clock pin hangs on five repeaters that the wire repair
put on its own branch behind the leaf buffer, and the tree's port alignment
after the tree had already reported it 127.6 ps behind the mean, where a
buffer can only delay. Among the passing checks: clk_core port skew 45.7
ps of 47.15, DRC with 0 markers on 353 of 1,764 windows (2,239 s), LVS,
routing, IR drop 0.66% (VDD) and 0.98% (VSS), mutants 96.7% of 30 and 100%
of 20 in control, and ``levels``. The failed run still wrote its 19
figures to the clone's runs/signoff.csv.

3.4 Own checks
--------------

``make signoff-checks`` passed every check in the clone: the floorplan
checks, the hand-off tables (flat: candidate port to C0 +71.3 ps, port, C0
and C1 to C1 and C2 +130.0 ps, C3 to the tile input registers +190.1 ps),
the scan shift of all 36 chains, the scan-path proof, the four-state reset
simulation and scripts/check_targets.py (drop summed over both levels
1.120% VDD and 1.304% VSS against 2%, SLVT 0.0% and 3.6% against 25%).

3.5 ECO on the routed database
------------------------------

Commit f33b905 adds a step to the SLVT step (flow/common/eco_vt.tcl): each
port register later than its clock's bound at the slow corner (10 ps under
sign-off's 5% of the period, ``TOP_ECO_VT_PORT_LATE`` in flow/top.mk) has
the repeaters of its own clock branch, from its clock pin back to the
first net with another load, swapped to their SLVT twins. The twins share
footprint and pins, so no wire changes, and no other register's clock
moves. It ran in a second clone of commit f33b905 on a copy of the clean
build's databases: ``make top-eco-vt`` from the clean build's
5_4_eco.odb, then ``make top-final`` for fill, report and GDS (4 min 45
s). The step swapped one repeater (``wire11902``, BUFx4f, LVT to SLVT) and
read the register at 121.5 ps from the mean, where it had read 126.2 ps as
sign-off did; it found one clk_core register 52.0 ps behind the mean in its
own form, with no repeater of its own to swap (sign-off reads clk_core
within 45.7 ps). The hold swaps were the clean build's four.

A first try of ``make top-final`` in that clone rebuilt the top from
synthesis, since the clone's sources were newer than the copied databases,
and was stopped after placement; the sources' dates were then set before
the build's, and the copy taken again.

The whole sign-off run on that result (``signoff run signoff/pse_top.toml
-j 8 --record``, 40 min 28 s) ended ``SIGNOFF PASS pse_top: 28 passed``.
clk_fab's port skew read 121.5 ps at SS (``_18910_`` at 188.4 ps, mean 66.9
ps); every other figure of runs/signoff.csv is the clean build's: setup
+11.4 ps at SS, hold +5.6 ps at FF, DRC with 0 markers on 353 of 1,764
windows, LVS, IR drop 0.66% (VDD) and 0.98% (VSS), 46.9 mW, clk_core port
skew 45.7 ps of 47.15, mutants 96.7% and 100%, 24,382 cells (sign-off's
``placed_cells``), 3.6% SLVT, and ``levels`` on the tile's run. The lock
check is not applicable in a clone. ``make signoff-checks`` in the same
clone passed the floorplan checks, the hand-off tables (the figures of
section 3.4, and the result group +305.3 ps flat), the scan shift, the
scan-path proof and the reset simulation; its first run there ended before
the top's sign-off run had written its report, so check_targets.py failed
for want of it, and it ran again after.

These databases were made by the clean build of commit a7c71ad up to the
ECO stage and by commit f33b905's SLVT step after it. A clean ``make
signoff`` of commit f33b905 has not run: it takes about 3 h 50 min here,
and since the top's placement does not repeat from a fresh clone (section
2.3, until commit 316e4d6), its result would be another layout, judged
again.

3.6 Release runs
----------------

Both ran in the clone of commit f33b905 on the results above, the top's
after that clone had committed its run record as commit 77c6637; the sign-off
command refuses ``--record`` with ``--release``, so neither wrote the
record. ``signoff run signoff/pse_tile.toml --release -j 4`` ended
``SIGNOFF PASS pse_tile: 27 passed`` in 28 min 8 s, as it had in the clean
build's own clone (26 min 40 s). ``signoff run signoff/pse_top.toml
--release -j 8``, with runs/signoff.csv as the top's recorded run had
written it, ended ``SIGNOFF PASS pse_top: 29 passed`` in 45 min 44 s.

4. Commit c0b7b7c
=================

4.1 Build
---------

The build started at 22:08 and ran alone on the machine except for one
``bash .ci/run`` on another clean clone of the same commit in its first 34
minutes (sign-off tool at 3 threads). Stage times, in seconds:

======================  ==========  ============================================
Stage                   Wall time   Inside it
======================  ==========  ============================================
tile-final              6,098       synthesis to detailed placement 10 min,
                                    clock tree and global route 10 min,
                                    detailed route 34 min, ECO 44 min (its own
                                    detailed route of every net included), fill,
                                    report and GDS 4 min
tile-views              110         three corners, one session each
signoff-tile            1,132       beside the top's layout
top-final               6,591       synthesis and floorplan 5 min, placement
                                    21 min, clock tree 3 min, global route 9
                                    min, detailed route 30 min, ECO 35 min, SLVT
                                    swaps 2 min, fill, report and GDS 6 min
signoff-top             3,093       about, from 01:41:39 to 02:33:12; the
                                    failed run wrote no time line, since the
                                    Makefile records a stage only when it passes
signoff-checks          677         own checks, after both sign-off runs
======================  ==========  ============================================

The tile took 25 minutes longer than its figure of about 75 minutes: its
detailed route took 2,016 s, and the ECO's own route of every net most of
the ECO's 44 minutes. The ORFS sub-make ran one job at a time (the fix of
this commit for CI), which does not change a stage's threads.

4.2 Tile
--------

The tile's whole sign-off run ended ``SIGNOFF PASS pse_tile: 26 passed``.
Its figures equal those of the clean build of commit 90f5846 (section 5) in
every digit that runs/signoff.csv holds: setup +16.2 ps at SS, hold +9.0 ps
at FF, 38,693 cells, 5,130.8 um2 of cell area, IR drop 0.46% (VDD). The
tile's sources did not change between the two commits, and its ODBs from
placement on differ, so the flow repeats the tile's results but not its
bytes.

A release run, ``signoff run signoff/pse_tile.toml --release -j 4`` on the
same results, ended ``SIGNOFF PASS pse_tile: 27 passed`` (the record check
included) in 33 min 11 s. At a release the tile's own bench does not count
for the mutants, which the top-level bench alone caught at 96.7% of 30 and
95% of 20 in control. ``--release`` refuses ``--record`` ("CI and releases
compare figures with the record"), so the release run recorded nothing.

4.3 Top
-------

Detailed placement passed with the fence hook of this commit: every free
cell over the west tile rows joined a fence. Placement slack was +9.6 ps,
and after the clock tree the flow read setup -55.4 ps and hold +7.8 ps with
the port budgets in the flow's reference-register form. Global routing had
no overflow (setup -68.8 ps in the flow's form). The ECO inserted 694
buffers for slew and long wires and 175 hold buffers, and routed every net
again; the SLVT step found no output path under its margin.

The top's whole sign-off run (``--record``, 8 threads) ended ``SIGNOFF FAIL
pse_top (not signed off): 27 passed; failed: slack``. Among the passing
checks: DRC with 0 markers on 353 of 1,764 windows (3,092 s, the longest
check), LVS, routing, port skew 36.7 ps for clk_core (limit 47.15 ps) and
121.5 ps for clk_fab (limit 125 ps) at SS, no slew, capacitance or fanout
violation, IR drop 0.69% (VDD) and 1.00% (VSS) with each tile instance
drawing its own run's 2.66 mW, mutants 96.7% of 30 and 100% of 20 in
control, and ``levels``, which read the tile's release report. The block
totals 581,138 cells (sign-off's ``all_levels_cells``); the top has 12,988
cells synthesized and 24,194 placed, 3.7% of them SLVT.

Two misses decide the verdict, read from sign-off's reports:

* Setup at SS, -16.0 ps, 12 endpoints, all in the drop counter
  (``u_cfg_core.drop_count[*]``), from ``u_cand_in.c0_sow``. The data path
  (750 ps) is already on SLVT cells apart from the capturing register. The
  capturing clock arrives 157 ps before the launching C0 register's (617 ps
  against 774 ps at SS): the tree put the configuration core's registers on
  a branch that ends about 100 ps ahead of the mean arrival. Paths launched
  by the drop counter had 330 ps of setup, and paths into it 90 ps of hold,
  at SS (a diagnostic session on sign-off's own inputs).
* Hold at FF, -4.0 ps, 12 endpoints, from ``u_cand_in.c0_patch[*]`` to
  ``u_select.c1_patch[*]``. The ECO repaired hold to +10.0 ps against its
  own extraction, then routed every signal net again, clock nets included;
  the new routes moved these paths by 14 ps. The flow's extraction after
  that route read the same -4.03 ps and the same -16.03 ps as sign-off.

4.4 Own checks
--------------

``make signoff-checks`` ran in the clone after both sign-off runs and
passed every check: the floorplan checks of both levels (tile utilization
61.8% with 4,278 scan flip-flops, limit 62.0%; 36 chains covering 4,016 top
and 32 x 2,139 tile flip-flops; no signal wire above M7), the hand-off
tables below, the scan shift of all 36 chains on the routed netlists (249
s), the scan-path proof at both levels, the four-state reset simulation
(no unknown on any output to 197,559 ps) and scripts/check_targets.py (drop
summed over both levels 1.149% VDD and 1.330% VSS against 2%, SLVT 0.0% and
3.7% against 25%). ``make signoff`` ended with exit 2 after 276 min 12 s
because the top's sign-off run failed.

The hand-off groups at SS, in flat timing of both netlists with each tile
copy's SPEF (``sta``) and in a session with the tile's Liberty view:

======================================  ===========  ============  ==================================================
Group                                   Flat (ps)    Liberty (ps)  Worst path (flat)
======================================  ===========  ============  ==================================================
Candidate port to C0                    +75.6        +52.2         ``cand_count[25]`` to ``u_cand_in.c0_at_least[4]``
Port, C0 and C1 to C1 and C2            +133.9       +133.9        ``u_select.c1_slot[19]`` to ``u_compact.c2_patch[105]``
C3 to tile input registers              +195.7       +236.3        ``u_drain.bc_data[104]`` to ``u_tile[14]/patch_0[104]``
Tile result registers to R and port     +306.9       +321.0        ``u_tile[0]/res_data[13]`` to ``u_result.tok_data[13]``
======================================  ===========  ============  ==================================================

The table reads setup only. The drop counter lies in none of the groups;
the C0-to-C1 hold miss lies in the second group's span, whose setup has
133.9 ps.

4.5 Attempts on the two misses
------------------------------

Each attempt ran in the working checkout on a copy of the clean build's
databases (``make top-eco``, ``make top-eco-vt`` and ``make top-final``
there), not in a clean build.

1. A last ECO stage after the SLVT step that repaired hold against the
   final routes and routed only the nets on changed instances. It inserted
   65 hold buffers; the detailed route that kept every other net's wires
   then reached 503,372 violations at 20% of its first pass and was
   stopped, as the tile's ECO had done when it kept wires. The script was
   not kept.
2. The ECO stage (flow/common/eco.tcl) run again from the clean build's
   routed database (5_3_fillcell.odb) with the drop counter's clock pins
   open to useful skew (``TOP_ECO_SKEW_PINS`` in flow/top.mk): such a
   register takes one buffer at its clock pin a round while its own data
   pins miss the setup margin of 20 ps and the paths that it launches keep
   35 ps. With the port registers' own buffers the ECO inserted 72 clock
   buffers, then 694 slew and wire buffers and 180 hold buffers, and routed
   every net again (42 min). Its last extraction no longer showed the drop
   counter among the worst paths; hold from C0 to C1 read -2.03 ps at FF.
3. The SLVT step (flow/common/eco_vt.tcl) also gives a register that
   launches a hold path under 5 ps its slower twin (LVT to RVT), with the
   same footprint and pins and so no new wire, while every path that it
   launches keeps 30 ps of setup. On attempt 2's database it swapped 39
   C0 patch registers (launched setup about 750 ps each). A timing-only
   sign-off run (``--only slack,clocks,electrical``) then passed setup and
   register hold, and failed output hold at FF by 0.55 ps at ``tok_x[3]``
   and 0.12 ps at ``tok_data[242]``, which had passed in the clean build by
   margins of that size.
4. The same step now also swaps registers that drive clk_core outputs with
   hold under 37 ps in the flow's form: the flow read ``tok_x[3]`` at +31.25
   ps where sign-off read -0.55 ps, since the flow counts output budgets
   from a reference register. On attempt 2's database the step swapped 43
   registers: the 39 C0 patch registers and ``tok_x[3]``, ``tok_data[242]``,
   ``tok_y[5]`` and ``tok_x[5]`` (SDFHx1, LVT to RVT). After the finish stage
   and GDS, a timing-only sign-off run (``signoff run signoff/pse_top.toml
   --only slack,clocks,electrical -j 3``) passed all three groups: setup +2.0
   ps at SS (``c0_sow`` to ``cand_ready``; the drop counter's worst is now
   +18.4 ps), hold +5.0 ps at FF (C0 to C1 patch bits), in both modes, and
   the clock checks with clk_core's port skew at 44.0 ps of 47.15 (36.7 ps in
   the clean build: the drop counter's later clocks moved the mean arrival
   later, and ``tok_y[5]`` stands 44.0 ps ahead of it).
   The whole sign-off run on this result (``signoff run
   signoff/pse_top.toml -j 11``, not recorded, 37 min 42 s) then ended
   ``SIGNOFF PASS pse_top: 30 passed``, the lock and record checks included:
   setup +2.0 ps, hold +5.0 ps, DRC with 0 markers on 353 of 1,764 windows,
   LVS, IR drop 0.69% (VDD) and 1.01% (VSS), 24,260 cells, and ``levels``
   on the clean build's tile. It signs off these databases, which were
   made by the clean build up to routing and by the working checkout's ECO
   stages after it; it is not the one clean ``make signoff`` that
   closure asks for.

The changes of attempts 2 to 4 are in flow/common/eco.tcl,
flow/common/eco_vt.tcl and flow/top.mk. No clean ``make signoff`` has run
with them yet; it is the next step, and a clean build's own placement and
routes can move these slacks by some picoseconds, as this build's routes
moved them from top run 10's.

5. Commit 90f5846
=================

5.1 Build
---------

``make signoff`` ran from a fresh clone of commit 90f5846 while the top's
runs 8 to 10 were built beside it in the working checkout. Stage times, in
seconds:

======================  ==========
Stage                   Wall time
======================  ==========
tile-final              6,493
tile-views              106
signoff-tile            1,198
======================  ==========

tile-final took longer than the tile's usual 75 minutes because the machine
held up to 24 busy threads at the time. Two earlier starts were stopped: the
first because the committed ``build`` link sent the clone's build into the
working checkout's folder (the link was then taken out of the repository),
the second because the tile's views had been written without their wires
(flow/tile/views.tcl now reads back its extraction).

5.2 Tile
--------

The whole sign-off run of the clean tile ended ``SIGNOFF PASS pse_tile: 26
passed`` and recorded its figures in runs/signoff.csv:

=====================================  ==============  ==============
Figure                                 Tile run 7      Clean build
=====================================  ==============  ==============
Setup slack, SS (ps)                   +13.0           +16.2
Hold slack, FF (ps)                    +9.6            +9.0
Cell area (um2)                        5,135.3         5,130.8
Cells, final                           38,754          38,693
Static IR drop, worst rail             0.46%           0.46% (VDD)
=====================================  ==============  ==============

The clean tile's detailed route differed slightly from tile run 7's
(5_2_route.odb is not byte-equal), which the ECO then repaired to the
figures above.

5.3 Top
-------

The top's detailed placement failed (DPL-0036): 34 candidate input buffers,
placed by global placement at the west die edge 10 to 20 um below and above
the spine, over the tile rows, could not be legalized. They lay beyond the
10 um reach within which flow/top/fence_fill.tcl then put such buffers into
the fence beside them. Commit c0b7b7c removed the reach (section 4.3). The
build stopped after the tile's sign-off, and its own checks failed for want
of the top's results.
