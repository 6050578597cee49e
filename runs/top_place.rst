.. ===========================================================================
.. top_place.rst  Placements of pse_top
.. ===========================================================================

========================
Top run: placement
========================

1. Runs
=======

``make top-place`` placed the top's cells in the spine and the feed
channels, stitched the four top chains after global placement and
legalized. The first runs used the plan's tile outline as a black box, the
later ones the tile's own LEF and Liberty and a fence at the west end of the
spine for the candidate port, the selector, the compaction network and the
drain. Slack below is from the sign-off SDC of functional mode at the slow
corner, with the tile's slow Liberty, placement parasitics and ideal
clocks. The last run took about 35 minutes on 4 threads.

2. Failures and fixes
=====================

Detailed placement first stopped on cells that the placer and the port
buffering had left where there are no rows::

    Total Placement Failures:        259
    [ERROR DPL-0036] Detailed placement failed.

Repair buffers over the tiles were further than 100 rows from the spine,
and buffers in the feed channel belonged to no fence, so the legalizer kept
them out of its rows. A hook now lets every cell that stands in a fence,
in the feed column or below or above the tile rows join the fence of its
row, and the legalizer may move cells up to 220 um along the die edge and
180 um into the spine. With the tile's views, 52 cells still failed until
the south strip was covered by the same rule. The placement improver then
moved 13 fenced cells across the west fence's edge (DPL-0033), so it is off.

The first setup repair started from 4,030 failing endpoints, 3,914 of them
``SE`` pins. The flow's SDC had given ``scan_en`` half the core period
outside, and its tree across the die took 570 ps more. ``scan_en`` and
``test_mode`` now have no input delay, as both modes hold them constant.

With the tile's Liberty the configuration bus failed at the far tiles::

    u_tile[7]/cfg_addr[3] (pse_tile)      591.76  734.18 -142.41 (VIOLATED)

Its last net carried 80 fF to the east end of the spine. Repeaters now go
in every 100 um before the setup repair. Where they land over a tile they
move into the spine on legalization, so the setup repair runs after a first
legalization and is legalized again.

3. Figures
==========

The placements compare as follows.

================================  ============  ============  ============
Figure                            Black box,    Tile views,   Tile views,
                                  no setup      setup         repeaters,
                                  repair        repair        then setup
================================  ============  ============  ============
Tile outline (um)                 40 x 148      46.2 x 173.3  46.2 x 173.3
Cells (without taps)              14,759        15,866        17,399
WNS, functional (ps)              -382.1        -189.1        -204.0
TNS, functional (ps)              -9,760.5      -819.1        -411.1
Failing endpoints, functional     29            11            4
WNS, shift (ps)                   not run       not run       0
================================  ============  ============  ============

All four endpoints that still fail start at the candidate port::

    u_ready.cand_ready$_SDFF_PP0_/D            882.46  1086.43  -203.97
    u_cand_in.c0_pass_count[0]$_DFF_P_/D       884.15   978.54   -94.39
    u_cand_in.c0_pass_count[1]$_DFF_P_/D       889.92   967.45   -77.54
    u_cand_in.c0_pass_count[2]$_DFF_P_/D       890.76   925.98   -35.22

The path from ``cand_count[48]`` to ``cand_ready`` has 16 gates after the
port buffer and 615 ps of logic, where 425 ps of input budget leave 458 ps.
Its wires add little, so only a shorter port part of the ready rule in the
RTL can meet the -47 ps target. The pass count into C0 is the same case
with 10 gates.

4. Hand-off table
=================

``scripts/handoff_table.tcl`` ran on the last placed database with the
tile's slow Liberty, not on flat netlists::

    candidate port to C0                          -94.4
    port, C0 and C1 to C1 and C2                  211.7
    C3 to tile input registers                     72.2
    tile result registers to R and port          4578.1

The last line is not a measurement. The tile's slow Liberty gives
``res_data`` a clock-to-output time of -4,047 ps. The script failed as it
should on the black-box database, where the two tile groups have no path.

5. Not checked
==============

Hold was not repaired or judged, since there is no clock tree. Chain 2 ends
on ``u_reset.u_core_sync.first_stage``: the four reset synchronizer stages
are the last four flip-flops of the chain, and the stitching only swaps the
last two. ``signoff run signoff/pse_top.toml --early`` passed (PARTIAL) on
the last placed database.
