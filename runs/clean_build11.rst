.. ===========================================================================
.. clean_build11.rst  Build of release 1.1 from one checkout, in stages
.. ===========================================================================

==========================================
Release 1.1: build of one checkout, staged
==========================================

1. What was built, and how
==========================

Release 1.1 has not been built by one uninterrupted ``make signoff`` from a
fresh clone. Its layout was built in one checkout, first cloned at commit
0ea24d3 with an empty build folder and an empty HOME, and updated in turn
as the flow was fixed; each update was followed by ``make`` again, and a
stage ran again where its inputs had changed. The steps, with the stage
times from the checkout's build/signoff_times.txt (seconds):

=====  ==============  ====================================================  ==============================
Step   Commit          What ran                                              Times
=====  ==============  ====================================================  ==============================
1      0ea24d3         ``make signoff`` (fresh clone): the tile from RTL to  tile-final 10,447,
                       GDS, its sign-off run (failed: setup -11.0 ps, port   tile-views 70
                       skew 60.0 ps), the top up to global routing, which
                       had not converged when the build was stopped
2      694aa9f         ``make layout-tile``: the ECO input key now covers    tile-final 4,778,
                       the ECO scripts, so the tile's ECO ran again, then    tile-views 69
                       the Vt step (18 SLVT swaps) and the finish
3      133096c         build/pse_top and build/signoff removed, ``make       tile-final 45,
                       signoff`` with an empty HOME: the tile's sign-off     tile-views 71,
                       run failed DRC and LVS only (section 2); the top      top-final 6,020
                       from synthesis to GDS
4      da67285         pulled while step 3's top was at placement: ``make    not timed
                       tile-final`` ran the tile's ECO again (its key
                       covers flow/common/eco.tcl, which changed for the
                       top only), the Vt step, and the finish with a new
                       KLayout technology file; step 3's top ran its ECO
                       with this commit's flow/common/eco.tcl
5      6f4ebdf         step 3 stopped in its own checks; ``make signoff``    tile-final 40,
                       again: the tile's sign-off run passed (section 2);    tile-views 70,
                       the top's ORFS stages, stale by date after the        signoff-tile 757
                       views were written again, began to rebuild the top
                       from its synthesis, and were stopped at 18:43 once
                       every database up to detailed placement had come
                       out with step 3's checksums
6      6f4ebdf         ``make top-do-gds`` merged the top's GDS again with   signoff-top: see section 3
                       the tile's corrected GDS; the top's sign-off run
                       (the command of ``make signoff-top``) by hand
=====  ==============  ====================================================  ==============================

The flow's files of commit 357101e are those that each stage last ran
with: the tile's stages up to routing have the same inputs at 0ea24d3 and
at 357101e (no RTL, constraint or tile flow file changed between them),
and signoff/pse_top.power.toml, which the top's floorplan writes, was
committed in 357101e as the build wrote it. Commit de6686a then changed
how ``make tile-views`` replaces the views (only where their content
differs), which removes the rebuild of step 5; it changes no result.

Beside the build ran: the trials of the top (run top_outline11), the
tile's release run and, after step 6 started, the top's release run.

2. Tile
=======

The tile's whole sign-off run (step 5, ``--record``) ended ``SIGNOFF PASS
pse_tile: 26 passed`` (not applicable: lock, frozen, macros, antenna,
rebuilt, levels, faults, record). Figures: setup +28.7 ps at SS, hold
+8.0 ps at FF, port skew 35.2 ps (limit 47.15), clock latency 304.3 ps,
clock slew 36.4 ps, 19,715 cells synthesized, 21,798 placed by sign-off's
count, 3,568.3 um2 of cells in a die of 5,460.4 um2 (utilization 67.3%),
2.08 mW on the workload at TT, IR drop 0.27%, 17 SLVT cells (0.1%), line,
branch and mutant scores 100%. They equal those of the Vt step on a copy
of step 1's database (run tile_datapath, section 6).

Step 3's run of the same tile had failed DRC and LVS only: "16 cells
differ between the GDS and the database", each an SLVT cell "not at its
place in the GDS". The tile's KLayout technology file had been written in
step 1, before the Vt step existed, without the SLVT LEF, and ORFS keeps
it; the GDS merge then drew the SLVT cells as dummies. flow/tile.mk now
writes the file again when it lacks the SLVT LEF (commit da67285); in a
fresh clone it is first written with all three flavours.

3. Top
======

The top's flow in step 3: global routing ended without overflow after 9
extra iterations (wire 603 mm in the trial of the same fixes; here
worst setup +7.6 ps on the flow's SDC and estimated wires). The ECO read
+15.1 ps of setup and -9.8 ps of hold on the extracted wires before its
repairs; its slew and wire repair inserted 1,121 buffers in 1,025 nets
(release 1.0: 992 in 715), and after the routes it read +3.3 and +6.8 ps.
The SLVT step swapped 12 cells, and the last ECO stage found nothing to
repair.

The top's whole sign-off run (step 6, the command of ``make signoff-top``,
``--record``, 1,956 s) ended ``SIGNOFF FAIL pse_top (not signed off): 27
passed; failed: ir`` (not applicable: lock, frozen, antenna, rebuilt,
faults, record). Figures against release 1.0's clean build:

