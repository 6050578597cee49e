.. ===========================================================================
.. plan.rst  Implementation specification of Biobio-PSE
.. ===========================================================================

=========================================
Biobio-PSE implementation specification
=========================================

1. Design
=========

Biobio-PSE is the sparse-token patch selector and embedder in front of the
event-camera NPU. The binner outside the block delivers each window of a VGA
event sensor as 8x8-pixel patches on an 80 x 60 grid, eight adjacent patches
to a beat. The selector keeps a patch whose event count meets THRESHOLD until
the window's token budget is spent, and counts the patches that it drops. The
compaction network packs the kept patches of a beat to the front in raster
order, and the drain broadcasts one survivor per core cycle to sixteen
identical tiles. Each tile computes two of the 32 INT8 output channels, and
the 32 results leave the block as one 256-bit token with the patch's
coordinates. Configuration is written over AHB-Lite on the fabric clock while
the block is idle.

The block is hardened at the two levels listed below.

============  =========  =====================================================
Level         Copies     Contents
============  =========  =====================================================
``pse_tile``  16         broadcast input register, 32 multiply columns, two
                         adder trees, requantization, positional tables and
                         the 88 configuration words, one layout for all copies
``pse_top``   1          candidate port, selector, compaction network, drain,
                         result collection, token port, AHB-Lite slave,
                         configuration crossing, clock and reset logic
============  =========  =====================================================

The ports, registers and arithmetic seen from outside are given in the
Biobio-PSE interface specification. This document gives the implementation
behind them.

2. Clocks, resets and modes
===========================

2.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. Their periods in each mode
are listed below.

============  ==========================  ==================  ==========
Clock         Use                         ``func``            ``shift``
============  ==========================  ==================  ==========
``clk_core``  pipeline, tiles, registers  943 ps (1.06 GHz)   10 ns
``clk_fab``   AHB-Lite slave              2.5 ns (400 MHz)    10 ns
============  ==========================  ==================  ==========

In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both
are 1.

2.2 Resets
----------

All registers have synchronous resets, because no ASAP7 scan flip-flop has an
asynchronous one. ``rst_core_n`` can change at any time and is synchronized
in the core domain by two plain flip-flops. ``rst_fab_n`` is released on a
rising edge of ``clk_fab``, as the AHB reset is, and the fabric domain uses it
directly. The AHB slave then samples the first address phase after the
release. Each reset also has a two-flip-flop copy in the other domain. The
fabric copy of the core reset makes the AHB slave answer ERROR, and each copy
resets its domain's half of the configuration handshake. A reset register for
each tile, placed in the north gap, drives the tile's ``rst_n``.
``test_mode`` holds the synchronized resets inactive.

What each reset clears is given in the Biobio-PSE interface specification,
section 2.2. Only valid and control bits are reset. Data registers have no
reset, and the tile tables keep their contents through both resets.

2.3 Reset lengths
-----------------

A reset pin is held low until each synchronized copy of it is asserted. A
copy from a two-stage synchronizer is asserted at most three periods of its
clock after the pin falls, because the first edge can miss the falling level
and two stages follow. Once the copy is asserted, the registers behind it
clear at the next edge and each tile clears one edge later through its reset
register, whatever the pin does then. The reset registers therefore add
nothing to the length. The periods needed in each domain are listed below.

==============  ============  ============================================  =======
Reset           Domain        Path from the pin                             Periods
==============  ============  ============================================  =======
``rst_core_n``  ``clk_core``  two-stage synchronizer, tile reset registers  3
``rst_core_n``  ``clk_fab``   fabric copy, fabric half of the handshake     3
``rst_fab_n``   ``clk_fab``   used directly                                 1
``rst_fab_n``   ``clk_core``  core copy, core half of the handshake         3
==============  ============  ============================================  =======

The specification sets one minimum for both resets, 8 ``clk_core`` periods
and 3 ``clk_fab`` periods, whichever is longer (Biobio-PSE interface
specification, section 2.2). At the functional clocks the fabric count gives
7.5 ns, and 8 core periods (7.54 ns) state the same time in core cycles for a
testbench that counts the core clock. In shift the core count gives 80 ns,
which covers each row with margin.

