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
dot       ``dot_3`` (from ``patch_0`` and the weights)        algebraic proof, section 8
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

The first runs of 26 December 2026, on four cores, gave the results below.
The stage script took 542 s and exited 1, because ``&cec`` left the dot
group undecided. The dot group was then given to the algebraic proof of
section 8, and ``make equiv-tile`` with that change
proved every group in 307 s and exited 0 (last column). Its simulator for
the scale group was built with ``-O3 -mavx2`` in place of
``-march=native``, which the project does not use. Built with ``-O2``
alone, it did not finish within the 300 s limit.

==========  ============================  ===================  ========  ====================
Check       Engine and limit              First runs           Time (s)  ``make equiv-tile``
==========  ============================  ===================  ========  ====================
rest        ``&cec``                      proven               0         proven, 0 s
position    ``&cec``                      proven               1         proven, 0 s
dot         ``&cec -T 300``, then         undecided            300       proven, 51 s
            section 8
scale       exhaustive, 2 x 2^33          proven               224       proven, 232 s
whole tile  SBY ``abc pdr``, 300 s        undecided (timeout)  303       not run
==========  ============================  ===================  ========  ====================

The lines of the first runs were as follows::

    rest: proven by &cec in 0 s
    position: proven by &cec in 1 s
    dot: UNDECIDED by &cec after 300 s
    scale: proven by exhaustive simulation in 224 s

    engine_0: Timing out on output 0 in frame 15 (retrying in next anytime pass).
    DONE (TIMEOUT, rc=8)

The lines of ``make equiv-tile`` were as follows::

    rest: proven by &cec in 0 s
    position: proven by &cec in 0 s
    dot: proven against the exact sum of products in 51 s (scripts/equiv_dot)
    scale: proven by exhaustive simulation in 232 s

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

    dot: NOT EQUIVALENT, &cec counterexample in $SCRATCH/demo_bad_dot/dot.log
    scale: NOT EQUIVALENT in word 0, output 15 differs (inputs at 1: none)

6. Not proven
=============

Every group of the stage models is proven, the dot group by section 8, so
the rebuilt tile's stages are proven equal to release 1.0's under the
argument of section 2.1. The whole-tile miter stays undecided. The
following points are not checked by a tool.

* The removal of the unmatched stage registers rests on the argument of
  section 2.1.
* Unreachable x defaults are set to zero, which would hide a difference
  that shows only as x.
* The scale proof rests on the project's own simulator, which was checked
  only on the planted differences of sections 2.1 and 5.
* ``port_check.sv`` has no cover of its flush condition, so a future pass
  of the whole-tile run must be checked for vacuity.
* The points of section 8.5.

7. Commands
===========

The flow file is included from the Makefile by ``include flow/equiv.mk``.
The runs above were made as follows, with ``$SCRATCH`` a scratch folder
outside the checkout::

    scripts/equiv_tile/equiv_tile.sh
    scripts/equiv_tile/port.sh
    EQUIV_TIME_LIMIT=120 scripts/equiv_tile/equiv_tile.sh a11a709 $SCRATCH/bad_scale
    EQUIV_TIME_LIMIT=120 scripts/equiv_tile/equiv_tile.sh a11a709 $SCRATCH/bad_dot

``make equiv-tile`` and ``make equiv-tile-port`` run the first two, keeping
their models and logs in ``build/equiv_tile``. ``make equiv-tile`` runs
section 8's proof for the dot group, and it is one of the project's own
checks in ``make signoff``.

8. Algebraic proof of the dot product
=====================================

Both dot product units are proven against the exact sum of their 32
products, each a 4-bit unsigned term times an 8-bit signed weight, read as
a 17-bit two's complement word. The rebuilt unit is proven by linear
arithmetic over its adders and release 1.0's by bit-vector queries on its
three stages. Together they stand in for the dot group of section 3, which
``&cec`` left undecided. ``scripts/equiv_dot/equiv_dot.sh`` runs both, and
``make equiv-dot`` runs it from ``flow/equiv_dot.mk``.

8.1 Rebuilt unit
----------------