============================  ===================  ===================
Figure                        Release 1.0          This build
============================  ===================  ===================
Setup at SS                   +0.96 ps             +22.4 ps
Hold at FF (func, shift)      +4.2 ps              +7.9 ps
Port skew, clk_core           39.8 ps              35.5 ps (limit 47.15)
Clock latency at SS           730.9 ps             651.1 ps
Cells synthesized             12,988               12,988
Cells, sign-off's count       23,776               22,047
Cells, flow's final report    23,792               22,063 (SLVT 721,
(with the 16 tiles)                                3.3%)
Die                           175,142 um2          124,341 um2
Power, workload at TT         46.65 mW             37.04 mW
IR drop VDD / VSS             0.87% / 1.07%        1.32% / 1.62%
                                                   (limit 1.5%)
DRC, LVS                      pass                 pass
Mutants, coverage             96.7%, 100%;         96.7%, 100%;
                              99.5%, 99.3%         99.455%, 99.281%
============================  ===================  ===================

runs/pse_top_final_11.png is this routed top, drawn by ``make
runs/pse_top_final.png`` (scripts/layout_dump.tcl and
scripts/layout_picture.py, fill left out) in the build's checkout and
renamed: the feed channel stands between the fifth and sixth tile columns.

The one miss is the static drop of VSS: 11.3 mV (1.62%) at
``delaybuf_42_clk_core`` (213.462, 112.05 um), in the south feed channel.
Nineteen of the clock tree's 46 delay buffers (``delaybuf_27`` to
``delaybuf_45``, BUFx12f) stand there within 4 um, two to a row, at x =
213.5 to 214.4 um and y = 109.4 to 113.1 um; every one of them switches
each cycle. The next highest drop on the die is 7.8 mV. In release 1.0's
clean build the 23 delay buffers in that channel stood in a line one every
2.16 um (x = 209.7 to 214.2 um, y = 79.9 to 126.9 um), and VSS read
1.07%. The bump pattern is centred on the core, six by six at 54 um in
this die against seven by seven in release 1.0's; the nearest VSS bump to
the clump is 37 um away, at (208.55, 149.31 um).

4. Release runs and own checks
==============================

The tile's release run on step 5's results (``signoff run
signoff/pse_tile.toml --release -j 4 --out build/signoff/pse_tile.release``,
beside the top's sign-off run) ended ``SIGNOFF PASS pse_tile: 27 passed``
(not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults;
the lock check has no reference in the clone). The top's release run (-j
3) and ``make signoff-checks`` were run on step 6's results after the top's
sign-off run; their outcome is in section 5. ``make handoff`` was not run:
release 1.1 is not signed off.

5. Top release run and own checks
=================================

``make signoff-checks`` on step 6's results (717 s, HOME empty) exited
with status 2. Every check passed but one: the floorplan checks of both
levels (``FLOORPLAN CHECK PASS`` at the tile, 31 passed and none failed at
the top), the
hand-off path table in flat timing of both netlists, the scan shift of all
36 chains (``SCAN SHIFT PASS``), the scan path proofs (``PROVE PASS``),
the four-state reset simulation (``XPROP PASS``), the tile's datapath
cases (``CASES PASS``) and ``make equiv-tile`` (rest and position by
&cec, dot by the algebraic proof, scale by exhaustive simulation, all
proven against release 1.0). scripts/check_targets.py failed on the top's
report, whose ir check did not pass.

The top's release run (``--release -j 3``, 5,033 s, beside the other
runs) ended ``SIGNOFF FAIL pse_top (not signed off): 28 passed; failed:
ir``, the same miss.

6. The IR miss: delay line spread before the ECO
================================================

The cause was read from the drop map: the worst 14 instances of VSS are the
clumped delay buffers and the row-end cells beside them. A first try moved
them in a copy of the final database without routing again; sign-off's
extraction of that copy stopped (STA-1670, a SPEF syntax error), so it
gave no figure. The second puts the move into the ECO, which routes every
net again: a second clone (commit e47b3a7) with step 6's top results
copied in ran ``make top-eco top-do-finish`` and ``make top-do-gds`` (six
threads) with the move sourced after the ECO removes its fill cells. The
19 delay buffers of the south feed channel went into one line down the
channel's middle, one every 2.16 um, centred where they stood, in their
chain's order, and were legalized; the ECO then ran as in step 3 (1,121
slew and wire buffers in 1,025 nets, detailed route clean), the SLVT step
swapped 13 cells and the last ECO stage found nothing. Commit 3ba4775 adds
the move to the flow as flow/top/eco_spread.tcl, the same code with a
guard for a channel without delay buffers, sourced through
ECO_PRE_REPAIR_TCL.

The whole sign-off run of that top (``--record`` in the second clone, the
tile's report of step 5 beside it) ended ``SIGNOFF PASS pse_top: 28
passed`` (not applicable: lock, frozen, antenna, rebuilt, faults, record).

============================  ===================  ===================
Figure                        Step 6               Delay line spread
============================  ===================  ===================
IR drop VDD / VSS             1.32% / 1.62%        0.70% / 1.11%
Worst VSS drop                11.3 mV at           7.8 mV at
                              ``delaybuf_42``      ``u_reset.tile_rst_n[9]``
Setup at SS                   +22.4 ps             +19.9 ps
Hold at FF                    +7.9 ps              +5.6 ps
Port skew, clk_core           35.5 ps              39.1 ps (limit 47.15)
Clock latency at SS           651.1 ps             653.6 ps
Cells, sign-off's count       22,047               22,047
Power, workload at TT         37.04 mW             37.04 mW
============================  ===================  ===================

This top is not the product of one ``make signoff`` either: it is step 6's
database taken through the ECO stages again with the move.