Note that a core reset can end before the fabric copy has cleared a request
that was raised before the reset. The core half can then perform that
transfer from its held payload. The fabric copy is asserted by then and the
master receives ERROR, which the specification allows for a transfer in
flight at a core reset.

3. Pipeline and latency
=======================

3.1 Stages
----------

The registers of the core pipeline are listed below with the edge that loads
them, counted from the edge that accepts a beat into an empty pipeline.

====  =====  ============================================================  ========
Edge  Stage  Contents                                                      Level
====  =====  ============================================================  ========
0     C0     beat, markers, pass mask and pass count formed at the port    top
1     C1     beat, keep mask, kept count k, destination slots, eow         top
2     C2     compacted beat, eight slots of 141 bits, k, eow               top
3     C3     broadcast register ``bc_*``                                   top
4     T0     tile input register                                           tile
5     T1     eight carry-save rows a channel, positional entries           tile
6     T2     carry-save pair a channel, positional offset                  tile
7     T3     two exact 17-bit dot products                                 tile
8     T4     requantization product as a carry-save pair                   tile
9     T5     requantization product, 33 bits                               tile
10    T6     shifted, rounded to nearest even, saturated to INT8           tile
11    T7     sum with both positional entries, saturated, ``res_data``     tile
12    R      token register ``tok_*``                                      top
====  =====  ============================================================  ========

A beat's first token therefore leaves 12 edges after acceptance, against the
specification's bound of 16. Valid, coordinates, eow and the marker flag run
from C3 to R in a delay line in the top, and the tile returns only its 16
result bits. The four spare edges are kept for repeater registers in the
spine, should placed timing need them. Each repeater adds one edge to the
latency and lowers the limit of the ready rule's term A by one (section 3.3).

The remaining budget and DROP_COUNT are updated as a beat moves from C0 to
C1. The selection rule is given in the Biobio-PSE interface specification,
section 3.2.

3.2 Drain
---------

The drain holds the compacted beat in C2 and sends its slots to C3, one per
cycle, while the credit count is at least 1. A beat has n slots, where n is k,
or 1 for a beat that keeps nothing and carries ``cand_eow``. In the cycle
that it sends the last slot, or at once for n = 0, the drain releases C2,
and C2 loads the next beat from C1 at that same edge. C1 and C0 advance as a
stalling pipeline. This decision closes in one cycle through the slot
counter, the credit count and the load enables of C2, C1 and C0, and it is
one of the block's critical paths.

An end-of-window marker without a token waits for one credit and spends it,
occupies one entry of the token buffer as a token does, and counts as one
drain slot. It travels down the delay line with valid low and eow high. A
marker given no flow control would be lost, or would overflow the token
buffer, while the NPU stalls.

``tok_credit`` is registered at the east face and again beside the drain,
and then counted. The count saturates at 127.

3.3 Ready rule
--------------

``cand_ready`` is a register, loaded with ENABLE and A and B as given in the
Biobio-PSE interface specification, section 3.3. The terms that depend only
on registers are formed early in the cycle, and only the comparison with the
port beat's pass count waits for ``cand_count``, which arrives 425 ps after
the edge.

Term A bounds the latency. A beat accepted at edge a reaches C2 at a + 2 at
the earliest and gives its first token 10 edges after it enters C2. It must
therefore enter C2 by a + 6. Let E be the edge at which ``cand_ready`` is
loaded, so that the next beat is accepted at E + 1. The running value t is
the edge, counted from E, at which C2 is free for the beat after those
already counted. C2's own beat frees it after max(1, r) - 1 edges, and each
beat behind it holds C2 for max(1, k) edges. A beat in C0 cannot reach C2
before E + 1 and a beat accepted at E not before E + 2, which gives the max
terms of the rule. The next beat then enters C2 at E + max(t, 3), which is at
most (E + 1) + 6 when t is at most 7.

The counts of C0 and of the port beat are their kept counts, bounded by the
budget that they will find, which is BUDGET for a beat with ``cand_sow`` and
the remaining budget otherwise. C1 uses its kept count k. Once the budget is
spent, beats that keep nothing take one cycle each. Pass counts in their
place would make each such beat count as up to eight cycles and hold the port
to one beat in four.

