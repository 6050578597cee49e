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
each sensor port. The outline is square, about 363 um on a side in the first
floorplan, and is fixed at RTL freeze. The ports and registers are given in
the Biobio-PSE interface specification, and the floorplan and clocking in the
Biobio-PSE implementation specification.

The views handed over for each level are listed below. The Makefile builds
all of them from a clean checkout.

=========  ===========================================  ==============================
View       Contents                                     Use
=========  ===========================================  ==============================
GDS        routed layout of ``pse_top`` and              SoC layout, DRC and LVS
           ``pse_tile``
LEF        abstract of each level                       SoC placement and routing
Liberty    timing model of each level, slow and fast    SoC timing
           corners
netlist    final Verilog of each level                  LVS, gate-level simulation,
                                                        flat timing
SPEF       extracted parasitics of each level           flat timing
SDC        constraints of each level, one file for      SoC constraints, per mode
           ``func`` and one for ``shift``
=========  ===========================================  ==============================

2. Clocks and resets
====================

``clk_core`` and ``clk_fab`` enter on the south edge and need no phase
relation. Their periods are given in the Biobio-PSE interface specification,
section 2.1. In scan shift both run at 100 MHz.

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

3. Candidate port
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

4. Token port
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

5. Configuration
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

6. Power
========

VDD and VSS are brought out on the block's M9 straps. The block's IR-drop
analysis places the supply sources on these straps at the SoC's bump
pattern, and the SoC must connect its bumps there. A different pattern needs
the analysis repeated. The block uses all layers up to M9, and no SoC signal
is routed over it.

7. Scan
=======

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``.
Chains 0 to 3 belong to the top, and one of them holds the fabric domain
alone. Chains 4 + 2t and 5 + 2t belong to tile t. Shift runs with
``scan_en`` and ``test_mode`` at 1 and both clocks at 100 MHz, and
``test_mode`` holds the synchronized resets inactive. The ASAP7 scan
flip-flop has only a QN output, and each chain inverts from one flip-flop to
the next. Pattern generation must read the chain order and inversions from
the final netlist.

8. Pins and abutment
====================

The block's pins are placed by side as listed below.

=====  ==============================================  ==========================
Side   Pins                                            Neighbour
=====  ==============================================  ==========================
west   ``cand_*``                                      binner, abutted
east   ``tok_*``                                       route to the token buffer
south  AHB-Lite, ``clk_core``, ``clk_fab``, resets,    SoC fabric, clock and test
       ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
north  none
=====  ==============================================  ==========================

9. Hand-off timing
==================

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
The figures of each build are recorded in runs/.
