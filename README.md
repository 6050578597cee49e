# Biobio-PSE

Biobio-PSE is the sparse-token patch selector and embedder of an event-camera
NPU, in ASAP7 at 1.06 GHz. It takes beats of eight 8x8-pixel patches from the
event binner, keeps each patch whose event count meets a threshold until the
window's token budget is spent, packs the survivors and broadcasts one per
cycle to sixteen identical tiles. Each tile computes two of the 32 INT8 output
channels (a 32-term exact dot product, requantization and a positional sum),
and the block returns one 256-bit token per kept patch over a credit-based
port. Configuration is written over AHB-Lite on a separate fabric clock.

The design has two levels: `pse_tile`, one hardened layout used sixteen times,
and `pse_top`, the selector top that holds the candidate port, selector,
compaction network, drain, token port, configuration crossing and the clock
and reset logic.

![Routed pse_top: sixteen tiles, the spine and the feed channel](runs/pse_top_final.png)

The picture is the routed top signed off below (418.5 x 418.5 um): the
clean build of commit a7c71ad with the ECO step of commit f33b905 on its
routed database, drawn by scripts/layout_picture.py from the final
database, with fill left out. The sixteen tiles (grey) stand in two rows
facing the spine. The candidate port, selector, compaction network and
drain run east along the spine's west end, one fenced stage after another
during placement. The AHB slave and the fabric half of the crossing sit in
the south feed channel, and the core half of the crossing with the
configuration registers in the north gap. The placed top of an earlier run,
with its fences coloured, is runs/pse_top_place.png, and the placed tile
runs/pse_tile_place.png.

## Status

Both levels are signed off, and release runs of the sign-off command pass
at both levels. The figures come from one `make signoff` on a fresh clone
of commit a7c71ad with an empty build folder, and, for the top, from the
ECO step of commit f33b905 run on that build's routed database
(runs/clean_build.rst, section 2).

- `pse_tile`: the clean build took the tile from RTL to GDS with its ECO and
  ended `SIGNOFF PASS pse_tile: 26 passed` (setup +16.2 ps, hold +9.0 ps),
  the same figures as the clean builds of commits c0b7b7c and 90f5846.
  `signoff run signoff/pse_tile.toml --release` on the same results ended
  `SIGNOFF PASS pse_tile: 27 passed`, in the clone of commit a7c71ad and
  again in the clone of commit f33b905.
- `pse_top`: the clean build took the top from RTL to GDS with its ECO
  stages, and its whole sign-off run ended `SIGNOFF FAIL pse_top: 27
  passed; failed: clocks`: slack passed (setup +11.4 ps at SS, hold +5.6
  ps at FF), and one clk_fab register stood 126.2 ps behind its clock's
  mean arrival against 125 ps, behind five repair repeaters on its own
  clock branch. Commit f33b905 adds a scripted step to the top's ECO that
  gives such a branch's repeaters their SLVT twins, with no new wire. Run
  on the clean build's routed database, it swapped one repeater; the whole
  sign-off run on the result (`--record`) ended `SIGNOFF PASS pse_top: 28
  passed` (port skew 121.5 ps, the other figures unchanged), and the
  release run on it (`--release`) `SIGNOFF PASS pse_top: 29 passed`.
- Not yet done: one clean `make signoff` that passes at both levels. The
  latest, of commit 316e4d6 (runs/clean_build.rst, section 1), signed off
  its tile (`SIGNOFF PASS pse_tile: 26 passed`, setup +18.5 ps, hold +9.0
  ps; release run 27 passed), a tile whose detailed route parted from the
  earlier builds' for a cause not found. Its top's ECO stopped on a
  congested incremental global route; with commit 072fa63's fix run in the
  same clone, a timing-only sign-off run failed the top: setup -3.2 ps at
  `cand_ready`, hold -0.14 ps in shift mode, one clock pin at 86.6 ps of
  slew at TT (limit 60) and 19 data pins up to 361 ps at SS (limit 320),
  all in the C1 stage. These misses are open; the record names what was
  read on each. The clock slew and the hold miss came from two clock
  branch nets that the global router kept on M2 and M3 because one
  register hung on each; flow/top/clock_leaves.tcl now gives such
  registers a leaf buffer, judged so far at global routing only (both
  nets on M4 and M5). The SLVT step now also swaps for slew and for
  register-to-register setup: on the same routed top, a timing-only
  sign-off run then passed setup (+5.7 ps) and electrical, and failed
  only the hold and clock slew of those two nets.
- The top's flow now repeats: commit 316e4d6 takes the fence members in
  name order (the clean builds of c0b7b7c and a7c71ad had parted at
  detailed placement because the order followed memory addresses), and a
  second checkout then wrote the same DEF as the clean build from
  synthesis to detailed routing. Commit f52ce63 makes every target
  synthesize the top as `make signoff` does (826 SLVT cells of 12,988).
