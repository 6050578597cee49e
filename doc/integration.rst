.. ===========================================================================
.. integration.rst  What chip integration needs from Biobio-PSE
.. ===========================================================================

==================================
Biobio-PSE integration notes
==================================

1. Block
========

Biobio-PSE is delivered as one hard block, ``pse_top``, with sixteen copies
of the hardened tile ``pse_tile`` inside. The SoC carries two blocks, one for
each sensor port. The outline is a square of 352.62 um on a side, fixed at RTL
freeze, and each tile measures 38.448 x 142.020 um. The ports and registers
are given in the Biobio-PSE interface specification, and the floorplan and
clocking in the Biobio-PSE implementation specification.

This edition describes release 1.1. Every figure below names the run that
produced it. "The clean build" is ``make signoff`` of commit fc612e3 from a
fresh clone with an empty build folder and an empty HOME, recorded in the
run release11. Both of its levels passed their whole sign-off runs as
built. The views are from ``make handoff`` on the clean build's final
databases. Release 1.0 (commit a11a709) had a die of 418.5 um on a side and
tiles of 46.656 x 173.340 um; its figures are those of run clean_build,
section 1, and of this document at that commit.

The RTL after release 1.1 differs in one place: the top's token register
loads only with a token that leaves, so that ``tok_data``, ``tok_x`` and
``tok_y`` keep the last token sent through a core reset, as the interface
specification, section 4.1, states. In release 1.1 they take the values
of the token that the reset cut, with ``tok_valid`` low. That RTL has not
yet been laid out and signed off (README, Status).

2. Pins and abutment
====================

The block's pins are placed by side as listed below. Counts, layers and
spans are read from the abstract LEF of the clean build's top by ``make
handoff``, with the spans measured from the block's south-west corner.

=====  ====  ==============  ===========  ==============================================  =========================
Side   Pins  Layers          Span (um)    Pins                                            Neighbour
=====  ====  ==============  ===========  ==============================================  =========================
west   1102  M4 628, M6 474  y 145.26 to  ``cand_*``                                      binner, abutted
                             207.38
east   273   M4 157, M6 116  y 145.26 to  ``tok_*``                                       route to the token buffer
                             207.38
south  175   M5 96, M7 79    x 211.34 to  AHB-Lite, ``clk_core``, ``clk_fab``, resets,    SoC fabric, clock and test
                             226.70       ``scan_en``, ``test_mode``, ``scan_in``,
                                          ``scan_out``
north  0     none            none         none                                            none
=====  ====  ==============  ===========  ==============================================  =========================

The west and east pins face the spine that runs through the middle of the
block. Each signal pin is a single shape at the die edge, 0.24 um deep and
24 nm wide on M4 and M5 or 32 nm wide on M6 and M7. VDD and VSS are pins of
the LEF on M1 to M3 and M5 to M9 (section 8).

3. Clocks and resets
====================

``clk_core`` and ``clk_fab`` enter on the south edge and need no phase
relation. Their periods are given in the Biobio-PSE interface specification,
section 2.1. In scan shift both run at 100 MHz.

The insertion delay of each clock is the mean arrival at its registers, the
tiles' registers excluded at the top. The figures below are sign-off's at
each corner, with a BUFx2 driving the clock port, from the whole sign-off
runs of the clean build's tile and top. The top's trunk to the tiles' clock pins is the
difference between the two ``clk_core`` figures, because the top's tree is
balanced to the tiles' own registers.

=====  =====================  =====================  ==================  =====================
PVT    ``clk_core``, top      ``clk_core``, tile     Trunk to the tiles  ``clk_fab``, top
=====  =====================  =====================  ==================  =====================
SS     653.6 ps               304.3 ps               349.3 ps            62.9 ps
TT     487.7 ps               226.2 ps               261.5 ps            46.5 ps
FF     394.8 ps               182.6 ps               212.2 ps            37.1 ps
=====  =====================  =====================  ==================  =====================