yosys elaborates ``pse_tile_dot`` alone with ``read_slang``. The run stops
unless its registers are exactly ``stage_rows_1`` (136 bits), ``pair_2`` (34
bits) and ``dot`` (17 bits), all plain flip-flops on the rising edge of
``clk``, and these are then replaced by wires. The netlist is mapped to
single-bit gates, optimized, and searched first for full adders and then
for half adders (``extract_fa -fa``, ``extract_fa -ha``). The T3 adder
``pair_2[0] + pair_2[1]`` stays one 17-bit ``$add``. ABC ``&cec`` proves the
extracted netlist equal to the elaborated one, so the algebra below holds
for the elaborated unit and not only for the extracted netlist.

``dot_algebra.py`` writes the extracted netlist for z3 in linear integer
arithmetic, with every net an integer of value 0 or 1. The cells and their
identities are listed in the following table, where ``a`` and ``b`` are a
cell's inputs seen through inverters and ``ab`` is their product.

=================================  ==========================================
Cell                               Identity
=================================  ==========================================
Full adder (A, B, C)               A + B + C = Y + 2 X
Half adder, constant input at 0    Y = a + b - 2 ab, X = ab
Half adder, constant input at 1    Y = 1 - a - b + 2 ab, X = a + b - ab
Inverter                           Y = 1 - A
Other two-input gate               ab, a + b - ab or a + b - 2 ab, or one
                                   minus these
Partial product AND                Y = ab
17-bit ``$add``                    Y = A + B - 2^17 c, with c 0 or 1
=================================  ==========================================

Each product ``ab`` is one variable, shared by every cell that uses the
same two nets, and it is not tied to the values of ``a`` and ``b``. That only
widens the problem, so an unsat answer is still a proof. The sharing is
needed because constant propagation leaves half adders that take the
inverted inputs of another. With each half adder written as its own
``A + B + C = Y + 2 X``, z3 gave no verdict in 300 s. Every partial product
AND must join term bit ``b`` and weight bit ``i`` of one column ``j``, and each
of the 1,024 triples must be formed exactly once. The exact sum is then
linear in these products::

    spec = sum over j, b of ( sum over i < 7 of 2^(b+i) p(j,b,i)  -  2^(b+7) p(j,b,7) )

Before the queries the extracted netlist is simulated for 204 vectors (all
zero, three vectors of extreme values and 200 random ones) against the
exact sum. A difference fails the run with its input, and the residue
query is then written but not solved. The queries put to z3 are listed
below.

==========  =========================================================  ========
Query       Question                                                   Expected
==========  =========================================================  ========
identities  All identities, with every net at its value in the         sat
            last simulated vector
residue     All identities and ``(dot - spec) mod 2^17`` not zero      unsat
range       ``spec`` below -2^16 or above 2^16 - 1                     unsat
signed      ``dot - spec = 2^17 q``, ``spec`` in range, and the        unsat
            signed value of ``dot`` not equal to ``spec``
column      The weights of ``spec`` for one column, summed over its    unsat
            32 products, not equal to term times weight (bits 0 or 1)
==========  =========================================================  ========

The first query shows that the identities are not contradictory, because a
contradiction would make every unsat answer void.

8.2 Release 1.0
---------------

1.0's RTL is taken from git as in section 2.1. yosys elaborates the whole
1.0 tile, removes the clock gates and writes an SMT-LIB model
(``write_smt2``). The first three queries of the following table are
bit-vector queries over one transition of that model, in which every
register loads its D input, and they cover both channels.

========  ==================================================================
Query     Claim
========  ==================================================================
products  ``product_1`` of each column, sign-extended to 20 bits, equals the
          20-bit product of ``patch_0[4c+3:4c]`` and ``weights[channel][c]``
          and lies in -1,920 to 1,905
partials  ``partial_2`` of each group is the 15-bit sum of its eight
          sign-extended ``product_1`` values
sums      ``dot_3`` is the 17-bit sum of the four sign-extended ``partial_2``
          values
chain     Integers in the signed ranges of 12, 15 and 17 bits that obey the
          three claims as congruences give ``dot_3`` equal to the sum of the
          32 products
========  ==================================================================

The products are exact because a 4-bit by 8-bit product cannot wrap in 20
bits. ``patch_0`` and ``weights[channel]`` are the nets that the rebuilt
tile connects to ``pse_tile_dot``.

8.3 Results
-----------

The run of 26 December 2026 on the current RTL gave the results below. It
took 49 s and exited 0.

