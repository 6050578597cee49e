.. ===========================================================================
.. top_synth.rst  First syntheses of pse_top
.. ===========================================================================

=========================
Top run: first synthesis
=========================

1. Run
======

``make top-synth`` synthesized the top RTL with the sixteen tiles as black
boxes, with the common settings of both flows (slow-corner libraries, empty
adder map, ``SYNTH_ARGS = -noabc``, ABC's speed script). The first run
mapped to LVT, RVT and SLVT. The second ran after SLVT had been taken out of
the common flavour list. Each took under a minute. Slack is from OpenSTA on
the synthesized netlist at the slow corner with the functional SDC, ideal
clocks and no wires.

2. Figures
==========

The two syntheses compare as follows. Cell counts leave out the sixteen
tiles.

==========================  ================  ================
Figure                      LVT RVT SLVT      LVT RVT
==========================  ================  ================
Cells                       12,541            12,685
Cell area (um2)             1,961.1           1,976.1
Flip-flops                  3,997             3,997
Clock gates                 4                 4
Buffers and inverters       3,454             3,466
Worst setup slack (ps)      -28.5             not measured
==========================  ================  ================

The architects' estimate was 17,000 cells. The top came out 26% below it.
After scan replacement, tap cells and the repairs of placement it holds
17,399 cells and 2,838 um2.

The worst path at synthesis already ran from ``cand_count`` into the ready
register::

    u_ready.cand_ready$_SDFF_PP0_/D   897.52   926.03   -28.51 (VIOLATED)

3. Failure and fix
==================

The first run stopped when the netlist was read back::

    [ERROR STA-0171] .../1_2_yosys.v line 87469, syntax error

The front end leaves the parameters of the tile RTL (``COLUMNS`` and two
loop variables) on every black-boxed ``pse_tile`` instance, and the back
end's Verilog reader takes no parameter override. ``flow/top/synth_tile.tcl``
now drops them after the design is read. The tile takes no override, so
nothing is lost.

4. Findings for the RTL
=======================

The sixteen tile reset registers (``tile_rst_n``) are merged by synthesis
into one flip-flop, which drives every tile's ``rst_n`` across the die. The
plan asks for one register per tile.

5. Not checked
==============

No timing here includes wires. The second run's slack was not measured on
its own, only after placement.