- signoff/pending is empty.

RTL freeze: the RTL of both levels is frozen. The top's candidate port was
restructured since, for top run 7's `cand_ready` miss (a reason from a
report): the pass test and the ready rule's late term are modules that keep
their hierarchy, and scripts/equiv_port.sh proves the port modules equal to
the previous revision. The outline is in the plan, section 6.3: die
418.5 x 418.5 um (175,142 um2) around sixteen tiles of 46.656 x 173.340 um.

## Release 1.0

Release 1.0 is not declared yet. Its candidate is commit 77c6637 (the
sources and flow of commit f33b905 with the run record of the signed-off
top), on the results named under Status. On them:

- `signoff run signoff/pse_tile.toml --release -j 4` in the clone of commit
  f33b905 ended `SIGNOFF PASS pse_tile: 27 passed` (28 min 8 s);
- `signoff run signoff/pse_top.toml --release -j 8` in the same clone at
  commit 77c6637, ended `SIGNOFF PASS pse_top: 29 passed` (45 min 44 s).

The sign-off command refuses `--record` with `--release`, so the release
runs compared the record and wrote none. signoff/pending has no row.
Release 1.0 is to be declared once one `make signoff` of the release
commit from a fresh clone passes at both levels: the signed-off top was
finished by commit f33b905's ECO step on commit a7c71ad's routed
database, and that build has not run (about 3 h 50 min here). The
commits after the candidate change the top's flow (fence order, the
synthesis target, the ECO's incremental route), so a clean build of the
current commit makes another top, and the one made of commit 316e4d6
failed as listed under Status.

## Targets and measured results

Each figure names the run that gave it. "Clean build" is the `make
signoff` of commit a7c71ad (runs/clean_build.rst, section 2), its whole
`signoff run` at each level (SS, 0.63 V, 100 C for setup, FF for hold,
extracted parasitics, propagated clocks, 5% derates). "Signed-off top" is
the whole sign-off run of the top after the ECO step of commit f33b905 on
that build's routed database (section 2.5). runs/signoff.csv was written by
the tile's clean-build run and the signed-off top's run, with `--record`.

| Target                                  | Specification        | Measured                          | Run                          |
|-----------------------------------------|----------------------|-----------------------------------|------------------------------|
| Core clock, tile (routed)               | 943 ps, setup met    | setup +16.2 ps, hold +9.0 ps      | clean build, sign-off        |
| Core clock, top (routed)                | 943 ps, setup met    | setup +11.4 ps, hold +5.6 ps      | signed-off top (and clean build), sign-off |
| Port skew, top                          | 5% of the period     | clk_core 45.7 ps (limit 47.15), clk_fab 121.5 ps (limit 125) | signed-off top, sign-off |
| Port skew, top, before the ECO step     | 5% of the period     | **missed**: clk_fab 126.2 ps (one register) | clean build, sign-off |
| Token rate, sustained workload          | at least 99 per 100 cycles | 100                         | bench `+test=workload`       |
| Latency, acceptance to first token      | at most 16 cycles    | 16 (12 into an empty pipeline)    | every bench run              |
| Cells per tile                          | about 28,000         | 37,546 synthesized, 38,693 routed | clean build                  |
| Cells in the top                        | about 17,000         | 12,988 synthesized, 24,382 routed | signed-off top               |
| Cells in the block                      | about 465,000        | 643,470 routed (16 x 38,693 + 24,382); 581,138 logic cells (sign-off's all_levels_cells) | signed-off top |
| Static IR drop per rail, top            | 1.5% of the 2%       | 0.66% VDD, 0.98% VSS, with the tiles' power | signed-off top, sign-off |
| Static IR drop per rail, tile           | 0.5% of the 2%       | 0.46% VDD, 0.33% VSS              | clean build, sign-off        |
| Top DRC, LVS, routing                   | clean                | pass (DRC on 353 of 1,764 windows) | signed-off top, sign-off    |
| Tile DRC, LVS, routing, clocks          | clean                | pass                              | clean build, sign-off        |
| SLVT share                              | at most 25%          | tile 0%, top 3.6% of cells        | signed-off top               |
| Plain channels                          | at most 10 um        | 4.32 um (feed channel 16.4 um)    | runs/top_floorplan.rst       |
| Mutants caught                          | 85% of 30, 70% of 20 | tile 100% and 100% (96.7% and 95% by the top-level bench alone, as a release counts), top 96.7% and 100% | clean build, sign-off |
| Line and branch coverage                | 90%                  | tile 100% and 100%, top 99.5% and 99.3% | clean build, sign-off  |

The top's power in sign-off is 46.9 mW: each tile instance carries its own
run's 2.66 mW (read in the drop analysis's script). Summed with the tile's
own drop, the rails drop 1.12% (VDD) and 1.30% (VSS) of the 2%
(scripts/check_targets.py). The hand-off path groups of the signed-off top,
at SS in flat timing of both netlists: candidate port to C0 +71.3 ps
(`cand_count[58]` to `u_cand_in.c0_at_least[3]`), port, C0 and C1 to C1
and C2 +130.0 ps (`u_select.c1_slot[20]` to `u_compact.c2_patch[105]`), C3
to the tile input registers +190.1 ps (`u_drain.bc_data[17]` to
`u_tile[14]/patch_0[17]`), tile result registers to the token register
+305.3 ps (`u_tile[0]/res_data[10]` to `u_result.tok_data[10]`); with the
tile's Liberty view, see doc/integration.rst, section 11.

