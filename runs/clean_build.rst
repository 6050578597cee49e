.. ===========================================================================
.. clean_build.rst  Clean make signoff of commit 90f5846
.. ===========================================================================

=========================
Clean build, commit 90f5846
=========================

1. Build
========

``make signoff`` ran from a fresh clone of commit 90f5846, with no build
folder, on this machine's 15 cores, while the top's runs 8 to 10 were built
beside it in the working checkout. Stage times from build/signoff_times.txt,
in seconds:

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

2. Tile
=======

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

3. Top
======

The top's detailed placement failed (DPL-0036): 34 candidate input buffers,
placed by global placement at the west die edge 10 to 20 um below and above
the spine, over the tile rows, could not be legalized. They lie beyond the
10 um reach within which flow/top/fence_fill.tcl puts such buffers into the
fence beside them, so they joined no fence and found no free row within
the displacement limit. Top runs 8 to 10 placed with the same scripts, but
against tile run 7's first views, which had no wire delay; with the clean
tile's views, timing-driven global placement put these buffers elsewhere.
The fix (a wider reach, or the candidate pins' buffers placed with the
pins) was not made or tried in this session, so the clean build has not
judged the top. The build stopped at 19:07 after the tile's sign-off, and
its own checks failed for want of the top's results.

4. What was not run
===================

The project's own checks of ``make signoff`` (floorplan checks, flat timing,
scan shift, scan-path proof, reset simulation and scripts/check_targets.py)
did not run in the clean clone, because its top had not finished. They were
run in the working checkout on top run 10 and the tile of tile run 7
(runs/top_route.rst, section 10).
