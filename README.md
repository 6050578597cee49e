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

Both levels are signed off, from one fresh clone with an empty build
folder (runs/clean_build.rst, section 1). `make signoff` of commit 9836b02
built the tile and the top up to the top's detailed route; the top's ECO
stages then ran from commits 48d6d62 to a00e3fa, which the clone was pulled
to during the build and which change only those stages, and the rest ran by
the commands of `make signoff`. A clean build of a single commit from RTL
to both verdicts has not passed yet.

- `pse_tile`: `SIGNOFF PASS pse_tile: 26 passed` (setup +18.5 ps at SS,
  hold +9.0 ps at FF, 38,692 cells); every tile figure and the three
  Liberty views equal those of the clean build of commit 316e4d6, so the
  tile's flow repeated. `signoff run signoff/pse_tile.toml --release` on
  the same results ended `SIGNOFF PASS pse_tile: 27 passed`.
- `pse_top`: `SIGNOFF PASS pse_top: 28 passed` (setup +0.96 ps at SS,
  `c0_sow` to `cand_ready`; hold +4.2 ps at FF in shift mode; IR drop
  0.87% VDD and 1.07% VSS; 23,792 cells in the flow's final report). The
  figures equal those of a second checkout that ran the same ECO stages
  on the same routed top, so the top's flow repeated through its ECO
  stages. Setup is thin: +0.96 ps. No release run of this top was made.
- The top's ECO (commits 48d6d62 to a00e3fa): hold buffers go only where
  the paths through them keep 20 ps of setup (a 39 ps hold buffer had sat
  on the `cand_ready` path, -15.7 ps), the SLVT step's hold pass slows a
  path cell where the register can't take a slower twin, and a last ECO
  stage on the routed database (flow/common/eco_last.tcl) buffers the
  register inputs still under 3 ps of hold and the nets still over the
  slew limit less 3%, routing only the nets that it changed. The clock
  leaves of commit fa1d6e7 hold at the routed top: clock slew at most 26.9
  ps at TT (86.6 ps before).
- signoff/pending is empty.

RTL freeze: the RTL of both levels is frozen. The top's candidate port was
restructured since, for top run 7's `cand_ready` miss (a reason from a
report): the pass test and the ready rule's late term are modules that keep
their hierarchy, and scripts/equiv_port.sh proves the port modules equal to
the previous revision. The outline is in the plan, section 6.3: die
418.5 x 418.5 um (175,142 um2) around sixteen tiles of 46.656 x 173.340 um.

## Release 1.0

Release 1.0 is not declared yet. It is to be declared once one `make
signoff` of the release commit from a fresh clone passes at both levels and
the release runs of the sign-off command pass on its results. The build
under Status signed off both levels, but its top's ECO stages came from
commits pulled into the clone during the build, and no release run of its
top was made (the tile's passed). The earlier candidate, commit 77c6637,
passed both release runs (`SIGNOFF PASS pse_tile: 27 passed`, `SIGNOFF PASS
pse_top: 29 passed`) on the tile of commit a7c71ad's clean build and its
top finished by commit f33b905's ECO step; the commits since change the
top's flow. The sign-off command refuses `--record` with `--release`, so
release runs compare the record and write none. signoff/pending has no row.

## Targets and measured results

Each figure names the run that gave it. "Clean build" is the build under
Status (runs/clean_build.rst, section 1): its whole `signoff run` at each
level (SS, 0.63 V, 100 C for setup, FF for hold, extracted parasitics,
propagated clocks, 5% derates), which wrote runs/signoff.csv with
`--record`. Rows marked "earlier pair" are from the tile of commit a7c71ad's
clean build and its top finished by commit f33b905's ECO step
(runs/clean_build.rst, section 3), and were not measured again.

| Target                                  | Specification        | Measured                          | Run                          |
|-----------------------------------------|----------------------|-----------------------------------|------------------------------|
| Core clock, tile (routed)               | 943 ps, setup met    | setup +18.5 ps, hold +9.0 ps      | clean build, sign-off        |
| Core clock, top (routed)                | 943 ps, setup met    | setup +0.96 ps, hold +4.2 ps      | clean build, sign-off        |
| Port skew, top                          | 5% of the period     | clk_core 39.8 ps (limit 47.15), clk_fab 2.0 ps (limit 125), in the second checkout's run C, whose figures the clean build repeats | timing-only sign-off run |
| Token rate, sustained workload          | at least 99 per 100 cycles | 100                         | bench `+test=workload`       |
| Latency, acceptance to first token      | at most 16 cycles    | 16 (12 into an empty pipeline)    | every bench run              |
| Cells per tile                          | about 28,000         | 37,546 synthesized, 38,692 routed | clean build                  |
| Cells in the top                        | about 17,000         | 12,988 synthesized, 23,792 routed | clean build                  |
| Cells in the block                      | about 465,000        | 642,864 routed (16 x 38,692 + 23,792) | clean build          |
| Static IR drop per rail, top            | 1.5% of the 2%       | 0.87% VDD, 1.07% VSS, with the tiles' power | clean build, sign-off |
| Static IR drop per rail, tile           | 0.5% of the 2%       | 0.46% VDD, 0.33% VSS              | clean build, sign-off        |
| Top DRC, LVS, routing                   | clean                | pass                              | clean build, sign-off        |
| Tile DRC, LVS, routing, clocks          | clean                | pass                              | clean build, sign-off        |
| SLVT share                              | at most 25%          | tile 0%, top 4.1% of cells        | clean build (flow's final report) |
| Plain channels                          | at most 10 um        | 4.32 um (feed channel 16.4 um)    | runs/top_floorplan.rst       |
| Mutants caught                          | 85% of 30, 70% of 20 | tile 100% and 100% (96.7% and 95% by the top-level bench alone, as a release counts), top 96.7% and 100% | clean build, sign-off |
| Line and branch coverage                | 90%                  | tile 100% and 100%, top 99.5% and 99.3% | clean build, sign-off  |

The top's power in the clean build's sign-off is 46.65 mW: each tile
instance carries its own run's 2.66 mW (read in the drop analysis's
script). Summed with the tile's own drop, the rails drop 1.33% (VDD) and
1.39% (VSS) of the 2% (scripts/check_targets.py in the clean build's own
checks, which all passed). The rest of this paragraph is the earlier
pair's, not measured again here. The hand-off path groups of the earlier pair's top,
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
