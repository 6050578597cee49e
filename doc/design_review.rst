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