Term B makes sure that an accepted beat finds a stage even if the drain
stalls. C0, C1 and C2 hold at most three beats, and the binner holds a beat
until it is accepted. N counts the beats in C0 to C2 and the beat accepted at
E, the next beat adds one, and R1 and R2 are the releases of C2 at E and
E + 1. B counts a release only when the credits already held make it certain,
because a credit pulse that has not arrived may not come. Its count can
therefore exceed the beats present but cannot fall short of them, and no beat
is lost when credits stop.

With enough credits the rule gives the rates listed below.

===================================  ===================================  ============
Stream                               Rate                                 Credits
===================================  ===================================  ============
beats that keep nothing              one beat per cycle                   none
beats with k = 1                     one beat per cycle                   at least 2
beats with k = 8                     one token per cycle, latency 16      at least 1
one beat into an empty pipeline      latency 12                           at least 1
===================================  ===================================  ============

4. Tile datapath
================

The tile computes the arithmetic of the Biobio-PSE interface specification,
section 5.1, on one survivor per cycle. Each channel's dot product is the sum
of 32 products of a 4-bit unsigned term and an INT8 weight. A product is four
rows, the weight ANDed with one term bit and shifted by that bit's weight, so
a channel sums 128 rows of 8 bits. The weight's sign is handled in the rows
in the Baugh-Wooley form: the sign bit of each row is inverted, which adds
2^(7+b) to a row of term bit b, and one constant row of -61,440 (17'h11000)
takes back the sum of those offsets over all 128 rows.

The 129 rows are added in carry-save form by levels of 3:2 counters, at word
level and modulo 2^17, with rows of the same term bit side by side so that
the first counters see aligned rows. Seven levels at T1 leave eight rows,
four more at T2 leave a pair, and one carry-propagate adder at T3 gives the
exact 17-bit dot product, which cannot overflow because 32 x 15 x 128 is
less than 2^16. Its range is -61,440 to 60,960.

The requantization product is formed the same way. SCALE is unsigned, so
each of its 16 bits selects one row of the signed dot product, whose sign
bit is inverted, and a constant row of -(2^32 - 2^16) corrects the 16 rows.
Six levels of counters at T4 leave a pair, and one 33-bit adder at T5 gives
the exact product. T6 shifts it right by SHIFT, rounds to nearest with ties
to even and saturates to INT8. The positional entries X(x) and Y(y) are read
from the tables at T1 by one-hot selects of 80 and 60 entries and added at
T2, because the 80:1 select alone takes most of a cycle. The offset joins the
requantized value at T7, and the sum is saturated once.

The datapath stages T1 to T6 load together on the datapath clock gate's
output, and each table operand is read at the stage that uses it (weights at
T1, SCALE at T4, SHIFT at T6), as in release 1.0. The carry-propagate adders
have most of their stage to themselves and are left to the synthesis
mapping. The sparse carry tree of "A GaAs 32-bit Adder" (section 2), which
gives up one logic level for shorter wires and lower fanout, stays an option
for them and for the selector's survivor prefix count.

Release 1.0 formed each product as a 12 x 12 signed multiplication in its
own module and registered all 64 products at T1. That mapped to 468 cells a
column, 40% of the tile, as recorded in the run record of the tile's first
synthesis (section 4). The datapath above replaced it in release 1.1, and
the tile is synthesized flat, so that the constant bits of the rows and the
inverters behind the QN-only flip-flops are absorbed.

COLUMNS stays at 32. The specification's token rate goal of at least 99
tokens per hundred cycles in the sustained workload rules out 16 columns,
which give one token every two cycles.

5. Configuration and the crossing
=================================

The AHB-Lite slave runs on ``clk_fab`` and forwards each transfer other than
IDLE and BUSY to the core domain, with wait states until the answer returns.
The core half decodes the address, checks the error cases, performs the
access and returns read data and an error flag. Only one transfer is in
flight at a time. The register map and the error rules are given in the
Biobio-PSE interface specification, section 6. The core half writes the tile
tables on a ``cfg_addr`` and ``cfg_wdata`` bus common to all tiles, with one
``cfg_we`` for each tile.

The crossing is a four-phase handshake with a level request and a level
acknowledge. Its signals are listed below.

=======================================  ======  ===========  ==============================
Signal                                   From    Reset by     Crossing
=======================================  ======  ===========  ==============================
request                                  fabric  either       two-stage synchronizer
acknowledge                              core    either       two-stage synchronizer
address, size, direction, write data     fabric  neither      held, qualified by the request
read data, error flag                    core    neither      held, qualified by the
                                                              acknowledge
=======================================  ======  ===========  ==============================

The held payload registers are loaded one cycle of their domain's clock
before the request or acknowledge rises, and they do not change until the
handshake has returned to zero. They are reset by neither reset, and each
reset is long enough to clear the other half of the handshake through its
copy (section 2.3). A reset of one domain must not change a payload while the
other domain samples it, so that a write is performed whole or not at all
and a read cannot return zero with OKAY.

6. Floorplan
============

6.1 Arrangement
---------------

The outline is square. A spine runs west to east through the middle and
holds all of the top's logic. Eight tiles stand above it and eight below, in
aligned columns. The tile has all of its pins on its north edge and is placed
R0 in the south row and MX in the north row. Each tile then faces the spine.

Plain channels between tile columns are 4 um wide with placement blocked,
against the specification's limit of 10 um. A feed channel of 16 um lies
between columns 4 and 5 (columns counted 0 to 7 from the west) in both
rows. Release 1.0 had it between columns 3 and 4, which in its outline put
it inside the drain's fence. In release 1.1's narrower outline that gap
falls on the C2 fence's east edge, where the compaction network's output
crosses into the drain, and global routing overflowed there (run
top_outline11, section 3); between columns 4 and 5 it stands inside the
drain's fence again. The south one holds the port buffers of
the AHB, clock, reset and test ports, the AHB slave, the fabric half of the
crossing and the reset synchronizers. The north one keeps the columns aligned
and holds the core half of the crossing, the configuration registers and the
tile reset registers. Neither gap is a plain channel.

Data flows west to east. The compaction network and the drain's 8:1
multiplexer are built as bit slices beside C0 to C2 at the west end, and C3
drives the broadcast trunk, which runs the length of the spine with a tap at
each column. The delay line and the result bus run east to the token register
at the east face.

The pins of the top are placed by side as listed below.

======  ============================================  ==========================
Side    Pins                                          Placement
======  ============================================  ==========================
west    ``cand_*``, 1,102 pins                        M4 and M6, bit b of the
                                                      eight patches together
east    ``tok_*``                                     beside R
south   AHB-Lite, clocks, resets, test ports          at the feed channel
======  ============================================  ==========================

6.2 Sizes
---------

The first dimensions are listed below. Each is the first value and will be
set again from the first synthesis, with the tile at 62% utilization counted
with its scan flip-flops and the outline held square.

=================  ================  ===================================================
Item               First value       Set by
=================  ================  ===================================================
Tile               40 x 148 um       cell area with scan flip-flops at 62%
Spine height       62 um             candidate pin sites on the west face
Plain channel      4 um              placement blocked, limit 10 um
Feed channel       16 um             port buffers, fabric logic and registers
Die                about 363 um      square outline around the tile columns
=================  ================  ===================================================

The tile's first estimate is 3,350 um2 of cells. Replacing about 4,200
flip-flops by scan flip-flops adds 0.073 um2 each, about 310 um2, and 3,660
um2 at 62% needs 5,900 um2, which 40 x 148 um (5,920 um2) holds.

The spine height is set by the 1,102 candidate pins, which use alternate
tracks of M4 (0.048 um pitch) and M6 (0.064 um pitch) to leave each pin room
for its access. This gives 10.4 and 7.8 pin sites per um, 18.2 in all, and
the pins need 60.5 um. At 62 um the west face holds 645 + 484 = 1,129 sites.
The about 480 wires that run the spine's length (142 broadcast, 256 result,
the configuration bus and control) use about a fifth of the 2,259 M4 and M6
tracks of a 62 um spine. The pins and not the wires set the height. The
height may grow by part of a strap pitch to meet the power grid rule of
section 7.