The Liberty views count from an ideal edge at the clock pin. Measured that
way in the views' sessions, the top's ``clk_core`` arrives 20.8 ps earlier at
SS (632.8 ps, ``make handoff`` on the clean build). The SoC clocks the binner and
the token buffer at the mean arrival of the block's port registers (section
4).

``rst_core_n`` may be asserted and released at any time. ``rst_fab_n`` must
be released on a rising edge of ``clk_fab``, and the AHB reset of the fabric
can drive it. Each reset must be held low for at least 8 ``clk_core`` periods
and 3 ``clk_fab`` periods, whichever is longer (Biobio-PSE interface
specification, section 2.2). The two resets may be released in either order.

``tok_active`` rises one cycle after the core domain leaves reset. At each
rise the token buffer must grant all of its free entries by ``tok_credit``
pulses. A core reset alone clears CTRL, THRESHOLD, BUDGET and DROP_COUNT but
keeps the tile tables, so software writes THRESHOLD and BUDGET again and sets
ENABLE. AHB transfers receive ERROR while the core domain is in reset. The
tables are unknown after power-up and must be written before the first
ENABLE.

4. Port budgets
===============

Each port budget is the time that the neighbour's path may take outside the
block in one cycle of the port's clock. It counts from the mean clock arrival
at the block's registers of that clock, at each corner. The neighbour must
therefore be clocked at that mean arrival. The block keeps its port
registers within 5% of the period of the mean arrival (47 ps for
``clk_core``) at every corner. The least time outside is 0 for every port, which sets the
hold checks. The budgets of the functional mode are listed below.

=================  ============  ==============  ===================================================
Ports              Clock         Budget          Counted from
=================  ============  ==============  ===================================================
``cand_*``         ``clk_core``  425 ps, in      the mean arrival, as a number for each corner
                                 and out
``tok_*``          ``clk_core``  470 ps, in      the mean arrival, as a number for each corner
                                 and out
AHB-Lite           ``clk_fab``   1,250 ps, in    the ``clk_fab`` register nearest the mean arrival
                                 and out
``rst_fab_n``      ``clk_fab``   1,250 ps, in    the ``clk_fab`` register nearest the mean arrival
``scan_in``,       the chain's   half the        as the clock's other ports, with ``scan_out``
``scan_out``       clock         period          untimed for setup in functional mode
=================  ============  ==============  ===================================================

``scan_en`` and ``test_mode`` are held by case analysis and have no budget.
In shift mode the candidate, token and AHB ports keep the same budgets at the
100 MHz period. The handed-off SDC files state every budget in the form that
sign-off read (section 9).

The port timing of the SS Liberty view of the clean build's top is compared with the
budgets in the table below, from build/handoff/summary.txt. The allowed setup
constraint is the period less the mean arrival less the budget, the allowed
hold constraint is the mean arrival, and the allowed clock-to-output delay
at 5 fF is the period plus the mean arrival less the budget. The mean
arrivals of the view are 632.8 ps for ``clk_core`` and 47.5 ps for
``clk_fab``.

==========  ===  =====  ========  =========  ==========  ===========================
Ports       Dir  Check  Liberty   Allowed    Margin      Worst pin
==========  ===  =====  ========  =========  ==========  ===========================
``cand_*``  in   setup  -270.9    -114.8     +156.1      ``cand_count[56]``
``cand_*``  in   hold   509.8     632.8      +123.1      ``cand_count[55]``
``cand_*``  out  c2q    911.4     1150.8     +239.4      ``cand_ready``
``tok_*``   in   setup  -432.3    -159.8     +272.4      ``tok_credit``
``tok_*``   in   hold   505.6     632.8      +127.2      ``tok_credit``
``tok_*``   out  c2q    943.3     1105.8     +162.5      ``tok_data[32]``
AHB-Lite    in   setup  359.4     1202.5     +843.1      ``hready``
AHB-Lite    in   hold   2.0       47.5       +45.5       ``hwdata[19]``
AHB-Lite    out  c2q    491.5     1297.5     +806.0      ``hrdata[17]``
==========  ===  =====  ========  =========  ==========  ===========================

