.. ===========================================================================
.. release11.rst  Clean build and release runs of release 1.1
.. ===========================================================================

=====================================
Release 1.1: clean build and release
=====================================

1. Clean build
==============

``make signoff`` of commit fc612e3 ran in a fresh clone of the repository
(/var/cache/pse-clean9, cloned at 21:21 on 2026-12-26), with an empty build
folder and an empty HOME, at the flow's 8 threads and the sign-off
command's 8. Nothing was pulled into the clone during the build, and no
input of it was changed; beside it ran only the release runs of section 3
and ``make runs/pse_top_final.png`` (the layout picture, drawn from the
final database once the top's layout had ended). It ended at 02:58:49 on 2026-12-27 (5 h 37 min 33 s) with
status 0. The stage times from its
build/signoff_times.txt (seconds):

==============  =======  ===================================================
Stage           Seconds  What ran
==============  =======  ===================================================
tile-final      10,035   the tile from RTL to GDS, its ECO and Vt step
tile-views      83       the tile's LEF and Liberty, one corner a session
signoff-tile    900      ``signoff run signoff/pse_tile.toml --record``,
                         beside the top's layout
top-final       7,090    the top from RTL to GDS, its ECO stages (the delay
                         line of flow/top/eco_spread.tcl among them)
signoff-top     2,252    ``signoff run signoff/pse_top.toml --record``
signoff-checks  793      the project's own checks
==============  =======  ===================================================

Verdicts of the whole sign-off runs (``--record``), as printed:

- ``SIGNOFF PASS pse_tile: 26 passed; not applicable: lock, frozen, macros,
  antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS pse_top: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults, record``

The lock check has no reference in the clone and was not applicable;
``signoff lock`` in the working checkout at the same commit printed
``LOCK PASS``.

The project's own checks (``make signoff-checks``), as printed:

===========================================  ===================================================
Check                                        Printed
===========================================  ===================================================
scripts/check_floorplan_tile.tcl             ``FLOORPLAN CHECK PASS`` (utilization 67.3%, limit
                                             68.0%; 3,596 of 3,596 scan flip-flops on 2 chains)
scripts/check_floorplan_top.tcl              ``31 passed, 0 failed`` (widest plain channel
                                             4.320 um; feed channel 16.416 um between columns 4
                                             and 5; tile utilization 61.8%, limit 62.0%)
scripts/handoff_table.tcl, flat in ``sta``   candidate port to C0 +98.0 ps, port, C0 and C1 to
                                             C1 and C2 +139.4, C3 to the tile input registers
                                             +17.1, tile result registers to R and port +350.7
scripts/handoff_table.tcl, tile's view       +70.2, +139.4, +70.8 and +365.5 ps
``make scan-shift``                          ``36 passed, 0 failed``, ``SCAN SHIFT PASS in 134 s``
``make scan-paths``, tile and top            ``PROVE PASS`` at each level
``make xprop``                               ``XPROP PASS``
``make tile-cases``                          ``CASES PASS``
``make equiv-tile`` against a11a709          rest and position proven by &cec, dot proven against
                                             the exact sum of products (44 s), scale proven by
                                             exhaustive simulation (231 s)
scripts/check_targets.py                     ``TARGETS PASS``: drop VDD 0.265% + 0.696% =
                                             0.961%, VSS 0.273% + 1.110% = 1.383% (at most 2.0%);
                                             SLVT 0.1% and 3.2% (at most 25.0%)
===========================================  ===================================================

2. Figures
==========

From the whole sign-off runs' reports (build/signoff/LEVEL/report.json) and
the flow's final reports (build/LEVEL/final_cells.txt):

====================================  ======================  ======================
Figure                                ``pse_tile``            ``pse_top``
====================================  ======================  ======================
Cells synthesized (``synth_cells``)   19,715                  12,988
Cells placed (``placed_cells``)       21,798                  22,047
Cells, flow's final report            21,798                  22,063 (with the tiles)
Cell area                             3,568.3 um2             3,516.2 um2
Die                                   38.448 x 142.020 um     352.62 x 352.62 um
Setup, SS (func)                      +28.7 ps                +19.9 ps
Hold, FF (func and shift)             +8.0 ps                 +5.6 ps
Port skew, clk_core, SS (func)        35.2 ps (limit 47.15)   38.2 ps (limit 47.15)
Clock latency, SS                     304.3 ps                653.6 ps
Clock slew                            36.4 ps                 39.5 ps
Power, workload at TT                 2.08 mW                 37.04 mW (tiles' 33.27)
IR drop, VDD / VSS                    0.27% / 0.27%           0.70% / 1.11%
                                      (1.86 / 1.91 mV)        (4.87 / 7.77 mV)
SLVT cells, flow's final report       17 (0.1%)               716 (3.2%)
Wire length                           137,456 um              555,572 um
DRC violations, router violations     0, 0                    0, 0
Line, branch coverage                 100%, 100%              99.455%, 99.281%
Mutants, control mutants              100%, 100%              96.7%, 100%
====================================  ======================  ======================

The top's worst setup path is ``u_cand_in.c0_valid`` to
``u_ready.cand_ready``, and its worst hold path ``u_cand_in.c0_sow`` to
``u_select.remaining_budget[12]``. The top's worst VSS drop lies at
x = 214.0 um, y = 214.65 um, in the feed channel just north of the spine,
where the drop at the clump of delay buffers in the south feed channel had
read 1.62% before the ECO set them in a line (run clean_build11, section 3).
The block holds 370,815 cells by the final counts (16 x 21,798 + 22,047).

The figures equal those of the earlier builds of release 1.1, and its
databases are the same files: every tile database, and the top's up to its
routed and filled database (5_3_fillcell.odb), have the checksums of run
clean_build11's checkout, and the top's databases from its ECO on
(5_4_eco.odb, 5_5_eco_vt.odb, 6_1_fill.odb) those of the delay-line trial
of that record's section 6. The flow repeats at a fixed thread count.

3. Release runs
===============

On the clean build's results, in its clone:

- ``signoff run signoff/pse_tile.toml --release -j 4 --out
  build/signoff/pse_tile.release``, started when the tile's whole run had
  ended, beside the top's layout: ``SIGNOFF PASS pse_tile: 27 passed;
  not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults``
  (1,643 s).
- ``signoff run signoff/pse_top.toml --release -j 7 --out
  build/signoff/pse_top.release``, started when the top's layout had ended,
  beside the top's whole run: ``SIGNOFF PASS pse_top: 29 passed; not
  applicable: lock, frozen, antenna, rebuilt, faults`` (2,556 s).

The sign-off command refuses ``--record`` with ``--release``; the release
runs compared the record that the whole runs wrote and wrote none.

4. Hand-off views
=================

``make handoff`` on the clean build's results, in its clone, exited with
status 0 in 115 s on 3 cores (views 71 s, read-back 44 s): all 32 read-back
checks passed, on the 28 views of both levels. Its summary
(build/handoff/summary.txt) equals that of the same command on the
delay-line trial's results, and so do its LEF and Liberty files, but for
the order of the timing groups of ``rst_core_n`` (related to both clocks)
in the top's TT view, whose content is the same. Its SDC files are copies
of the release runs' effective constraints.

The same command with build/signoff moved aside, so that every SDC file
was written in a session of its own, exited with status 0 in 204 s; its 32
read-back checks passed, and each of its 12 SDC files equals the copy from
sign-off below its two comment lines.

The figures of the integration notes (sections 1 to 12) are from these
runs and from the clean build's sign-off reports and own checks.

5. What this build did not settle
=================================

- The broadcast group of the hand-off table reads +17.1 ps in flat timing
  (release 1.0: +176.6 ps). Its worst path, ``u_drain.bc_data[15]`` to
  ``u_tile[9]/patch_0[15]``, read in ``sta`` with both netlists and every
  SPEF: launch clock at 694.2 ps, capture clock at 587.8 ps, 122.7 ps in
  the SDFHx1's clock-to-output at 170.9 ps of slew, 383 ps of top logic,
  wire and repeaters, and 279 ps inside the tile in five hold buffers and an input
  buffer. Not traced further; no fix was tried.
- The clock tree leaves the feed channel's delay buffers clumped, and the
  ECO moves them (flow/top/eco_spread.tcl); the fix at the cause, in the
  clock tree stage, is not made.
- The sign-off command's rtl check at the top rests one of 15,421 compare
  points (``u_select.c1_slot[11]``) on 20,000 random cycles; the check
  passes.
