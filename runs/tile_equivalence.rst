.. ===========================================================================
.. tile_equivalence.rst  Rebuilt tile against release 1.0
.. ===========================================================================

======================================
Tile run: equivalence with release 1.0
======================================

1. Design
=========

The tile's datapath was rebuilt for area in f7b3e15. The units that changed
are listed below, against release 1.0 (a11a709). The tables, rounding, T6
and T7, the valid pipeline, the clock gates and the ports are unchanged, and
both tiles load ``res_data`` at the same edge.

==============  =====================================  ==========================================
Unit            Release 1.0                            Rebuilt
==============  =====================================  ==========================================
Dot product     32 multiply columns (``product_1``),   ``pse_tile_dot``: Baugh-Wooley rows, 3:2
                two adder trees (``partial_2``), T3    compression (``stage_rows_1``, ``pair_2``),
                sum into ``dot_3``                     one adder into ``dot``
Scale product   T4 nibble products                     ``pse_tile_scale``: rows, compression
                (``nibble_product_4``), T5 sum         (``pair_4``), T5 adder into ``product``
Position        table read by index, sum at T1         one-hot read at T1 (``x_entry_1``,
                (``offset_1``)                         ``y_entry_1``), sum at T2
==============  =====================================  ==========================================

2. Method
=========

2.1 Stage models
----------------

``scripts/equiv_tile/equiv_tile.sh`` takes 1.0's RTL from git at run time
and elaborates both tiles with yosys (``read_slang``). The registers that
hold the same value in both tiles keep their place. ``dot_unit.dot`` and
``scale_unit.product`` are renamed ``dot_3`` and ``scaled_5`` first, and the
others already share their names (``patch_0``, ``x_0``, ``y_0``, ``valid``,
``res_data``, ``offset_2`` to ``offset_6``, ``rounded_6``, the table words and
the table write register). Each of them is cut into an input (Q) and an
output (D), and so is every clock gate, so that the gate enables are
compared too. The ``datapath_clk`` registers found in one tile only are
replaced by wires, and the run stops unless every other register has its
counterpart. The replaced registers are listed in the following table.

==========  ===========================================================
Tile        Registers replaced by wires
==========  ===========================================================
1.0         ``product_1``, ``partial_2``, ``nibble_product_4``, ``offset_1``
Rebuilt     ``stage_rows_1``, ``pair_2``, ``pair_4``, ``x_entry_1``, ``y_entry_1``
==========  ===========================================================

Removing them is sound because every register of T1 to T6 in both tiles
loads on ``datapath_clk`` and the stages form a feed-forward pipeline, so a
group of stages that loads at consecutive edges computes the composition
of its stage functions. Each table operand is also read at the same stage
in both tiles (weights and positional tables at T1, SCALE at T4, SHIFT at
T6), so a table write between two stages affects both tiles alike. This
argument is made here and is not checked by a tool.

The combinational models are split into four groups by output, and each
group is checked on its own. The groups are listed below.

========  ==================================================  ==========================
Group     Outputs compared                                    Engine
========  ==================================================  ==========================
rest      next state of every other cut register,             ABC ``&cec``
          ``res_data``, ``scan_out``, clock gate pins
position  ``offset_2`` to ``offset_6`` (from ``x_0``,         ABC ``&cec``
          ``y_0`` and the positional tables)
dot       ``dot_3`` (from ``patch_0`` and the weights)        ABC ``&cec``
scale     ``scaled_5`` (from ``dot_3`` and SCALE)             exhaustive simulation
========  ==================================================  ==========================