All values are in ps. The Liberty views hold nominal delays of each corner,
without the 5% derates of on-chip variation and without clock uncertainty,
and are therefore optimistic against sign-off (section 12). Sign-off's own
timing of the clean build's top passed every port path.

5. Candidate port
=================

The binner abuts the west edge. Its obligations are listed below.

* ``cand_seg`` stays within 0 to 9 and ``cand_row`` within 0 to 59.
* The first beat of each window carries ``cand_sow`` and the last carries
  ``cand_eow``, and a beat may carry both. The remaining budget is zero after
  a core reset, and beats ahead of the first ``cand_sow`` keep nothing.
* A beat is transferred at a rising edge with ``cand_valid`` and
  ``cand_ready`` high. While ``cand_ready`` is low the binner may change or
  withdraw the beat.
* The binner's paths to and from the ``cand_*`` pins fit in 425 ps of the
  core cycle, measured at the mean clock arrival. ``cand_ready`` comes from a
  register.

The patch layout is given in the Biobio-PSE interface specification, section
1.2.

6. Token port
=============

The token buffer sits across the NPU and is joined to the east edge. Its
obligations are listed below.

* Each freed entry returns one ``tok_credit`` pulse of one cycle, and pulses
  are sent only while ``tok_active`` is high.
* At each rise of ``tok_active`` the buffer grants all of its free entries.
* No more than 127 credits are outstanding, because the block's count
  saturates at 127.
* Each token and each end-of-window marker occupies one entry. A marker is a
  cycle with ``tok_eow`` high and ``tok_valid`` low.
* The paths from the ``tok_*`` outputs and to ``tok_credit`` fit in 470 ps of
  the core cycle outside the block.

7. Configuration
================

The block is configured over AHB-Lite on ``clk_fab`` while it is idle. The
sequence is:

1. Write 0 to CTRL to clear ENABLE.
2. Read STATUS until IDLE is 1.
3. Write THRESHOLD, BUDGET and the tile tables.
4. Write 1 to CTRL to set ENABLE.

Only aligned 32-bit transfers are accepted, and the tile windows can be
written but not read. A failed transfer receives ERROR and sets one error
bit in STATUS, which is cleared by writing 1 to it. Each transfer crosses
into the core clock and has wait states until the core has answered, and
only one is in flight at a time. ``hburst`` and ``hprot`` are ignored. The
AHB paths have 1.25 ns of each ``clk_fab`` cycle outside the block, in and
out.

8. Power
========

The block's grid ends in straps on M8 and M9, 1.6 um wide, at a pitch of
10.8 um for each net, with VDD and VSS alternating 5.4 um apart. The M9
straps run north to south and the M8 straps west to east, as listed below
(centre lines in the LEF of the clean build's top, from the block's south-west corner).

=====  ===========  ======  ===========================  ======
Layer  Direction    Net     Centre lines (um)            Straps
=====  ===========  ======  ===========================  ======
M9     north-south  VDD     x = 8.75 + 10.8 n            32
M9     north-south  VSS     x = 3.35 + 10.8 n            33
M8     west-east    VDD     y = 8.11 + 10.8 n            32
M8     west-east    VSS     y = 2.71 + 10.8 n            33
=====  ===========  ======  ===========================  ======