## Building and testing

The test command is

    bash .ci/run

which installs its Debian packages and runs `make ci`: the testbench, line
and branch coverage and the mutants at both levels through the sign-off
tool, the four-state reset simulation in Icarus, the tile's flow through
detailed placement with its floorplan check, a scan shift simulation of
both tile chains and the proof that shift paths are no functional paths
(also run on a bad scan cell, which it must reject), the tile's abstract views, the top's synthesis, and
`signoff run --early` at both levels (the tile on its placed database, the
top on its synthesized netlist). Its last timed run, `bash .ci/run` on a
clean clone of commit 895be68 with an empty HOME, passed in 19 min 40 s on
this machine's 15 cores with nothing else running, at the default thread
counts (8 for the flow, 6 for the sign-off tool). A run on a clean clone
of commit ee46ef5, beside an 8-thread top flow, passed in 19 min 28 s. An
earlier run, on commit c0b7b7c with `SIGNOFF_CORES=3` beside a clean `make signoff` on 8 threads,
took 34 min 10 s.

Other targets:

| Target              | What it does                                               |
|---------------------|------------------------------------------------------------|
| `make bench`        | testbench at both levels                                   |
| `make coverage`     | line and branch coverage at both levels                    |
| `make tile-place`   | tile from RTL through detailed placement                   |
| `make tile-final`   | tile through clock tree, routing, the timing ECO, fill and GDS |
| `make tile-eco`     | timing ECO on the routed tile (reads 5_3_fillcell.odb, writes 5_route.odb) |
| `make tile-check`   | floorplan and scan check of the placed tile                |
| `make tile-views`   | LEF and Liberty (slow, typical, fast) of the tile, one corner a session |
| `make top-place`    | top from RTL through detailed placement                    |
| `make top-final`    | top through clock tree, routing, the ECO stages, fill and GDS |
| `make top-eco`      | timing, slew and clock-alignment ECO on the routed top, then the SLVT swaps of `make top-eco-vt` |
| `make handoff`      | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and sign-off SDCs of both levels, read back |
| `make top-check`    | floorplan check of the placed top                          |
| `make top-handoff`  | hand-off table of the three path groups                    |
| `make scan-shift`   | scan shift simulation of every chain (`SCAN_ODB`, `SCAN_TILE_ODB`) |
| `make scan-paths`   | proof that SI and tile `scan_in` pins are never captured with scan_en at 0 (`PROVE_ODB`) |
| `make xprop`        | four-state reset simulation in Icarus                      |
| `make signoff`      | both levels to GDS, `signoff run` at each level and the project's own checks |
| `make pictures`     | layout pictures of the placed levels and the routed top into runs/ |

`make signoff` is not run in CI. It records each stage's wall time in
build/signoff_times.txt and each level's figures in runs/signoff.csv. Its own checks are the floorplan checks,
flat timing of the routed top in `sta` with the hand-off table, the scan
shift simulation of the top with its tiles, the reset simulation and
`scripts/check_targets.py` (the rail drop summed over both levels and the
SLVT share). Tile utilization and the channel widths are in the floorplan
checks. Latency and token rate are goals that the sign-off command judges.

## Required tools

- `signoff`, the machine's sign-off command. It is the project's sign-off;
  configurations are in `signoff/`, and the specification's limits in
  `signoff/*.limits.toml`.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
  Yosys with `read_slang`, Verilator and Icarus Verilog.

## Repository

| Folder         | Contents                                                        |
|----------------|-----------------------------------------------------------------|
| `rtl/`         | SystemVerilog of both levels (`common`, `tile`, `top`)          |
| `model/`       | reference model used by the testbench                           |
| `tb/`          | self-checking top-level testbench                               |
| `constraints/` | SDC of each level in the modes `func` and `shift`               |
| `flow/`        | ORFS configuration and Tcl hooks of each level                  |
| `scripts/`     | floorplan, scan, reset and target checks, hand-off table, pictures |
| `signoff/`     | sign-off configurations and the specification's limits          |
| `doc/`         | specification, interface, design review, integration notes      |
| `runs/`        | run table, run records and layout pictures                      |