Constant x bits (the unreachable defaults of if-else chains in the round
unit and the T7 saturation, and of 1.0's indexed table read) are set to
zero in both tiles before the proof. ABC pairs the two circuits by
position, so ``order_aiger.py`` renumbers both AIGERs with their ports
sorted by name. The scale group is simulated for all 2^33
values of ``dot_3`` and SCALE, one channel at a time, by ``exhaust.c``. It
was checked once on a 16 x 16 multiplier with one planted wrong product
(0x1234 x 0x77), which it found.

2.2 Whole-tile miter
--------------------

``scripts/equiv_tile/port.sh`` builds a miter of both complete tiles for
SBY. The tables are cut out of both tiles and fed from shared inputs that
can change at any cycle, and the clock gates use the latch model of
``scripts/xprop/ICGx1_ASAP7_75t_R.v`` under ``multiclock on``.
``port_check.sv`` asserts that every output of the miter agrees (``res_data``,
``scan_out`` and the table write pins) from the first load of ``res_data``
by a survivor that entered after ``rst_n`` was low at an edge. Before that
load ``res_data`` holds values that differ between the tiles, because it and
the stage registers have no reset. The stage proofs of section 2.1 cover
the same cycles through the argument given there.

3. Results
==========

The runs of 26 December 2026 gave the results below, on four cores. The
stage script took 542 s in all and exited 1, because the dot group was not
proven.

==========  ==========================  ===================  ========
Check       Engine and limit            Result               Time (s)
==========  ==========================  ===================  ========
rest        ``&cec``                    proven               0
position    ``&cec``                    proven               1
dot         ``&cec -T 300``             undecided            300
scale       exhaustive, 2 x 2^33        proven               224
whole tile  SBY ``abc pdr``, 300 s      undecided (timeout)  303
==========  ==========================  ===================  ========

The lines of the two runs were as follows::

    rest: proven by &cec in 0 s
    position: proven by &cec in 1 s
    dot: UNDECIDED by &cec after 300 s
    scale: proven by exhaustive simulation in 224 s

    engine_0: Timing out on output 0 in frame 15 (retrying in next anytime pass).
    DONE (TIMEOUT, rc=8)

4. Attempts left undecided
==========================

The dot group stayed open under every engine tried. ``&cec`` gave no
verdict in 420 s on both channels, and ``&cec -x`` and ``&cec -y`` stopped at
once with ``Networks are UNDECIDED``. Output by output on channel 0 with
``&cec -T 90``, bits 0 and 1 were proven (0.03 s and 6.6 s) and bits 2 to 5
were undecided at 100 s, so the search was stopped there.

``&acec`` answered ``Networks are NOT EQUIVALENT. Output 12 trivially differs
(different phase).`` on the dot group and the same line with another output
on the scale group, with both channels or one, with ``-b``, ``-d`` or
``-t``, and after ``&dc2`` or ``&synch2``. Its counterexample is all inputs at zero, for which both AIGERs
give equal outputs, and after ``&synch2`` it named output 0 of the dot,
which ``&cec`` had proven. The verdict was therefore discarded. ``&acec``
also ran past its own ``-T 60`` on a plain 16 x 16 unsigned multiplier
against yosys's Booth form. ``&polyn`` gave no polynomial for one scale
channel in 60 s, and ``&cec -T 120`` left the scale group undecided, which
is why that group is simulated.

The whole-tile PDR run reached frame 15 (7.5 clock cycles) in 300 s.

5. Demonstration on bad input
=============================

The stage script was run on two copies of ``rtl/tile`` in a scratch folder,
each with one deliberate error, with ``EQUIV_TIME_LIMIT=120``. The results
are listed below.

=========================================  =======================================  ====
Error                                      Result                                   Exit
=========================================  =======================================  ====
``pse_tile_dot.sv``: ``CORRECTION`` of     dot: NOT EQUIVALENT, ``&cec``             1
-61,312 instead of -61,440                 counterexample with all inputs at
                                           zero (``dot_3`` 0 against 128)
``pse_tile_scale.sv``: ``CORRECTION`` of   scale: NOT EQUIVALENT, output 15 of       1
-(2^32 - 2^15) instead of -(2^32 - 2^16)   channel 0 with all inputs at zero
=========================================  =======================================  ====

The other groups of those runs ended as on the real RTL, except that the
dot group of the second run was undecided after 120 s. The lines of the
bad groups were as follows::

    dot: NOT EQUIVALENT, &cec counterexample in /var/cache/pse-h2/demo_bad_dot/dot.log
    scale: NOT EQUIVALENT in word 0, output 15 differs (inputs at 1: none)

6. Not proven
=============

The dot product (T1 to T3) is not proven, so the rebuilt tile is not
proven equal to release 1.0. The following points are also open.

* The removal of the unmatched stage registers rests on the argument of
  section 2.1, not on a tool.
* Unreachable x defaults are set to zero, which would hide a difference
  that shows only as x.
* The scale proof rests on the project's own simulator, which was checked
  only on the planted differences of sections 2.1 and 5.
* ``port_check.sv`` has no cover of its flush condition, so a future pass
  of the whole-tile run must be checked for vacuity.

7. Commands
===========

The flow file is included from the Makefile by ``include flow/equiv.mk``.
The runs above were made as follows::

    scripts/equiv_tile/equiv_tile.sh
    scripts/equiv_tile/port.sh
    EQUIV_TIME_LIMIT=120 scripts/equiv_tile/equiv_tile.sh a11a709 /var/cache/pse-h2/bad_scale
    EQUIV_TIME_LIMIT=120 scripts/equiv_tile/equiv_tile.sh a11a709 /var/cache/pse-h2/bad_dot

``make equiv-tile`` and ``make equiv-tile-port`` run the first two, keeping
their models and logs in ``build/equiv_tile``.
