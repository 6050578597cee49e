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

The picture is the routed top signed off below (418.5 x 418.5 um), from
the clean build of commit a11a709, drawn by scripts/layout_picture.py from
the final database, with fill left out. The sixteen tiles (grey) stand in
two rows facing the spine. The candidate port, selector, compaction network
and drain run east along the spine's west end, one fenced stage after
another during placement. The AHB slave and the fabric half of the crossing
sit in the south feed channel, and the core half of the crossing with the
configuration registers in the north gap. The placed top of an earlier run,
with its fences coloured, is runs/pse_top_place.png, and the placed tile
runs/pse_tile_place.png.

## Status

Release 1.0 (commit a11a709) is the signed-off release. Release 1.1, which
rebuilds the tile's datapath for area and lets both outlines follow, is
not signed off. In its build (runs/clean_build11.rst) the tile ended
`SIGNOFF PASS pse_tile: 26 passed` and its release run 27 passed, and the
top ended `SIGNOFF FAIL pse_top: 27 passed; failed: ir`: the static drop
of VSS read 1.62% against the top's share of 1.5%, at a clump of clock
delay buffers in the south feed channel. Every other check of the top
passed, setup +22.4 ps and hold +7.9 ps among them. The same top taken
through its ECO stages again with those buffers set in a line (commit
3ba4775, flow/top/eco_spread.tcl) read 1.11% and passed every sign-off check (`SIGNOFF PASS pse_top: 28
passed`, setup +19.9 ps, hold +5.6 ps). The build was
made in one checkout in stages as the flow was fixed, not by one `make
signoff` of a fresh clone. Its state is given under "Release 1.1" below.

Release 1.0 was signed off from one clean build: `make signoff` of commit
a11a709 in a fresh clone, with an empty build folder and an empty HOME,
took both levels from RTL to GDS with their ECO stages, ran the whole
`signoff run ... --record` at each level and the project's own checks, and
every one of them passed (runs/clean_build.rst, section 1). Its figures
equal those of the previous fresh clone's build, whose top's ECO stages
had been pulled in during the build (section 2 of the same record), so
both levels' flows repeat. Release 1.0 is rebuilt by `make signoff` in a
checkout of commit a11a709.

- `pse_tile`: `SIGNOFF PASS pse_tile: 26 passed` (setup +18.5 ps at SS,
  hold +9.0 ps at FF, 38,692 cells).
- `pse_top`: `SIGNOFF PASS pse_top: 28 passed` (setup +0.96 ps at SS,
  `c0_sow` to `cand_ready`; hold +4.2 ps at FF in shift mode; IR drop
  0.87% VDD and 1.07% VSS; 23,776 cells by sign-off's count, 23,792 in the
  flow's final report with the sixteen tiles). Setup is thin: +0.96 ps.
- The project's own checks (`make signoff-checks`) all passed: floorplan
  checks, flat timing with the hand-off table, scan shift of all 36 chains,
  the scan path proofs, the four-state reset simulation and
  scripts/check_targets.py.
- Release runs on the same results: `signoff run signoff/pse_tile.toml
  --release` ended `SIGNOFF PASS pse_tile: 27 passed` and `signoff run
  signoff/pse_top.toml --release` ended `SIGNOFF PASS pse_top: 29 passed`.
- signoff/pending was empty.

RTL freeze of release 1.0: the top's candidate port was restructured
after its first freeze, for top run 7's `cand_ready` miss (a reason from a
report): the pass test and the ready rule's late term are modules that
keep their hierarchy, and scripts/equiv_port.sh proves the port modules
equal to the previous revision. Release 1.0's outline is a die of
418.5 x 418.5 um (175,142 um2) around sixteen tiles of 46.656 x 173.340 um
(the plan, section 6.3).

## Release 1.0

Release 1.0 is declared at commit a11a709, the commit of the clean build
under Status; the commits after it change only records and documents.