The tile columns take 8 x 40 + 6 x 4 + 16 = 360 um, and the two rows and the
spine take 2 x 148 + 62 = 358 um. The die is the square around the wider of
the two, with a small margin at each edge, about 363 x 363 um.

6.3 Outline at RTL freeze
-------------------------

The tile is sized by its floorplan script from the synthesized cell area,
with every flip-flop counted as its scan twin, at 62% utilization. The width
is solved so that the array of tiles is square, and the height is rounded up
to whole row pairs. The top then stacks the tile and the spine on a whole
number of M8 strap pitches (10.8 um), spaces the columns by the plain and
feed channels on the placement grid, and draws the square die around the
array with a 1.35 um margin.

For release 1.1 the synthesized tile is 3,050 um2 of cells with 3,596
flip-flops, and scan adds 263 um2. The core at 62% is 5,343 um2, which gives
a tile of 38.448 x 142.020 um. The tile and a 62 um spine need 204.0 um, so
the pair takes 19 pitches (205.2 um) and the spine is 63.18 um high. At the
alternate M4 and M6 tracks of section 6.2, 63.18 um holds 1,151 pin sites
for the 1,102 candidate pins, and 2,303 M4 and M6 tracks for the about 480
wires along the spine. The columns take 7 x 42.768 + 12.096 + 38.448 =
349.92 um and the rows 2 x 142.020 + 63.18 = 347.22 um, so the die is
352.62 um square.

