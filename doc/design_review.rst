.. ===========================================================================
.. design_review.rst  Failing cases found in the plan and their fixes
.. ===========================================================================

==========================
Biobio-PSE design review
==========================

1. Review
=========

The plan of Biobio-PSE was reviewed once by working concrete cases through
it, in normal operation, at limits, at errors and at mode changes, and
against its area, pin, track, timing, clock and power budgets. The review
was a reading of the plan, and nothing was run for it. Its fixes are part of
the Biobio-PSE implementation specification.

Rows 1 to 11 are the review's findings. Rows 12 to 14 are three further
failing cases in the plan, fixed in the same way. Rows 15 and 16 are concerns
that were noted without a failing case. A high severity means wrong data, a
hang or a missed target, medium means lost rate or margin, and low means a
check that cannot do its job or a register that cannot be used as intended.

2. Findings
===========

The failing cases and their fixes are listed below. The last column names the
run that covers each row; its status is in the run table of runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Three beats with eight survivors each arrive back to back with ample
       credits. The third enters C2 only when the second releases it, and its
       first token leaves 26 cycles after acceptance.
     - high
     - Term A of the ready rule admits a beat only when the drain cycles owed
       ahead of it let it reach C2 within six edges of acceptance.
     - ``test=workload``, ``test=latency``
   * - 2
     - With C0 to C2 full of k = 1 beats, a ready that counts free stages
       takes three beats in four cycles. A ready that assumes movement admits
       a beat with no stage to go to when C1 holds a k = 8 beat or credits
       stop.
     - medium
     - Term B counts a release of C2 only when the credits already held make
       it certain.
     - ``test=latency``, ``test=random``
   * - 3
     - At alternate M4 and M6 tracks a 56 um spine offers 583 + 437 = 1,020
       pin sites for 1,102 candidate pins.
     - high
     - Spine height 62 um (1,129 sites), outline squared again.
     - scripts/check_floorplan_top
   * - 4
     - VDD and VSS straps that alternate symmetrically as a set put VDD on VSS
       positions in a mirrored tile, and the distance between the row centre
       lines is not a whole number of M8 pitches.
     - high
     - Each net's straps are symmetric about the tile centre line by
       themselves, and the tile height plus the spine height is a whole number
       of pitches.
     - scripts/check_floorplan_tile, scripts/check_floorplan_top
   * - 5
     - A write to 0x1000 waits for its acknowledge when ``rst_core_n`` falls.
       The reset clears both halves of the handshake, no acknowledge comes,
       and ``hreadyout`` stays low until a fabric reset.
     - high
     - While the fabric copy of the core reset is asserted the slave answers
       ERROR, and a transfer in flight completes with ERROR. Such a write may
       or may not have been performed.
     - ``test=reset_handshake``
   * - 6
     - The two sides leave reset up to a cycle apart, and the buffer's first
       credit pulse arrives while the count is still in reset and is lost.
       After a core reset alone with an empty buffer no pulse comes, and the
       drain waits forever.
     - high
     - Registered output ``tok_active``, low in core reset. The buffer sends
       pulses only while it is high and grants all free entries at each rise.
     - ``test=reset_traffic``
   * - 7
     - With ``rst_fab_n`` synchronized inside, the slave stays in reset two
       edges after the master, and the master's first write completes with
       OKAY and is dropped.
     - medium
     - ``rst_fab_n`` is released on ``clk_fab`` and used directly in the
       fabric domain.
     - ``test=config``
   * - 8
     - Scan replacement after the floorplan adds 0.073 um2 a flip-flop, about
       306 um2 for 4,200, which moves a tile sized at 62% to 67%.
     - medium
     - The tile is sized from its cell area with scan flip-flops.
     - scripts/check_floorplan_tile
   * - 9
     - A blocked 16 um gap above the feed channel is a plain channel wider
       than 10 um.
     - medium
     - The north gap holds the core half of the crossing, the configuration
       registers and the tile reset registers.
     - scripts/check_floorplan_top
   * - 10
     - The hand-off group from the candidate port to C1 and C2 holds no path,
       because each ``cand_*`` port ends at C0.
     - low
     - The group runs from the ports, C0 and C1 to C1 and C2, with the port
       to C0 paths on a line of their own.
     - scripts/handoff_table.tcl
   * - 11
     - A read-only sticky error bit set by one busy write stays set until a
       core reset.
     - low
     - The error bits are cleared by writing 1.
     - ``test=config``
   * - 12
     - A fabric reset during a write of 1 to THRESHOLD clears the held address
       while the core half samples it, and the core writes 1 to CTRL, which
       sets ENABLE. A core reset during a read clears the held read data after
       the acknowledge has reached the fabric, and the read returns zero with
       OKAY.
     - high
     - The held payloads are reset by neither reset, are loaded one cycle
       before the request or acknowledge rises and do not change until the
       handshake has returned to zero. Each reset is long enough to clear the
       other half.
     - ``test=reset_handshake``, ``test=reset_minimum``
   * - 13
     - Once the budget is spent, beats in which all patches pass keep
       nothing, but the ready rule counts their pass counts of 8, and the port
       takes one beat in four cycles.
     - medium
     - The ready rule uses kept counts for C0 and the port beat, bounded by
       the budget they will find (BUDGET for a beat with ``cand_sow``), and C1
       uses its kept count k.
     - ``test=budget_spent``
   * - 14
     - The last beat of a window keeps nothing while the NPU stalls. Its
       end-of-window marker is sent without a credit and is lost, or
       overflows the token buffer.
     - high
     - A marker waits for one credit and spends it, occupies one token buffer
       entry and counts as one drain slot.
     - ``test=markers``
   * - 15
     - The top's IR-drop share of 1.5% is met at the SoC bump pattern only
       below about 0.9 W/mm2, which is close to the estimate for this block.
     - note
     - None in the design. The first power grid run reports the drop.
     - IR-drop check of the ``pse_top`` sign-off
   * - 16
     - ``tok_credit`` arrives 470 ps into the cycle at the east face, and a
       counter at the west end of the spine leaves little time for the wire.
     - note
     - The credit is registered at the east face and again beside the drain.
     - token port budget in the ``pse_top`` sign-off, ``test=random``

