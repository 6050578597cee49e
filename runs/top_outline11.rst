.. ===========================================================================
.. top_outline11.rst  Placed top in release 1.1's outline
.. ===========================================================================

=====================================
Top run: placement in the new outline
=====================================

1. Run
======

The top of the clean build of commit 0ea24d3 (clean build 7) was placed in
the outline of release 1.1 (the plan, section 6.3): a die of 352.62 um
square with the spine 63.18 um high, against 418.5 um and 64.26 um in
release 1.0. The west stage fences keep their widths (four of 60 um), so
they now take 240 of the spine's 350 um, against 240 of 416 um. The
placed top was timed in a session of its own at SS with the routed tile's
slow view, placement parasitics and ideal clocks, as the placement rows of
the run table are, and its worst endpoint of each group was compared with
release 1.0's clean build 6 placed the same way.

2. Figures
==========

The worst slack of the main endpoint groups is listed below.

================================  ==============  ==============
Endpoint group                    Release 1.0     Release 1.1
                                  (ps)            (ps)
================================  ==============  ==============
``u_compact.c2_patch/D`` (C2)     +190.6          +0.5
``u_cand_in.c0_at_least/D``       +36.0           +68.7
``u_select.remaining_budget/D``   +65.8           +57.8
``cand_ready`` (port)             +255.5          +294.3
``u_tile/bc_data`` (broadcast)    +281.0          +180.6
``tok_data`` (result, port)       +20.5           +140.2
``tok_eow``                       +49.1           +60.3
``tok_active``                    +106.6          +74.9
================================  ==============  ==============

The shorter spine gives the result bus 120 ps back, and the candidate port
to C0 32 ps. The compaction network's path from C1 to C2 lost 190 ps. In
the same placement of a trial top built on six threads, the worst such
path ran from ``u_select.c1_slot[14]`` through the select decode
(``_14476_``, in the ``west_c2`` fence at x = 154 um) and a chain of six
repair buffers out to x = 304 um and back to the C2 registers at x = 157
um. The repeaters that the place stage's repair adds belong to no fence,
and the legalizer keeps every cell without a group out of a fence's rows,
so buffers for nets inside the west fences stand in the unfenced spine
east of them. That part of the spine is 110 um long in release 1.1
against 176 um, and it also holds the delay line and the result logic.

3. Global routing of the clean build's top
==========================================

The clean build's top went on to global routing, which ran its 30 extra
iterations and a second round with the clock trunk's non-default rule
dropped, and had not ended when the build was stopped (over an hour). The
same database (4_cts.odb) was routed again in a session of its own with 10
iterations and congestion allowed, to see where: 451 gcells overflowed (M2
114, M3 46, M4 134, M5 18, M6 128, M7 11), every one of them at x = 160 to
190 um and y = 140 to 210 um, across the whole spine. That is the C2
fence's east edge (x = 181.35 um), where the compaction network's output
crosses into the drain, and the feed channel, which stood between columns 3
and 4 at x = 170.0 to 182.5 um. The feed channel brings the AHB, reset and
configuration nets through the spine there. In release 1.0's wider outline
the same gap stood at x = 201 to 217 um, inside the drain's fence and 20 um
east of that edge.

4. Fixes and trial tops
=======================

Two fixes went into the top's flow, each at its cause:

- flow/top/fence_fill.tcl: a tree of repeaters without group whose every
  other cell stands in one fence, with no port on its nets, joins that
  fence, and each repeater moves to the mean place of the members that it
  touches before legalization.
- flow/top/config.mk, ``FEED_COLUMN = 5``: the feed channel stands between
  columns 4 and 5 (x = 210.8 to 227.2 um), inside the drain's fence as in
  release 1.0. The die, the tiles' pitch and the channels' widths are
  unchanged (the plan, section 6.1).

Two trial tops were run from the clean build's databases, on the routed
tile's views of that build (before the tile's Vt step), on eight threads:

================================  ======================  ======================
Figure                            Trial x: fence fix      Trial y: both fixes,
                                  only, from 3_4 of the   from the clean build's
                                  clean build             synthesis
================================  ======================  ======================
C1 to C2, placement               +135.9 ps               +300.3 ps
``c0_at_least``, placement        +70.1 ps                +57.1 ps
``remaining_budget``, placement   +61.0 ps                +119.4 ps
Global routing                    overflow after 30       no overflow after 9
                                  extra iterations and    extra iterations
                                  13 of a second round;
                                  stopped
Wire length, global routing       --                      603,514 um (759,620 in
                                                          the clean build)
Worst setup after global routing  --                      -25.5 ps, ``cand_ready``
                                                          (flow SDC, estimated
                                                          wires)
================================  ======================  ======================

The placement figures are timed as in section 2. Release 1.0's clean build
read -52.2 ps at the same point of its flow and closed at +0.96 ps after
its ECO stages. Trial y's fences hold 9 to 23% of their area in cells.

5. Trial y's ECO
================

Trial y was routed (detailed route clean after its passes) and its ECO
started on six threads. The ECO read -13.6 ps of setup and -4.6 ps of
hold on the extracted wires before its repairs. Its slew and wire repair
then stopped after 245 buffers with GRT-0232 (routing congestion too high)
in the incremental global routes that the resizer updates, although the
flow's own global route of the same database had ended with no overflow.
The ECO already lets its own global routes end congested at the top
(every wire is routed again from a full global route, whose detailed route
must end clean), so flow/common/eco.tcl now starts the incremental routes
with congestion allowed where the level allows it. Run again, the repair
inserted 1,126 buffers in 1,027 nets (release 1.0's clean build: 992 in
715) and went on to detailed routing; that run was stopped there to free
the cores for the clean build, so trial y has no ECO result.

6. Not done
===========

Neither trial is a clean build. The clean build of release 1.1 runs with
the fixes of sections 4 and 5 from the top's synthesis on.