The outlines of both releases are listed below. Release 1.0's figures are
the RTL freeze of its first full layout (runs top_place and tile_route).

=======================  ========================  ========================  ================================
Item                     Release 1.0               Release 1.1               Set by
=======================  ========================  ========================  ================================
Tile                     46.656 x 173.340 um       38.448 x 142.020 um       cell area with scan at 62%
Tile area                8,087 um2                 5,460 um2
Scan flip-flops          4,278                     3,596
Spine height             64.26 um                  63.18 um                  candidate pins, on pitch
Plain channel            4.32 um                   4.32 um                   placement blocked, limit 10 um
Feed channel             16.416 um                 16.416 um                 port buffers, fabric logic
Die                      418.5 x 418.5 um          352.62 x 352.62 um        square around the tile columns
Die area                 175,142 um2               124,341 um2
=======================  ========================  ========================  ================================

Both outlines stand in the sign-off configurations as die area goals. The
locked limits keep release 1.0's outline as a ceiling.

7. Routing layers and power grid
================================

The layers of each level are listed below.

============  ========================================  ===================
Level         Signals                                   Power
============  ========================================  ===================
``pse_tile``  M1 to M6                                  M1 rails, straps up
                                                        to M6
``pse_top``   M2 to M7, only M7 over the tiles          M8, M9
============  ========================================  ===================

The tile's M6 straps and the top's M8 straps have one pitch P. The VDD straps
lie on the tile's horizontal centre line plus whole pitches and the VSS straps
on the centre line plus half pitches, so that each net is symmetric about the
centre line by itself. Straps that alternate symmetrically as a set would
swap nets when the north row is mirrored. The tile height plus the spine
height is a whole number of pitches, which puts the centre lines of both rows
on the same M8 pattern. Stacked vias through M7 join each M6 strap to the M8
strap of its net. P is one variable of the floorplan scripts, and the heights
are snapped to it.

The top's core grid keeps 1 um from the tiles' edges above and below, so
that its M5 straps end short of the tiles' M5 pins on the spine edge. Its
stacked vias from the M5 straps to the M8 straps place their cuts 78 nm
apart, as the tile's M6-to-M7 vias do, for the 45 nm spacing between V6
cuts, and hold at most seven rows of cuts, which keeps each M6 landing
under the 640 nm that a horizontal M6 shape may measure across (top run 6
broke both rules there).

