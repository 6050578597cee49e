.. ===========================================================================
.. index.rst  Table of flow runs
.. ===========================================================================

=====================
Biobio-PSE run table
=====================

1. Runs
=======

Every flow run that decided something is listed below, with a record of its
own beside this file. Slack is at the slow corner with the parasitics of the
stage named, ideal clocks, 30 ps setup uncertainty and 5% derates. No run has
reached global routing, so overflow and DRC counts do not exist yet.

===================  ==================  ==========  ==========  ==========  ========  =====  ============
Run                  Stage reached       WNS (ps)    TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)
===================  ==================  ==========  ==========  ==========  ========  =====  ============
tile_synth           synthesis           +217        0           --          --        --     4,599.9
tile_floorplan       floorplan           --          --          --          --        --     7,878.6 core
tile_place (1)       detailed placement  -11.3       -290.2      -8.3        --        --     4,824.2
tile_place (2)       detailed placement  +30.3       0           -10.9       --        --     4,817.4
top_synth            synthesis           --          --          --          --        --     1,961
top_place (1)        detailed placement  -382.1      -9,760.5    --          --        --     plan's tile
top_place (2)        detailed placement  -189.1      -819.1      --          --        --
top_place (3)        detailed placement  -204.0      -411.1      --          --        --     2,838
===================  ==================  ==========  ==========  ==========  ========  =====  ============

Hold is before the clock tree. The tile's first placement missed only on
``scan_en``, whose input budget was then cut (see tile_place). The top's
runs are recorded in top_synth, top_floorplan and top_place. Its remaining
misses all start at the candidate port.

2. Sign-off runs
================

The sign-off command ran with ``--only`` or ``--early`` on these results.

===========================================  ==========  ==========================================
Command                                      Level       Result
===========================================  ==========  ==========================================
``--only lock,design,bench``                 both        PASS, 11 runs, token rate 100, latency 16
``--only mutants``                           pse_tile    PASS, 90% of 30, 90% of 20 in control
``--only mutants``                           pse_top     PASS, 93% of 30, 95% of 20 in control
``--early 3_place.odb``                      pse_tile    PARTIAL, every judged check passed
``--early 1_2_yosys.v``                      pse_top     PARTIAL, every judged check passed
``--early 3_place.odb``                      pse_top     PARTIAL, every judged check passed
===========================================  ==========  ==========================================

The tile's mutant run left five survivors: ``valid[4]`` stuck at 1 (twice,
in the register and in the idle gate's enable), ``bc_valid`` stuck at 1 in
the idle gate's enable, the tile's ``rst_n`` stuck inactive on the valid
bits, and bit 25 of the requantization product stuck at 1 in the rounding
sticky term of channel 1. The first four change only when the tile's clock
gate opens or what ``res_data`` shows while no token uses it. The last one
needs a tie case with a large SHIFT that the bench does not hit. The top's
run left three: IDLE's term for a beat in C0 or C1 stuck at 0 (such a beat
stays there at most two cycles, sooner than any AHB access can follow the
CTRL write), one bit of a tile's T4 partial product stuck at 1, and the
configuration core's ``served`` flag inverted in its access condition. None
of the eight has a better test yet.

The mutant figures are from the clean-clone run of ``bash .ci/run`` on this
commit's parent, which passed in 39 minutes.
