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

3. Not done
===========

The clean build's top was still in its flow when this record was written,
so no routed or signed-off figure of release 1.1's top exists yet. The
next fix to try is at the cause: a repair buffer whose driver and loads
all stand in one fence joins that fence before legalization. It has not
been written or run.