The specification's static IR-drop limit of 2% per rail is divided between
the levels, whose drops add, as 0.5% in the tile and 1.5% in the top. The
top's power sources are placed on the M9 straps at the SoC's bump pattern.
Note that the top's share holds at that pattern only below about 0.9 W/mm2,
which is close to the estimate for this block. The first power grid run must
report it.

8. Clock tree and clock gating
==============================

The ``clk_core`` root is at the centre of the spine. A trunk runs west and
east along the spine with a tap at each column, which feeds the clock pins of
the north and south tiles and the top's registers at that column. The top's
tree is balanced to the tile's clock latency as the tile's Liberty view gives
it, and flat timing across both levels judges the result. ``clk_fab`` clocks
only the feed channel.

All clock gates are instances of the ``pse_clock_gate`` wrapper, whose test
enable is driven by ``scan_en``. The gates are listed below.

==================================  ===============================  ==========
Registers                           Enable                           Gates
==================================  ===============================  ==========
tile table word                     registered write to that word    88 a tile
tile datapath data, T1 to T7        a valid survivor in T0 to T5     1 a tile
C0, C1 and C2 data                  load enable of the stage         3
==================================  ===============================  ==========

Valid bits, the tile's T0 register and its write register stay on the free
clock. A gate sits near the clock root, so its enable must come from a
register. An enable from a tile input would have only the tree's insertion
delay left, and the first tile tree missed setup at the datapath gate by
105 ps and at the word gates by 71 ps for that reason. A table write
therefore takes effect one cycle after it reaches the tile, which no access
can observe, since table writes are refused while the core is busy.

As built (top runs 5 to 7), the tree reaches the tiles' clock pins at about
290 ps and the top's registers at about 700 ps, balanced to the tiles' flops
behind their 320 ps clock tree path. Port budgets count from the mean
arrival. Given as a reference register near the mean, as in the flow, the
timer derates that register's own clock path too and gives the port path no
reconvergence credit, so the 5% derates cost each port path about 110 ps.
Sign-off sessions, one corner each, give the clk_core ports the mean as a
number instead, which leaves the derate on the capturing register's path
alone (the functional SDC). After the tree, the flow moves early port
registers to within 20 ps of the mean with buffers on their clock pins and
puts a delay cell at each candidate input register that misses hold, so
that the hold delay stands in the register's fence and not beside the west
edge (flow/top/port_align.tcl). Useful skew for the candidate count's paths
comes in the ECO stage on the routed top, on extracted wires: one buffer on
the clock pin of the ready register and of each C0 thermometer register,
which keeps them within the port-skew bound of 47 ps.

9. Scan
=======

The block has full scan. The ASAP7 scan flip-flop has only a QN output, and
each chain inverts from one flip-flop to the next. The flow's scan
replacement cannot be used on ASAP7. A project script replaces the
flip-flops in the database after the floorplan instead, and a second one
stitches the chains by location after global placement. No chain ends on the
first stage of a synchronizer.

The 36 chains are listed below.

=====================  ========  ===================================================
Chains                 Level     Contents
=====================  ========  ===================================================
0 to 3                 top       the top's flip-flops, with the fabric domain alone
                                 on one chain
4 + 2t and 5 + 2t      tile t    the tile's flip-flops, about 2,100 on each chain
=====================  ========  ===================================================

10. Size and timing budgets
===========================

10.1 Size
---------

The sizes were first estimated before synthesis at 28,000 cells a tile and
17,000 in the top, about 465,000 in all. Release 1.0 is larger, and the
first table below gives its counts from the clean build of commit a11a709
(``make signoff`` from a fresh clone, recorded in the run records):
synthesized as sign-off counts them (``synth_cells``), placed as the flow's
detailed placement counts its standard cells, and final as sign-off counts
the routed layout (``placed_cells``). Cells include the clock tree,
repeaters, hold buffers and tap cells, and exclude filler.

============  ===========  ===========  ===========  ==================================
Level         Synthesized  Placed       Final        Main contents
============  ===========  ===========  ===========  ==================================
``pse_tile``  37,546       38,426       38,692       64 4x8 multipliers, two 32-term
                                                     trees, two 17x16 multipliers, 4,278
                                                     scan flip-flops, 90 clock gates