==============  ======================  ========  ========
Check           Engine                  Result    Time (s)
==============  ======================  ========  ========
extraction      ``&cec``                proven    1
identities      z3, nets fixed          sat       0.2
residue         z3, 4,882 variables     proven    8.8
range           z3                      proven    0.2
signed          z3                      proven    0.5
column          z3                      proven    0.0
1.0 products    z3                      proven    27.5
1.0 partials    z3                      proven    0.1
1.0 sums        z3                      proven    0.1
1.0 chain       z3                      proven    0.0
==============  ======================  ========  ========

The lines of the run were as follows::

    extraction: proven by &cec in 1 s
    netlist: 187 register bits joined, 999 adders, 113 half adders, 95 inverters, 0 gates, 1024 partial products, 1 word adders
    simulation: 204 vectors agree
    identities: consistent, z3 found a solution in 0.2 s
    residue: proven by z3 in 8.8 s
    range: proven by z3 in 0.2 s
    signed: proven by z3 in 0.5 s
    column: proven by z3 in 0.0 s
    release products: proven by z3 in 27.5 s
    release partials: proven by z3 in 0.1 s
    release sums: proven by z3 in 0.1 s
    release chain: proven by z3 in 0.0 s

Earlier runs of the residue query took 7.4 to 10.0 s and of the 1.0
products query 15.8 to 29.3 s.

8.4 Demonstration on bad input
------------------------------

``make equiv-dot`` was run on two copies of ``rtl/tile`` in a scratch folder,
each with one error. The results are listed below.

==============================================  ============================  ====
Error                                           Result                        make
==============================================  ============================  ====
``pse_tile_dot.sv``: ``CORRECTION`` of -61,312   simulation: ``dot`` 128 for     2
instead of -61,440                              all inputs at zero
``pse_tile_compress.sv``: majority of counter   simulation: ``dot`` 256 for     2
3 at level 1 of ``first_levels`` replaced by    all inputs at zero
``a | b | c``
==============================================  ============================  ====

The lines of the failing checks were as follows::

    simulation: FAILED, dot 128 against 0 for term 'h0 and weight 'h0
    simulation: FAILED, dot 256 against 0 for term 'h0 and weight 'h0

Extraction was proven in both, and the second netlist held 14 gates outside
any adder. All other checks ended as on the real RTL. The residue problems
that both runs wrote were also given to z3 alone (``z3 -T:600``). The
first was answered sat in 39 s, and the second timed out at 600 s. An
error in a counter is therefore found by the simulation, and the residue
query alone would only fail the run by its time limit.

8.5 Not proven
--------------

The two proofs meet in the exact sum, so the dot products of both tiles
are equal for equal ``patch_0`` and ``weights``. The following points are not
checked by a tool.

* The registers of both units are taken out by the argument of section
  2.1. The rebuilt unit's three registers are replaced by wires, and each
  1.0 query covers one transition.
* The 1.0 claims are carried into the chain query as congruences of
  signed values, by reading each bit-vector sum as a sum modulo 2^n.
* yosys's elaboration (``read_slang``, ``proc``) and its models of ``$add``
  and ``$fa`` are trusted. The optimization and adder extraction are
  checked by ``&cec``, and the simulation checks the cell model that
  ``dot_algebra.py`` uses on 204 vectors only.
* The connections of ``pse_tile_dot`` in ``pse_tile.sv`` (``term`` from
  ``patch_0``, ``weight`` from ``weights[channel]``) are read from the RTL.
* A sat answer to the residue query need not be a real input, because the
  product variables are free. Only the simulation gives real
  counterexamples.

8.6 Commands
------------

The flow file is included from the Makefile by ``include flow/equiv_dot.mk``.
The runs above were made as follows, ``$SCRATCH`` as in section 7::

    make equiv-dot EQUIV_DOT_BUILD=$SCRATCH/final_good
    make equiv-dot EQUIV_DOT_RTL=$SCRATCH/bad_constant EQUIV_DOT_BUILD=$SCRATCH/final_bad_constant
    make equiv-dot EQUIV_DOT_RTL=$SCRATCH/bad_majority EQUIV_DOT_BUILD=$SCRATCH/final_bad_majority
    z3 -T:600 $SCRATCH/final_bad_constant/residue.smt2
    z3 -T:600 $SCRATCH/final_bad_majority/residue.smt2

``make equiv-dot`` keeps its models and logs in ``build/equiv_dot``. Each
yosys, ABC and z3 step is bounded by ``EQUIV_DOT_TIME_LIMIT`` (300 s by
default) and the whole run by 1,800 s.
