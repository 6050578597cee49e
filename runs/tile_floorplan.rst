.. ===========================================================================
.. tile_floorplan.rst  Tile outline, pins and power grid
.. ===========================================================================

=========================
Tile run: floorplan
=========================

1. Run
======

``make tile-floorplan`` sized the tile from its synthesized netlist (37,215
cells, 4,575.8 um2), placed the pins, swapped the flip-flops for scan
flip-flops, inserted taps and built the power grid. The stage takes about
1.5 minutes on 8 threads.

2. Outline
==========

The core is the cell area with every DFFHQN already replaced by its SDFH
twin, at 62% utilization. The outline then follows from the block's square
shape. Eight columns of tiles with 4 um channels and the 16 um feed channel
are 8 W + 40 um wide, and two rows of tiles with the 62 um spine are 2 H +
62 um high, so H = 4 W - 11 um. The width is rounded up to 0.432 um (8 sites
and 9 M5 tracks) and the height to 0.54 um (two rows), so that the tile's
centre line falls on a row boundary.

The derivation gives the figures below.

==============================  ==================  ==================
Figure                          First plan          This run
==============================  ==================  ==================
Cell area (um2)                 3,350               4,575.8
Scan area, 4,238 x 0.0729 um2   310                 309.0
Core area at 62% (um2)          5,920               7,878.6
Tile outline (um)               40 x 148            46.224 x 173.340
Core (um)                                           45.792 x 172.260
Margins x, y (um)                                   0.216, 0.540
Rows                                                638
Block outline, square (um)      about 363           about 410
==============================  ==================  ==================

The tile grows by 16% in width and 17% in height. The top's outline,
spine and channels have to be set again from these figures.

3. Pins
=======

All 206 signal pins stand on the north edge, on M5 tracks, 0.024 um wide
and 0.24 um deep. A pin on a horizontal edge leaves on a vertical layer,
and M5 is the highest vertical layer under the tile's M6. M4 and M6 are
horizontal in ASAP7 and suit only the east and west faces. M5 has 963
tracks across the tile, so every fourth or fifth track is used.

The order, west to east, is listed below. Centres are in um from the west
edge.

================  ==================================================  ==================
Centre (um)       Pins                                                Reason
================  ==================================================  ==================
1.02 to 2.08      ``scan_in[0]``, ``scan_out[0]``, ``scan_en``,       chain 0 starts and
                  ``test_mode``, ``rst_n``, ``bc_valid``              ends at this end
2.32 to 32.70     ``bc_x``, ``bc_y``, ``bc_data[0]`` to ``[127]``     broadcast in
23.10             ``clk_core``, three tracks clear each side          trunk tap at the
                                                                      column centre
32.94 to 41.29    ``cfg_we``, ``cfg_addr``, ``cfg_wdata``             table writes
41.53 to 44.75    ``res_data[0]`` to ``[15]``                         result out
44.99, 45.18      ``scan_out[1]``, ``scan_in[1]``                     chain 1
================  ==================================================  ==================

4. Power grid
=============

M1 and M2 carry the rails, M5 straps 0.12 um wide run at a 5.4 um pitch
as in the platform grid, and M6 carries the tile's supply pins. The M6
straps are 0.288 um wide and each net repeats at P = 10.8 um
(``STRAP_PITCH``, the pitch of the top's M8). VDD lies at the centre line
(86.670 um) plus whole pitches, 15 straps from 11.070 to 162.270 um. VSS
lies at the centre line plus half pitches, 16 straps from 5.670 to
167.670 um. A tile mirrored about x keeps every strap on its own net. For
the two rows of tiles to share one M8 pattern, the tile height plus the
spine height must be a whole number of pitches. At this height the
smallest such spine above 62 um is 22 P - 173.34 um = 64.26 um.

5. Failures and fixes
=====================

The first grid missed the symmetry by half a strap width. The floorplan
check read, on the first database::

    FAIL   straps_VDD             15 straps, 15 off the centre plus whole pitches of 10.8 um

pdngen counts a stripe's offset to its centre line, not to its lower edge,
so every strap sat 0.144 um low. The script now gives the centre line, and
the same check reads 0 straps off the pattern for both nets.

6. Not checked
==============

The M6 to M8 via stacks and the top's M8 pattern need the top's grid. IR
drop is not run at this stage.