``pse_top``   12,988       21,540       23,776       4,016 scan flip-flops, compaction
                                                     network, drain multiplexer,
                                                     repeaters on the broadcast and
                                                     result buses
============  ===========  ===========  ===========  ==================================

Release 1.1 rebuilt the tile's datapath (section 4). Its clean build (run
release11: ``make signoff`` of commit fc612e3 from a fresh clone) gave the
counts below, as did the earlier build of run clean_build11, whose
databases up to the top's ECO are the same files. The placed counts are
the flow's detailed placement's.

============  ===========  ===========  ===========  ==================================
Level         Synthesized  Placed       Final        Main contents
============  ===========  ===========  ===========  ==================================
``pse_tile``  19,715       19,995       21,798       two 129-row carry-save dot
                                                     products, two 17-row scale
                                                     products, 3,596 scan flip-flops,
                                                     90 clock gates
``pse_top``   12,988       17,170       22,047       as in release 1.0
============  ===========  ===========  ===========  ==================================

The tile of release 1.1 is below the estimate of 28,000 cells, so the
planned size stands. With sixteen tiles the block of release 1.1 holds
370,815 cells by the final counts (16 x 21,798 + 22,047), against 642,848
in release 1.0 and the estimate of about 465,000; sign-off's
``all_levels_cells`` is 315,634.

With sixteen tiles the block of release 1.0 holds 642,848 cells by these final counts
(16 x 38,692 + 23,776) and no macros; sign-off's ``all_levels_cells``, the
sum of each level's ``logic_cells`` figure (16 x 35,579 + 11,874), is
581,138. The top grew between
synthesis and placement by its repeaters and port buffers, and after the
tree by its hold buffers and the ECO's slew repeaters. No unit was resized
to meet the estimate. COLUMNS stays at 32, because 16 columns would give
one token every two cycles, below the specification's sustained rate of 99
tokens per hundred cycles (section 4).

10.2 Port budgets
-----------------

The port budgets are listed below. Each is applied against the mean clock
arrival at the level's registers, and the minimum delays are zero.

=================  ============  ==========  ==========  ==============================
Interface          Clock         Outside     Inside      Includes
=================  ============  ==========  ==========  ==============================
candidate          ``clk_core``  425 ps      518 ps      ``cand_ready``
token              ``clk_core``  470 ps      473 ps      ``tok_credit``
AHB-Lite           ``clk_fab``   1.25 ns     1.25 ns     inputs and outputs
=================  ============  ==========  ==========  ==============================

The candidate budget is small because the binner abuts the block, and the
token budget is large because the token buffer is across the NPU. The
broadcast path from C3 to T0 and the result path from T7 to R have a full
cycle each, which the tile's constraints divide between the levels. Flat
timing of the routed top judges both. The request, acknowledge and payload
paths of the crossing are bounded by a maximum delay without a hold check,
with the reason written beside each exception.

10.3 Hand-off path groups
-------------------------

The hand-off table gives the worst slack of the three path groups below, from
flat timing of the routed top.

=============  ======================================  ==============================
Group          From                                    To
=============  ======================================  ==============================
candidate      ``cand_*`` ports, C0, C1                C1, C2, with port to C0 on a
                                                       line of its own
broadcast      C3                                      tile input registers T0
result         tile result registers T7                R and the ``tok_*`` ports
=============  ======================================  ==============================

11. Sign-off set-up
===================

The levels are ``pse_tile`` and ``pse_top``, configured in
signoff/pse_tile.toml and signoff/pse_top.toml, each including the locked
limits file of its name. The top's design.json lists the tile's RTL, and the
top's configuration gives the tile's LEF, GDS and Liberty as a hardened block.
The tile has a design file of its own, designs/pse_tile.json, and is tested
where it stands by the top's testbench.

The testbench runs are listed below.

=========================  ===================================================================
Run                        Contents
=========================  ===================================================================
``test=workload``          sustained stream in which all patches survive and credits do not
                           run out, token rate and activity for power
``test=random``            random beats, valid gaps, credit return and configuration
``test=config``            each register and error case over AHB-Lite, sticky bits, a write
                           in the first ``clk_fab`` cycle after ``rst_fab_n`` rises