The block is fed through the M9 straps from the SoC's bumps. The IR-drop
analysis places its supply sources at a square bump array of 54 um pitch
(``BUMP_PITCH`` of the top's flow configuration), six columns by six
rows, with VDD and VSS alternating like a checkerboard and VDD at the
south-west and north-east corners. The rows lie at y = 41.31 + 54 j um
(j = 0 to 5). Each bump is taken on the nearest M9 strap of its net, which
puts the VDD bumps at x = 41.15 + 54 i um and the VSS bumps at x = 46.55 +
54 i um (i = 0 to 5). The 18 VDD and 18 VSS points are generated by the grid
step of the top's flow and are listed in the top's sign-off configuration.
The SoC must connect its bumps at these points, and a different pattern
needs the analysis repeated.

The specification's static drop of 2% per rail is shared between the levels,
whose drops add, and the rest is left to the SoC. The figures at 0.7 V are
listed below.

========  ============================  ============================  ========================
Rail      Tile (clean build)            Top (clean build)             Left to the SoC
========  ============================  ============================  ========================
VDD       0.27% (1.86 mV)               0.70% (4.87 mV)               1.04% (7.3 mV)
VSS       0.27% (1.91 mV)               1.11% (7.77 mV)               0.62% (4.3 mV)
========  ============================  ============================  ========================

The figures are from the whole sign-off runs of the clean build's tile and
top, and the sums (0.961% and 1.383%) from scripts/check_targets.py on them.
The top's analysis gives each tile instance its own sign-off run's power
(2.08 mW) besides the top's cells, 37.04 mW in all. The top's worst drop of
VSS lies at x = 214.0 um, y = 214.65 um, in the feed channel just north of
the spine, and of VDD at x = 213.5 um, y = 110.16 um, in the same channel
south of it.
The block uses all layers up to M9, and no SoC signal is routed over it.

9. Views
========

``make handoff`` builds the views of both levels from the final databases
into build/handoff/pse_tile/ and build/handoff/pse_top/, reads each of them
back with the tool that uses it and writes build/handoff/summary.txt. The
figures of this section are from ``make handoff`` of the clean build's
results, which took 1 min 55 s on 3 cores (views 71 s, read-back 44 s,
summary under 1 s). All 32 of its read-back checks passed. The views of
each level are listed below.

=========  ===============================  ===========================================  ===========================
View       File                             Contents                                     Use
=========  ===============================  ===========================================  ===========================
GDS        ``LEVEL.gds``                    the flow's routed layout, with the tile's    SoC layout, DRC and LVS
                                            layout inside ``pse_top``'s
LEF        ``LEVEL.lef``                    abstract of the level (write_abstract_lef,   SoC placement and routing
                                            occupied layers blocked)
Liberty    ``LEVEL_SS.lib``,                timing model, functional mode, one corner    SoC timing
           ``LEVEL_TT.lib``,                in each file, supplies as pg pins, clock
           ``LEVEL_FF.lib``                 tree paths at the mean arrival
netlist    ``LEVEL.v``                      final Verilog                                LVS, gate-level simulation,
                                                                                         flat timing
SPEF       ``LEVEL.spef``                   the flow's extracted parasitics              flat timing
SDC        ``LEVEL_MODE_CORNER.sdc``        constraints of ``func`` and ``shift`` at     flat timing, SoC
                                            each corner, as sign-off read them           constraints per mode
=========  ===============================  ===========================================  ===========================

The corners are those of the ASAP7 libraries, listed below. ASAP7 has one
set of extraction rules, so one SPEF serves every corner.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

Each Liberty view is written in a session of its own from the final database
and the flow's SPEF, with the functional SDC and without driving cells, and
the top's views link the tile's view of the same corner. Only that corner's
cell libraries are loaded in the session. VDD and VSS are pg_pin groups of
type primary_power and primary_ground, the library's voltage_map gives them
the corner's supply from the table above, and every signal pin names them
as its related power and ground pins. The views carry no power figures.

The min_clock_tree_path and max_clock_tree_path groups of each clock pin
both hold the mean arrival at the level's registers, measured in the view's
own session from an ideal edge at the clock pin, for the rising edge, and
the mean latency of the falling edge at the same registers. The figures are
listed below in ps.

======  =====================  =====================  =====================
Corner  ``clk_core``, top      ``clk_fab``, top       ``clk_core``, tile
        (rise, fall)           (rise, fall)           (rise, fall)
======  =====================  =====================  =====================
SS      632.8, 665.6           47.5, 49.1             295.4, 307.4
TT      474.4, 489.0           36.0, 36.5             220.2, 226.5
FF      385.6, 394.1           29.7, 29.9             178.3, 182.9
======  =====================  =====================  =====================

Sign-off's insertion delays in section 3 are higher, at SS by 20.8 ps for
the top's ``clk_core`` and by 8.9 ps for the tile's. Sign-off's SDC drives
each clock port by a BUFx2, which the views' sessions leave out. With
propagated clocks the clock tree paths do not change the timing through a
view. With ideal clocks OpenSTA takes them as the block's internal latency,
so the block's registers are seen at the clock edge on average.

The SDC files state times in ns and capacitances in fF. Where the port
budgets of ``clk_core`` are numbers, they hold that corner's mean arrival.
An SDC file is copied from sign-off where a sign-off run timed the same
database with the same SDC, and otherwise written by a session that reads
the SDC as sign-off does. Its first lines say which. Such a session sets
the SDC's case values only after the SDC has been read. With SE held at 1
the ICGx1 clock gates pass no rising edge in OpenSTA, although they pass the
clock, and the mean arrivals that the SDC measures as it is read must count
the registers behind them, as sign-off's do. The session writes no file if
a clock's mean would leave out a register, or if a case value moves a
register's clock arrival or stops it anywhere but at a gate with SE at 1.
With an empty build/signoff, ``make handoff`` of the clean build's results
wrote all 12 SDC files of both levels in such sessions in 3 min 24 s on 3
cores, and each equals sign-off's copy line for line below its two
comment lines, which say where it came from.

The read-back fails a Liberty view whose pins differ from the netlist's
ports, that lacks the pg pins or the voltage map of its corner, that leaves
a signal pin without its related supplies, or whose clock tree paths differ
from the mean arrival of its session. The flat timing of both levels
together is described in section 11.

10. Scan
========

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``.
Chains 0 to 3 belong to the top, and one of them holds the fabric domain
alone. Chains 4 + 2t and 5 + 2t belong to tile t. Shift runs with
``scan_en`` and ``test_mode`` at 1 and both clocks at 100 MHz, and
``test_mode`` holds the synchronized resets inactive. The ASAP7 scan
flip-flop has only a QN output, and each chain inverts from one flip-flop to
the next. Pattern generation must read the chain order and inversions from
the final netlist.

11. Hand-off timing
===================

The hand-off table gives the worst slack of three path groups from flat
timing of the routed top, with both levels' netlists and the SPEF of each
tile copy. The groups are listed below. Each has one ``clk_core`` cycle.

==========  ==========================================  ================================
Group       From                                        To
==========  ==========================================  ================================
candidate   ``cand_*`` ports, C0 and C1                 C1 and C2, with the port to C0
                                                        paths on a line of their own
broadcast   C3 in the top                               tile input registers
result      tile result registers                       token register and ``tok_*``
                                                        ports
==========  ==========================================  ================================

scripts/handoff_table.tcl writes the table and fails on a group with no path.
``make flat-timing`` (scripts/flat_timing.tcl), among the own checks of
``make signoff`` since release 1.1, times every path into or out of a tile
in the same flat design, for setup and hold at SS and at FF in both modes
with the sign-off SDCs, and fails on any negative slack, on a driver with
a load and without parasitics, and on an endpoint without a check. On the
clean build's finished top of the mended RTL it passed in all four
sessions, with hold out of the tiles at FF at +11.0 ps (run clean_build12,
section 6.2). On a routed trial top before that (section 5), hold
out of the tiles at FF read +2.0 ps flat and +11.6 ps through the tile's
fast view, on the path from ``u_tile[14]/res_data[6]`` to
``u_result.tok_data[230]``. The top's last ECO stage therefore repairs
each register input behind a tile output to 20 ps of hold through the
view, against 3 ps elsewhere (flow/top.mk,
``TOP_ECO_LAST_BLOCK_HOLD_MARGIN``); on the trial, that stage placed 74
hold buffers at ``tok_data`` registers, and the flat figure read +13.1 ps.
The figures of the clean build's top at SS, setup, in flat timing of both
netlists with each tile copy's SPEF and in a session with the tile's
Liberty view, are listed below.

======================================  =========  ============  ==================================================
Group                                   Flat (ps)  Liberty (ps)  Worst path (flat)
======================================  =========  ============  ==================================================
candidate, port to C0                   +98.0      +70.2         ``cand_count[17]`` to ``u_cand_in.c0_at_least[3]``
candidate, port, C0 and C1 to C1, C2    +139.4     +139.4        ``u_cand_in.c0_pass[1]`` to ``u_select.c1_keep[7]``
broadcast                               +17.1      +70.8         ``u_drain.bc_data[15]`` to ``u_tile[9]/patch_0[15]``
result                                  +350.7     +365.5        ``u_tile[8]/res_data[5]`` to ``u_result.tok_data[133]``
======================================  =========  ============  ==================================================

The Liberty column is from the clean build's own checks, with the tile's
slow view that its flow wrote for the top (flow/tile/views.tcl). In that
session a path into a tile ends at the tile's pin, against the view's
setup constraint, and flat timing follows it to the tile's input register.
The differences between the two columns are 53.7 ps on the broadcast group
and 27.8 ps on the port to C0. One cause is known from a test of the timer
on a small Liberty model (run clean_build12, section 3.3): the top's 5%
derates scale a view's delay arcs but not its setup and hold constraints,
which hold the tile's own clock tree and input paths at nominal delay. How
much of each difference it explains was not measured.

12. Limits and open items
=========================

Both levels are signed off: the clean build's tile and top passed their
whole sign-off runs, and the release runs of the sign-off command on the
same results (``SIGNOFF PASS pse_tile: 27 passed``, ``SIGNOFF PASS
pse_top: 29 passed``). This is release 1.1. The
known limits and open items are listed below.

====================================  ==================================================================
Item                                  State
====================================  ==================================================================
Thin margins                          Setup +19.9 ps at SS, ``u_cand_in.c0_valid`` to
                                      ``u_ready.cand_ready``; hold +5.6 ps at FF in functional and
                                      shift mode, ``u_cand_in.c0_sow`` to
                                      ``u_select.remaining_budget[12]``; clk_core port skew 38.2 ps of
                                      47.15 ps at SS in functional mode (clean build's top). The
                                      broadcast group of section 11 reads +17.1 ps in flat timing
                                      (release 1.0: +176.6 ps): in its worst path the drain register
                                      is clocked 106 ps after the tile register that captures, and
                                      279 ps of the path lie in hold and input buffers inside the
                                      tile.
IR drop                               The figures of section 8 hold at the 54 um bump pattern that
                                      stands in for the SoC's. The top's VSS drop (1.11% of its 1.5%)
                                      depends on the clock tree's delay buffers in the south feed
                                      channel standing in a line: the tree left them within 4 um, where
                                      the drop read 1.62%, and the top's ECO stage moves them (run
                                      clean_build11, section 6).
Liberty views                         Nominal delays without the 5% derates and clock uncertainty.
                                      Constraints are scalars, taken with an ideal input transition.
Liberty clock tree paths              The views' clock tree paths hold the mean arrival at the block's
                                      registers from an ideal edge at the clock pin (section 9). They
                                      leave out the SoC's clock driver, which sign-off's insertion
                                      delays of section 3 include (20.8 ps for the top's ``clk_core``
                                      at SS).
Liberty supply pins                   VDD and VSS are pg pins of both levels' views (section 9). The
                                      views carry no power figures, and section 8 gives the power.
Hand-off SDC written without a        Where no sign-off run timed the same database with the same SDC,
sign-off run                          ``make handoff`` writes each SDC in a session of its own, which
                                      sets the case values after the SDC has been read (section 9). On
                                      the clean build's results so written, all 12 files equal
                                      sign-off's copies below their comment lines. The session stops
                                      without a file where a case value changes the clock network
                                      other than at an ICGx1 gate whose SE is held at 1. The
                                      release's SDC files are sign-off's own copies.
====================================  ==================================================================