3. Tile datapath of release 1.1
===============================

Release 1.1 forms each channel's dot product and requantization product from
carry-save rows instead of the multiply columns and adder trees of release
1.0, as given in the Biobio-PSE implementation specification, section 4. The
review of the new datapath was a reading of the RTL plus a directed
simulation of the tile on its ports (``make tile-cases``). Each case below
was worked by hand first, and its hand value is typed into the directed
testbench, which checks it against its own exact arithmetic of the
Biobio-PSE interface specification, section 5.1, and then checks
``res_data`` seven edges after the survivor is sampled. No fault was found.
Severity none means that the case was worked through and the RTL gives the
exact result.

The directed run on the new tile checked 1,839 results, 339 typed values
and 3,828 held outputs without a mismatch, and the same run on the tile of
release 1.0 (a11a709) passed as well. In one further run under Verilator,
the testbench arithmetic agreed with the reference model on all 1,838
survivors. With the dot
product's correction constant changed to -65,536, or the requantization
constant to -2^32, the run fails at its first case (``res_data`` 6f80 and
f780 against 7788).

The scan shift simulation of both chains and the scan path proof were run
on the placed tile of the first layout run of release 1.1, and both passed.
To find what the locked tile testbench reaches, its three sign-off seeds
were run once with a monitor of the dot products, the round units and the
T7 sums. That monitor is not kept. The equivalence proof of the tile
datapath against release 1.0 had not reported when this review was
written. It has since proven every stage (``make equiv-tile``, the run
record of the tile's equivalence with release 1.0, sections 3 and 8), and
the rows below name it where it applies.

The cases and their outcome are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 29 22

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 17
     - Every term at 15 against every weight at -128 gives -61,440, and at
       127 gives 60,960. Both fit the 17-bit signed range, so the rows summed
       modulo 2^17 and the T3 adder give them exactly.
     - none
     - None needed.
     - directed cases "extremes" (13 SCALE and SHIFT pairs, each channel at
       both ends), equivalence proof of the tile datapath against release
       1.0 (``make equiv-tile``, proven). The tile testbench's dot products stay within -16,755
       and 20,400.
   * - 18
     - A weight of -128 against a term of 15. Each of the four rows has its
       sign bit inverted to 0 and its low bits at 0, which is -128 + 128, so
       the column gives -1,920 once the constant row is added.
     - none
     - None needed.
     - directed cases "term 15 in column" (each of the 32 columns alone, -120
       and 119 at SHIFT 4), tile testbench seeds 1 to 3
   * - 19
     - The inverted sign bits of the 128 rows add 32 x 2^7 x (1 + 2 + 4 + 8) =
       61,440. The constant row of -61,440 is 69,632 (17'h11000) modulo 2^17.
     - none
     - None needed.
     - directed cases, which fail with -65,536 in its place
   * - 20
     - The 16 rows of the requantization product add 2^16 x (2^16 - 1) =
       2^32 - 2^16. Its negation modulo 2^33 is 2^32 + 2^16
       (33'h1_0001_0000), which the constant's 64-bit expression truncates
       to. Products run from -4,026,470,400 to 3,995,013,600, inside the
       33-bit signed range.
     - none
     - None needed.
     - directed cases "extremes" at SHIFT 0, 24, 25 and 31, which fail with
       -2^32 in its place
   * - 21
     - Compressor bookkeeping. T1 takes 129 rows to 8 in seven levels of 43,
       28, 19, 13, 8, 6 and 4 counters, passing 0, 2, 1, 0, 2, 0 and 0 rows.
       T2 takes 8 rows to 2 in four levels and T4 takes 17 to 2 in six. A
       passed row moves from index 3g + i to 2g + i for g counters, the rows
       above each level's count are zero, and the carry out of the top bit is
       dropped, which keeps every level's sum exact modulo 2^WIDTH.
     - none
     - None needed.
     - directed cases "row of column" (each of the 128 rows alone, with
       weights of -128, 127 and 64 others), 1,500 random survivors, tile testbench seeds 1 to 3,
       equivalence proof (``make equiv-tile``, proven)
   * - 22
     - Rows of one term bit are side by side, but 32 rows do not divide by
       three. Of the 43 counters of the first level, 40 see rows of one term
       bit, two take rows of neighbouring bits (rows 30 to 32 and 63 to 65)
       and one takes the constant row.
     - note
     - None. The sum is unaffected, and the two mixed counters are one bit
       wider than the others.
     - directed cases "row of column"
   * - 23
     - Ties at SHIFT 26 to 30. Products of exactly (2k + 1) x 2^(SHIFT - 1)
       for 52.5, 45.5, 24.5, 19.5, 10.5, 7.5, 4.5, 3.5, 1.5 and 0.5 and their
       negatives round to the even neighbour, and a dot product one above or
       below the tie at 3.5 rounds away from it.
     - none
     - None needed.
     - directed cases "tie". The tile testbench makes no tie above SHIFT 5
       in seeds 1 to 3.
   * - 24
     - Quotient saturation. 127 and -128 pass, 128 and -129 saturate, 127.5
       and 127.75 round to 128 and give 127, -128.5 rounds to -128 and
       -129.5 saturates. The range test is made on the quotient before the
       increment, so 127 is the only quotient that can still round out.
     - none
     - None needed.
     - directed cases, tile testbench (both ends in every seed, rounding
       out of 127 twice in seed 2)
   * - 25
     - T7 saturation. The quotient and both entries sum to -384 to 381 in 10
       bits. Sums of 381, 254 and 128 give 127, sums of -384, -256 and -129
       give -128, and sums of exactly 127, -128 and 126 pass unchanged.
     - none
     - None needed.
     - directed cases, tile testbench seeds 1 to 3
   * - 26
     - Zero SCALE. Every row is 2^16 shifted by its bit, the constant row
       cancels them, the product is 0 and the result is X(x) + Y(y).
     - none
     - None needed.
     - directed cases at SHIFT 0 and 31, tile testbench seeds 2 and 3
   * - 27
     - The positional entries are registered at T1 and summed at T2. An x
       above 79 or a y above 59 selects no entry and reads 0.
     - none
     - None needed.
     - directed cases at x 80 and 127 and y 60 and 63, tile testbench
   * - 28
     - Latency and clock gating. Every new register is on the datapath clock
       gate, SCALE is read at T4 and SHIFT at T6 as before, and ``res_data``
       changes seven edges after the survivor is sampled and holds between
       results.
     - none
     - None needed.
     - directed cases (every edge checked), tile testbench
   * - 29
     - Scan. The new registers have no reset, enable or falling edge, so
       each maps to a DFFHQNx1 with an SDFHx1 twin. The flat netlist keeps
       3,596 of the RTL's 3,708 register bits, the rest being carry-save row
       bits that synthesis removes as constant or duplicate. All 90 clock
       gates take ``scan_en`` on SE, the floorplan swaps all 3,596
       flip-flops and two chains of 1,798 are stitched.
     - none
     - None needed.
     - directed case "scan enable" (every table word and stage loads while
       ``scan_en`` is high), scan shift simulation and scan path proof of the
       placed tile
