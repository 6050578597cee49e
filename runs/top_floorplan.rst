.. ===========================================================================
.. top_floorplan.rst  Floorplans of pse_top around the tile outline
.. ===========================================================================

=========================
Top run: floorplan
=========================

1. Runs
=======

``make top-floorplan`` built the outline, the tile sites, the pins, the
fences and the power grid from the tile's LEF. The first floorplan used a
black box of the plan's tile (40 x 148 um). The second used the tile's own
views (46.224 x 173.340 um). The strap pitch is 10.8 um in both.

2. Figures
==========

The two outlines compare as follows. Pin sites are every other M4 and M6
track on the spine's faces, 0.5 um clear of the tile rows, and every other
M5 and M7 track across the feed channel.

==============================  ==================  ==================
Figure                          Plan's tile         Tile's views
==============================  ==================  ==================
Tile (um)                       40 x 148            46.224 x 173.340
Tile plus spine (pitches)       20                  22
Spine height (um)               68.000              64.260
Plain channels (um)             4.064               4.320
Feed channel (um)               16.160              16.416
Die (um)                        366.93 x 366.93     414.99 x 414.99
West face, pins of sites        1,102 of 1,222      1,102 of 1,153
East face, pins of sites        273 of 1,222        273 of 1,153
South edge, pins of sites       175 of 277          175 of 282
Fewest via stacks on a tile     52                  60
Supply bumps at 54 um           36                  49
==============================  ==================  ==================

The spine is the least height above 62 um that makes the tile plus the
spine a whole number of pitches, so it is 2.26 um over the pin minimum with
the tile's views. The candidate port then has 4.4% spare sites.

3. Failures and fixes
=====================

Macro placement stopped on the floorplan's SDC::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 3114 STA-0562

The crossing exceptions named the request, acknowledge and payload
registers. Scan replacement destroys and rebuilds every flip-flop after the
SDC is read, and the SDC written after it kept the exceptions with empty
``-from`` lists. The exceptions now name the two clocks, and each direction
is bounded by the payload's launch spacing (2,500 ps fabric to core, 943 ps
core to fabric).

Global placement then diverged at once::

    [INFO GPL-0017] Fixed instances area:         8495.329 um^2
    [INFO GPL-0019] Utilization:                    -0.813 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counted every placement blockage of the plain channels against
each fence's area. Without the blockages both fences converged (at
iterations 310 and 391 in a scratch run). The plain channels and the strips
beside the tile rows now lose their rows instead, which keeps cells out of
them as well.

4. Checks
=========

``scripts/check_floorplan_top.tcl`` was run on a database broken on
purpose (tile 9 moved up half a pitch and turned R0, ``cand_patch[0]`` moved
to the east edge). It failed as it should::

    FAIL orientation: R0 south, MX north, wrong: {u_tile\[9\] R0}
    FAIL pin_sides: ... misplaced: {cand_patch[0] (east M4)}
    FAIL via_stacks: ... none on: {u_tile\[9\] VDD} {u_tile\[9\] VSS}

On the latest placement it gives 30 passes and one failure, chain 2, whose
last flip-flop is a reset synchronizer's first stage (see top_place).

5. Not checked
==============

No DRC has been run on the grid, so the via arrays and the M7 straps over
the tiles are unproven against the deck. The static IR drop has not been
analysed. The tiles' power is not yet known at the top, and the bump pitch
of 54 um is an assumption until chip integration gives the real pattern.
