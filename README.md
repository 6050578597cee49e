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

The picture is the routed top of run 6 (418.5 x 418.5 um), drawn by
scripts/layout_picture.py from the final database, with fill left out. The
sixteen tiles (grey) stand in two rows facing the spine. The candidate port,
selector, compaction network and drain run east along the spine's west end,
one fenced stage after another during placement; the AHB slave and the
fabric half of the crossing sit in the south feed channel and the core half
of the crossing with the configuration registers in the north gap. The
placed top of the same run, with its fences coloured, is
runs/pse_top_place.png, and the placed tile runs/pse_tile_place.png.

## Status

The RTL, reference model and testbenches are complete at full size, and the
RTL is frozen (see below).

- `pse_tile` is signed off: the whole `signoff run signoff/pse_tile.toml` on
  tile run 7 ended `SIGNOFF PASS pse_tile: 26 passed`. Run 7 is run 6 with a
  scripted timing ECO on the routed database (`make tile-eco`), which
  repaired run 6's setup miss of 9.3 ps (runs/tile_route.rst).
- `pse_top` is routed to GDS from committed scripts (top run 6: 0 routing
  violations, 0 global routing overflow) and was judged by a whole
  `signoff run signoff/pse_top.toml`, which ended `SIGNOFF OPEN pse_top: 25
  passed; open: drc, slack, clocks, electrical` and is recorded in
  runs/signoff.csv. It is not signed off: the misses stand in
  signoff/pending with their figures and causes, and are summarized in
  runs/top_signoff.rst. In short: setup misses of up to 62 ps
  on the configuration crossing's read path (a weak buffer driving 22 loads
  across the die) and up to 48 ps on the candidate count paths, which the
  5% derates on a 700 ps clock tree cost about 70 ps; hold misses of up to
  19 ps on `cand_sow`; 29 pins over the slew limit; and `cand_ready`'s
  register, moved late for useful skew, 68 ps after the mean clock arrival
  against 47 ps; and two DRC rules broken in the top grid's M5-to-M8 via
  stacks (M6.W.2, 567 markers; V6.S.1-2-3, 38,481 markers).
- Top run 7 (runs/top_route.rst, section 8) is routed with 0 violations
  and a scripted ECO (`make top-eco`), but has no GDS yet and has not been
  judged by sign-off; the figures above are run 6's. It carries the fixes
  for run 6's misses: the grid's via stacks at the V6 cut pitch, the C0
  pass thermometer registered before its conversion, scan_out setup false
  in functional mode (with a proof), clk_core port budgets given as the
  mean arrival in numbers in sign-off, no useful skew at the tree and one
  buffer of useful skew in the ECO. A timing-only sign-off run on it
  (`--only slack,clocks,electrical`) read setup -37.5 ps at `cand_ready`
  alone (2 endpoints), hold and port skew passing at every corner, and 6
  pins over the slew limit (29 in run 6).
- Next: GDS and a whole sign-off run of top run 7, and the candidate
  count's port logic if `cand_ready` still misses there.

RTL freeze: the RTL of both levels was frozen; the top's C0 stage and
ready rule changed since, for top run 6's candidate count misses (a reason
from a report), with the top bench passing 15 of 15 items and the top's
mutants passing. A later RTL change needs a reason from a report, a review
finding or a failing test.
The outline is in the plan, section 6.3: die 418.5 x 418.5 um (175,142 um2)
around sixteen tiles of 46.656 x 173.340 um.

## Targets and measured results

Each figure names the run that gave it. Routed tile figures are from the
whole `signoff run signoff/pse_tile.toml` on tile run 7 (SS, 0.63 V, 100 C
for setup, FF for hold, extracted parasitics, propagated clocks, 5% derates).
Routed top figures are from the whole `signoff run signoff/pse_top.toml`
on top run 6, placed figures the flow's own with placement parasitics.

| Target                                  | Specification        | Measured                          | Run                          |
|-----------------------------------------|----------------------|-----------------------------------|------------------------------|
| Core clock, tile (routed)               | 943 ps, setup met    | setup slack +13.0 ps, hold +9.6 ps | runs/tile_route.rst, sign-off of run 7 |
| Core clock, top (placed)               | 943 ps, WNS at least -47 ps | -21.2 ps (run 5), -51.7 ps (run 6, the same flow with the grid's halo) | runs/top_route.rst |
| Core clock, top (routed)                | 943 ps, setup met    | setup -62.4 ps (18 endpoints), hold -18.9 ps (4 endpoints); open | whole sign-off of top run 6, runs/top_signoff.rst |
| Token rate, sustained workload          | at least 99 per 100 cycles | 100                         | bench `+test=workload`       |
| Latency, acceptance to first token      | at most 16 cycles    | 16 (12 into an empty pipeline)    | every bench run              |
| Cells per tile                          | about 28,000         | 37,546 synthesized, 38,754 routed | sign-off of tile run 7       |
| Static IR drop per rail, top            | 1.5% of the 2%       | 0.69% VDD, 0.91% VSS at the 54 um bump pattern | `signoff run --only ir` on top run 6 |
| Static IR drop, both levels             | 2%                   | 1.16% VDD, 1.23% VSS              | scripts/check_targets.py     |
| Top DRC, LVS, routing                   | clean                | LVS and routing pass; DRC fails M6.W.2 (567) and V6.S.1-2-3 (38,481) in the grid's M5-to-M8 stacks; open | whole sign-off of top run 6 |
| Tile utilization                        | 62%                  | 61.8% with 4,278 scan flip-flops  | scripts/check_floorplan_top.tcl on top run 6's final database |
| SLVT share                              | at most 25%          | tile 0%, top 2.1%                 | scripts/check_targets.py on tile run 7 and top run 6 |
| Plain channels                          | at most 10 um        | 4.32 um (feed channel 16.4 um)    | runs/top_floorplan.rst       |
| Static IR drop per rail, tile           | 0.5% of the 2%       | 0.46% (worst rail)                | sign-off of tile run 7       |
| Cells in the top                        | about 17,000         | 12,569 synthesized, 22,131 routed, of them 1,037 delay cells and 2,149 hold buffers from the tree stage | sign-off of top run 6, build/pse_top/final_cells.txt |
| Tile DRC, LVS, routing, clocks          | clean                | pass                              | sign-off of tile run 7       |
| Mutants caught                          | 85% of 30, 70% of 20 | tile 100% and 100% with its own bench (96.7% and 95% with the top's), top 96.7% and 100% | sign-off of tile run 7, runs/index.rst |
| Line and branch coverage                | 90%                  | tile 100% and 100%, top 99.4% and 99.3% | `make coverage`        |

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
top on its synthesized netlist). It takes about 50 minutes on 15 cores.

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
| `make top-final`    | top through clock tree, routing, fill and GDS              |
| `make top-check`    | floorplan check of the placed top                          |
| `make top-handoff`  | hand-off table of the three path groups                    |
| `make scan-shift`   | scan shift simulation of every chain (`SCAN_ODB`, `SCAN_TILE_ODB`) |
| `make scan-paths`   | proof that SI and tile `scan_in` pins are never captured with scan_en at 0 (`PROVE_ODB`) |
| `make xprop`        | four-state reset simulation in Icarus                      |
| `make signoff`      | both levels to GDS, `signoff run` at each level and the project's own checks |
| `make pictures`     | layout pictures of the placed levels and the routed top into runs/ |

`make signoff` is not run in CI. Its own checks are the floorplan checks,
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
