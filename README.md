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

The picture is the routed top of top run 10 (418.5 x 418.5 um), drawn by
scripts/layout_picture.py from its final database, with fill left out. The
sixteen tiles (grey) stand in two rows facing the spine. The candidate port,
selector, compaction network and drain run east along the spine's west end,
one fenced stage after another during placement. The AHB slave and the
fabric half of the crossing sit in the south feed channel, and the core half
of the crossing with the configuration registers in the north gap. The
placed top of an earlier run, with its fences coloured, is
runs/pse_top_place.png, and the placed tile runs/pse_tile_place.png.

## Status

Top runs 8 to 10 were built from commits 90f5846 and 72170fc.

- `pse_tile` is signed off. A clean `make signoff` from a fresh clone of
  commit 90f5846, with an empty build folder, rebuilt the tile from RTL to
  GDS with its ECO and ended `SIGNOFF PASS pse_tile: 26 passed` (setup
  +16.2 ps, hold +9.0 ps; runs/clean_build.rst). The tile's sources have not
  changed since.
- `pse_top`, top run 10: the whole `signoff run signoff/pse_top.toml
  --record` passed 28 checks (setup +9.0 ps, hold +7.6 ps, port skew 39.5
  ps, DRC, LVS, IR drop) and failed only `levels`. That check found no
  sign-off report of the tile, because the tile's own run was rewriting it
  when the top's run started; `signoff run --only levels` afterwards passed.
  The top is therefore not yet signed off by one whole run, and
  signoff/pending is empty.
- The clean build's top stopped at detailed placement (DPL-0036, 34
  candidate input buffers beyond the fence hook's reach), so no clean build
  has yet judged the top (runs/clean_build.rst). This is the next fix. The top runs above were built by
  the same Makefile targets stage by stage in one checkout, and runs 9 and 10
  repeat only the ECO stages (runs/top_route.rst, section 10).
- Release 1.0 is not declared: it waits for one clean `make signoff` that
  passes at both levels.

RTL freeze: the RTL of both levels is frozen. The top's candidate port was
restructured since, for top run 7's `cand_ready` miss (a reason from a
report): the pass test and the ready rule's late term are modules that keep
their hierarchy, and scripts/equiv_port.sh proves the port modules equal to
the previous revision. The outline is in the plan, section 6.3: die
418.5 x 418.5 um (175,142 um2) around sixteen tiles of 46.656 x 173.340 um.

## Targets and measured results

Each figure names the run that gave it. Routed tile figures are from the
whole `signoff run signoff/pse_tile.toml` of the clean build (SS, 0.63 V,
100 C for setup, FF for hold, extracted parasitics, propagated clocks, 5%
derates). Routed top figures are from the whole `signoff run
signoff/pse_top.toml` on top run 10. runs/signoff.csv is written by
`signoff run --record`: its tile rows by the clean build's run, its top rows
by top run 10's.

| Target                                  | Specification        | Measured                          | Run                          |
|-----------------------------------------|----------------------|-----------------------------------|------------------------------|
| Core clock, tile (routed)               | 943 ps, setup met    | setup +16.2 ps, hold +9.0 ps      | clean build, sign-off        |
| Core clock, top (placed)                | 943 ps, WNS at least -47 ps | +1.5 ps                    | top run 8, runs/top_route.rst |
| Core clock, top (routed)                | 943 ps, setup met    | setup +9.0 ps, hold +7.6 ps      | top run 10, sign-off         |
| Token rate, sustained workload          | at least 99 per 100 cycles | 100                         | bench `+test=workload`       |
| Latency, acceptance to first token      | at most 16 cycles    | 16 (12 into an empty pipeline)    | every bench run              |
| Cells per tile                          | about 28,000         | 37,546 synthesized, 38,693 routed | clean build                  |
| Cells in the top                        | about 17,000         | 12,805 synthesized, 23,958 routed | top run 10                   |
| Cells in the block                      | about 465,000        | 643,046 (plan, section 10.1)      | clean build and top run 10   |
| Static IR drop per rail, top            | 1.5% of the 2%       | 0.45% VDD, 0.46% VSS              | top run 10, sign-off         |
| Static IR drop per rail, tile           | 0.5% of the 2%       | 0.46% VDD, 0.33% VSS              | clean build, sign-off        |
| Top DRC, LVS, routing                   | clean                | pass (DRC on 353 of 1,764 windows) | top run 10, sign-off        |
| Tile DRC, LVS, routing, clocks          | clean                | pass                              | clean build, sign-off        |
| Port skew, top (clk_core)               | 5% of the period     | 39.5 ps (limit 47.15 ps)          | top run 10, sign-off         |
| SLVT share                              | at most 25%          | tile 0%, top 3.2%                 | clean build, top run 10      |
| Plain channels                          | at most 10 um        | 4.32 um (feed channel 16.4 um)    | runs/top_floorplan.rst       |
| Mutants caught                          | 85% of 30, 70% of 20 | tile 100% and 100%, top 96.7% and 100% | sign-off runs above     |
| Line and branch coverage                | 90%                  | tile 100% and 100%, top 99.4% and 99.3% | `make coverage`        |

The hand-off path groups of top run 10, in flat timing of both netlists
(`sta`, SS) and in sign-off's timing with the tile's Liberty view, are in
runs/top_route.rst, section 10, and doc/integration.rst.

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
top on its synthesized netlist). Its last run on a clean clone, for the
previous landing, took 1,295 s on 15 cores.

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