- `pse_tile`: whole run `SIGNOFF PASS pse_tile: 26 passed` (recorded);
  release run `signoff run signoff/pse_tile.toml --release -j 4` on the
  same results `SIGNOFF PASS pse_tile: 27 passed` (30 min 24 s).
- `pse_top`: whole run `SIGNOFF PASS pse_top: 28 passed` (recorded);
  release run `signoff run signoff/pse_top.toml --release -j 6` on the
  same results `SIGNOFF PASS pse_top: 29 passed` (53 min 30 s).
- Pending rows that stand: none; signoff/pending is empty.
- The release runs ran in the build's clone, where the lock check has no
  reference and was not applicable; `signoff lock` in the working
  checkout at the same commit passed. The sign-off command refuses
  `--record` with `--release`, so the release runs compared the record
  and wrote none.
- `make handoff` built and read back all 28 views of both levels from
  this build (doc/integration.rst, section 9).
- Known limits: setup +0.96 ps at the top, and the others listed in
  doc/integration.rst, section 12.

The run record is runs/clean_build.rst, section 1.

## Release 1.1 (in progress)

Release 1.1 rebuilds the tile's datapath for area: each channel's 32
products are Baugh-Wooley partial-product rows reduced by carry-save
counters with one adder a channel, the requantization product likewise,
and the positional tables are read by one-hot selects (the plan, section 4;
runs/tile_datapath.rst). No function was cut. The outlines follow at the
specification's 62% tile utilization (the plan, section 6.3), and they
stand as die area goals in signoff/pse_tile.toml and signoff/pse_top.toml.
The feed channel stands between tile columns 4 and 5 (the plan, section
6.1). The figures of both releases are listed below. Release 1.1's are
from the staged build of runs/clean_build11.rst (commit 357101e's flow),
its whole sign-off run at each level with `--record`.

| Figure                         | Release 1.0 (a11a709, clean build)   | Release 1.1 build (357101e)          |
|--------------------------------|--------------------------------------|--------------------------------------|
| Tile cells, synthesized        | 37,546                               | 19,715                               |
| Tile cells, routed             | 38,692                               | 21,798                               |
| Tile cell area                 | 5,130.8 um2                          | 3,568.3 um2                          |
| Tile outline                   | 46.656 x 173.340 um (8,087 um2)      | 38.448 x 142.020 um (5,460 um2)      |
| Tile setup, SS / hold, FF      | +18.5 ps / +9.0 ps                   | +28.7 ps / +8.0 ps                   |
| Tile port skew                 | 20.2 ps                              | 35.2 ps (limit 47.15)                |
| Tile power, workload at TT     | 2.66 mW                              | 2.08 mW                              |
| Tile IR drop                   | 0.46%                                | 0.27%                                |
| Tile SLVT share                | 0%                                   | 0.1% (17 cells)                      |
| Top cells, synthesized/routed  | 12,988 / 23,776                      | 12,988 / 22,047                      |
| Cells in the block             | 642,848                              | 370,815 (16 x 21,798 + 22,047)       |
| Die                            | 418.5 x 418.5 um (175,142 um2)       | 352.62 x 352.62 um (124,341 um2)     |
| Top setup, SS / hold, FF       | +0.96 ps / +4.2 ps                   | +22.4 ps / +7.9 ps                   |
| Top port skew, clk_core        | 39.8 ps                              | 35.5 ps                              |
| Top power, workload at TT      | 46.65 mW                             | 37.04 mW                             |
| Top IR drop, VDD / VSS         | 0.87% / 1.07%                        | 1.32% / 1.62% (miss, limit 1.5%); 0.70% / 1.11% with the delay line in a line (setup +19.9 ps, hold +5.6 ps) |
| Top SLVT share                 | 4.1%                                 | 3.3% (flow's final report)           |
| Sign-off                       | PASS, PASS                           | tile PASS (26; release run 27), top FAIL (27 passed; ir); top with the delay line in a line PASS (28) |

Done for release 1.1:

- RTL of the tile's datapath, with both benches, coverage (tile 100% and
  100%, top 99.455% and 99.281%) and mutants (tile 100%, top 96.7% and
  100%) passing through the sign-off command, and the directed datapath
  cases (`make tile-cases`).
- `make equiv-tile`: every stage of the rebuilt tile proven equal to
  release 1.0, the dot product by an algebraic proof against the exact sum
  of products (runs/tile_equivalence.rst).
- The datapath review of the design review, section 3, and the table of
  cells by unit (runs/tile_datapath.rst, section 2).
- The hand-off fixes of doc/integration.rst, section 12: supply pins in the
  Liberty views, the written SDCs' clock arrivals computed as sign-off
  does, and the views' clock tree paths carrying the insertion delay.
- The tile signed off in the build: setup and port skew closed by the
  scripted Vt step after its ECO.
- The top in the new outline: the feed channel moved off the C2 fence's
  east edge, where global routing overflowed, and repeater trees that
  serve one fence join it (runs/top_outline11.rst). Setup at the top
  gained 21 ps over release 1.0.

Open for release 1.1:

- The top's static IR drop of VSS, 1.62% against 1.5%, at 19 clock delay
  buffers that the tree left within 4 um in the south feed channel
  (runs/clean_build11.rst, section 3). In release 1.0 the same buffers
  stood in a line. The ECO stage now sets them in a line before its
  repairs (commit 3ba4775); on a copy of the build's top that took VSS to
  1.11% and VDD to 0.70%, and its whole sign-off run ended
  `SIGNOFF PASS pse_top: 28 passed`
  (section 6 of the same record). The tree itself still clumps them; the
  fix at the cause belongs in the clock tree stage.
- One `make signoff` of a fresh clone of the fixed commit, with SIGNOFF PASS
  at both levels, the release runs and `make handoff` on its results; the
  build above was made in stages as the flow was fixed, and `make handoff`
  has not been run on release 1.1.
- Weakness: the flow's list of port registers (flow/common/port_regs.tcl)
  held 1,330 clk_core registers in the build where sign-off's port skew
  check counted 1,327. The flow's latest, 59 ps after the mean,
  `u_reset.u_fab_core_sync.first_stage`, which samples `rst_fab_n`, is not
  among sign-off's, so the Vt step's port walk worked on a register that
  sign-off does not judge (runs/clean_build11.rst, section 3).

## Targets and measured results, release 1.0

Each figure names the run that gave it. "Clean build" is the build under
Status (runs/clean_build.rst, section 1): its whole `signoff run` at each
level (SS, 0.63 V, 100 C for setup, FF for hold, extracted parasitics,
propagated clocks, 5% derates), which wrote runs/signoff.csv with
`--record`, its own checks, and the flow's reports.

| Target                                  | Specification        | Measured                          | Run                          |
|-----------------------------------------|----------------------|-----------------------------------|------------------------------|
| Core clock, tile (routed)               | 943 ps, setup met    | setup +18.5 ps, hold +9.0 ps      | clean build, sign-off        |
| Core clock, top (routed)                | 943 ps, setup met    | setup +0.96 ps, hold +4.2 ps      | clean build, sign-off        |
| Port skew, top                          | 5% of the period     | clk_core 39.8 ps (limit 47.15), clk_fab 2.0 ps (limit 125) | clean build, sign-off |
| Token rate, sustained workload          | at least 99 per 100 cycles | 100                         | clean build, sign-off (bench `+test=workload`) |
| Latency, acceptance to first token      | at most 16 cycles    | 16                                | clean build, sign-off (every bench run) |
| Cells per tile                          | about 28,000         | 37,546 synthesized, 38,692 routed | clean build, sign-off        |
| Cells in the top                        | about 17,000         | 12,988 synthesized, 23,776 routed | clean build, sign-off        |
| Cells in the block                      | about 465,000        | 642,848 routed (16 x 38,692 + 23,776) | clean build, sign-off    |
| Static IR drop per rail, top            | 1.5% of the 2%       | 0.87% VDD, 1.07% VSS, with the tiles' power | clean build, sign-off |
| Static IR drop per rail, tile           | 0.5% of the 2%       | 0.46% VDD, 0.32% VSS              | clean build, sign-off        |
| Static IR drop, both levels summed      | 2%                   | 1.33% VDD, 1.39% VSS              | clean build, scripts/check_targets.py |
| Top DRC, LVS, routing                   | clean                | pass                              | clean build, sign-off        |
| Tile DRC, LVS, routing, clocks          | clean                | pass                              | clean build, sign-off        |
| SLVT share                              | at most 25%          | tile 0%, top 4.1% of cells        | clean build (flow's final report) |
| Plain channels                          | at most 10 um        | 4.32 um (feed channel 16.4 um)    | runs/top_floorplan.rst       |
| Mutants caught                          | 85% of 30, 70% of 20 | tile 100% and 100% (96.7% and 95% by the top-level bench alone, runs/index.rst, section 2), top 96.7% and 100% | clean build, sign-off |
| Line and branch coverage                | 90%                  | tile 100% and 100%, top 99.5% and 99.3% | clean build, sign-off  |

The top's power in the clean build's sign-off is 46.65 mW on the workload
at TT: each tile instance carries its own run's 2.66 mW (read in the drop
analysis's script). The hand-off path groups of the clean build's top, at
SS in flat timing of both netlists (scripts/handoff_table.tcl in its own
checks): candidate port to C0 +69.0 ps (`cand_count[12]` to
`u_cand_in.c0_at_least[4]`), port, C0 and C1 to C1 and C2 +101.4 ps
(`u_select.c1_slot[23]` to `u_compact.c2_patch[104]`), C3 to the tile
input registers +176.6 ps (`u_drain.bc_data[107]` to
`u_tile[8]/patch_0[107]`), tile result registers to the token register
+255.7 ps (`u_tile[0]/res_data[14]` to `u_result.tok_data[14]`); with the
tile's Liberty view +42.8, +101.4, +207.3 and +268.5 ps
(doc/integration.rst, section 11).

## Building and testing

The test command is

    bash .ci/run

which installs its Debian packages and runs `make ci`: the testbench, line
and branch coverage and the mutants at both levels through the sign-off
tool, the four-state reset simulation in Icarus, the directed datapath
cases of the tile (`make tile-cases`), the tile's flow through
detailed placement with its floorplan check, a scan shift simulation of
both tile chains and the proof that shift paths are no functional paths
(also run on a bad scan cell, which it must reject), the tile's abstract views, the top's synthesis, and
`signoff run --early` at both levels (the tile on its placed database, the
top on its synthesized netlist). `bash .ci/run` on a clean clone of
commit 45e18a7 with an empty HOME exited with status 0 in about 21 minutes
(20:39 to 20:59 by the clock, alone on the machine). The CI run of commit 1756926, `bash
.ci/run` on a clean clone with an empty HOME, passed in 21 min 16 s (1,276
s) beside a clean `make signoff` and a sign-off run. That of commit
a11a709 passed in 15 min 48 s (948 s).
An earlier timed run, `bash .ci/run` on a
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
| `make tile-units`   | a second tile synthesis with each unit kept, and its cells by unit |
| `make equiv-tile`   | tile stages against release 1.0: ABC, exhaustive simulation, and the dot product proven against the exact sum (`make equiv-dot`) |
| `make tile-cases`   | directed datapath cases of the tile in Icarus (`TILE_CASES_RTL` for another copy of rtl/) |
| `make top-place`    | top from RTL through detailed placement                    |
| `make top-final`    | top through clock tree, routing, the ECO stages, fill and GDS |
| `make top-eco`      | timing, slew and clock-alignment ECO on the routed top, then the SLVT swaps of `make top-eco-vt` and the last repairs of `make top-eco-last` |
| `make top-eco-last` | last hold and slew buffers on the routed top, with only the changed nets routed again |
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
- For the equivalence proofs of `make equiv-tile`: ABC as `yosys-abc`, the
  z3 solver, a C compiler and the git history back to release 1.0 (commit
  a11a709). The exhaustive simulator is built for AVX2.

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