``test=reset_traffic``     each reset alone in mid-traffic, a beat held through a core reset
                           and taken once ENABLE is set, a read in the first ``clk_fab``
                           cycle after ``rst_fab_n`` rises, reset releases offset by 0, 1
                           and 2 cycles either way
``test=reset_handshake``   core reset in each handshake phase, fabric reset mid-transfer, an
                           access in the first cycle after each reset
``test=reset_minimum``     both resets at their minimum length at power-up, then alone and
                           together in each ``clk_fab`` cycle of a transfer from a random
                           start state, a read in the first ``clk_fab`` cycle after
                           ``rst_fab_n`` rises
``test=edges``             threshold and budget edges, windows with no survivor, rounding
                           ties and saturation
``test=latency``           k = 8 and k = 1 streams, one k = 8 beat among k = 1 beats, a
                           credit stop with all stages full
``test=budget_spent``      beats that keep nothing after the budget is spent
``test=markers``           end-of-window markers with no credit available
=========================  ===================================================================

The runs that apply each reset case are listed below.

=========================================================  ==========================================
Reset case                                                 Runs
=========================================================  ==========================================
``rst_core_n`` alone, asserted in mid-traffic              ``test=reset_traffic``,
                                                           ``test=reset_minimum``
``rst_fab_n`` alone, asserted in mid-traffic               ``test=reset_traffic``,
                                                           ``test=reset_minimum``
Candidate beat in the first cycle after ``rst_core_n``     ``test=reset_traffic``
AHB access in the first cycle after ``rst_fab_n``          ``test=config``, ``test=reset_traffic``,
                                                           ``test=reset_minimum``
Each reset alone at its minimum length                     ``test=reset_minimum``
Both resets together at their minimum length               ``test=reset_minimum``
Minimum length from a random start state                   ``test=reset_minimum``
Minimum length in each cycle of a configuration transfer   ``test=reset_minimum``,
                                                           ``test=reset_handshake``
=========================================================  ==========================================

The core reset clears ENABLE, so a beat offered from the core reset on is
refused until CTRL is written and is then accepted at the first edge with
``cand_ready`` high. The run checks that the beat is on the port as
``tok_active`` rises, and that its first token or its marker leaves 12 edges
after acceptance. The random start state is a random THRESHOLD, BUDGET, token
buffer size, credit rate and beat stream with one transfer in flight. The
power-up of ``test=reset_minimum`` starts from the simulator's initial
register state, which is zero in the RTL runs and all ones or random in the
gate-level runs.

The workload run prints ``FIGURE token_rate_pct N``, the tokens per hundred
core cycles over its sustained stretch. Each run that sends beats prints
``FIGURE latency_cycles N``, the longest time from acceptance to the first
token or marker without a credit stall. The sign-off goals hold both figures
to the targets of section 12.

The project's checks are scripts/check_floorplan_tile and
scripts/check_floorplan_top, which hold the placed levels to the floorplan
and scan rules of sections 6 to 9, and scripts/handoff_table.tcl, which
writes the table of section 10.3 and fails on a group with no path.

12. Targets
===========

The specification's targets are listed below.

==========================  =============================================================
Target                      Value
==========================  =============================================================
core clock                  943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with 5% OCV
hold                        met at SS and at FF
fabric clock                2.5 ns (400 MHz), asynchronous to the core clock
scan shift                  100 MHz on both clocks
setup uncertainty           30 ps on ``clk_core``, 75 ps on ``clk_fab``
hold uncertainty            8 ps
port budgets                candidate 425 ps, token 470 ps, AHB-Lite 1.25 ns outside
latency                     at most 16 core cycles from acceptance to first token
drain decision              one cycle
token rate                  at least 99 tokens per hundred cycles, sustained
tile utilization            62%, counted with scan flip-flops
plain channels              at most 10 um
SLVT cells                  at most 25% of cells, LVT unrestricted
static IR drop              2% per rail, 0.5% tile and 1.5% top
modes                       ``func`` and ``shift``
==========================  =============================================================
