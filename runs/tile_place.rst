.. ===========================================================================
.. tile_place.rst  Tile scan stitching and placement
.. ===========================================================================

=========================
Tile run: placement
=========================

1. Run
======

``make tile-place`` ran global placement (timing- and routability-driven,
target density 0.70), stitched the two scan chains by location, repaired
the design and legalized it. The flow's SDC leaves ``scan_en`` and
``test_mode`` free, so that the shift paths are timed too. Slack below is
from OpenSTA on the placed database at the slow corner, with placement
parasitics, ideal clocks, 30 ps setup uncertainty and 5% derates, and in
the functional mode unless stated. A clean run from synthesis to the placed
database took 18 minutes on 8 threads.

2. Settings
===========

Timing-driven placement is on because the tightest paths (``cfg_addr`` to
the table word clock gates, and ``bc_valid`` to the datapath gate) run from
the north pins into logic spread over the tile's height. Routability-driven
placement is on because the multiply columns and adder trees are dense at
62%. The placer put the minimum feasible density at 0.66, and 0.70 leaves a
little room for repair buffers while keeping each column compact. The
placer's final weighted routing congestion was 0.78, with one overflowed
tile of the grid.

3. First placement
==================

The first placed database met the functional clock but not the flow's own
constraints, in which ``scan_en`` had half the cycle as its input delay::

    wns max -11.26
    tns max -290.21
    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: patch_0[103]$_DFF_P_
      31   36.37  118.60  103.00  866.16 ^ place2376/Y (BUFx5_ASAP7_75t_R)

The shift enable reaches 4,238 scan flip-flops and 90 clock gates inside
the tile through five levels of buffers, about 400 ps, while the top only
passes it from its port. Its input delay and that of ``test_mode`` were
cut to a quarter of the cycle in both modes. The top's budget for the same
net grows by the same amount.

The run also showed two script faults. ``lsort -stable`` does not exist in
Tcl 8.6 and stopped the stitch (its sort is stable anyway). The floorplan
check traced chain 1 into a fork at ``res_data[14]``, whose QN also feeds
an output through an inverter and a port buffer. The trace now ends only on
``scan_out`` ports.

4. Results
==========

The flow was run again from synthesis with the new budget. The two runs
compare as follows.

=====================================  ================  ================
Figure                                 scan_en at 50%    scan_en at 25%
=====================================  ================  ================
Flow constraints, WNS / TNS (ps)       -11.3 / -290.2    0 / 0
Functional WNS / TNS (ps)              +21.0 / 0         +30.3 / 0
Worst register path (ps)                                 +76.4
Shift mode WNS (ps)                                      +3,787
Hold before the clock tree (ps)        -8.3              -10.9
Cells                                  36,450            36,390
Cell area (um2)                        4,824.2           4,817.4
Utilization with taps (%)              61.7              61.7
SLVT share (%)                         0                 0
=====================================  ================  ================

In both runs the worst functional path runs from ``cfg_addr`` to a table
word's clock gate. The placed WNS of +30.3 ps meets the aim of -47 ps with scan flip-flops,
clock gates, derates and uncertainty in. No path needed the RTL changed.
Utilization fell below the floorplan's 62.5% because timing-driven
placement removed 1,973 of ABC's buffers before repair added port buffers.
The hold misses are scan paths from one flip-flop's QN to its neighbour's
SI (``valid[4]``), which the clock tree stage must repair.

Each chain holds 2,119 flip-flops. The floorplan check passed every item
on the placed database, and failed on a copy with ``bc_data[0]`` moved to
the west edge on M4::

    FAIL   pins                   1 signal pins off the north edge or off M5 {bc_data[0]}
    FLOORPLAN CHECK FAIL (1)

5. Not checked
==============

No clock tree, routing or parasitic extraction has been run, so slack is
from placement estimates with ideal clocks. In shift mode OpenSTA leaves
every register behind a clock gate untimed, because the gates' SE is held
at 1. ``signoff run signoff/pse_tile.toml --early`` fails its ``sdc``
check until the sign-off configuration lists the port budgets
(``[[timing.port]]``). With those entries added in a scratch copy, it
gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passed.
