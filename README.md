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

![Placed pse_top: sixteen tiles, the spine and the feed channel](runs/pse_top_place.png)

The picture is the placed top (415 x 415 um), written by `make pictures`
from the database of `make top-place`. The sixteen tiles (grey) stand in two
rows facing the spine. The candidate port, selector, compaction network and
drain are fenced at the spine's west end (purple), the AHB slave and the
fabric half of the crossing sit in the feed channel (green) and the core
half of the crossing with the configuration registers in the north gap
(orange). The placed tile is in runs/pse_tile_place.png.

## Status

The RTL, reference model and testbench are complete at full size. The tile is
synthesized and placed within its timing target. The top is synthesized and
placed, but four paths from the candidate port miss the clock by up to
204 ps, because the port part of the ready rule is too deep. The top's
floorplan check fails one item: scan chain 2 ends on the first stage of the
core reset synchronizer, which the stitching script must avoid. Nothing is
routed yet, and the design is not signed off.

## Targets and measured results

Each figure names the run that gave it. Placement figures are at the slow
corner (SS, 0.63 V, 100 C) with placement parasitics, ideal clocks, 30 ps
setup uncertainty and 5% derates, scan flip-flops in place.

| Target                                  | Specification        | Measured                          | Run                          |
|-----------------------------------------|----------------------|-----------------------------------|------------------------------|
| Core clock, tile                        | 943 ps, setup met    | WNS +30.3 ps, TNS 0 (placed)      | runs/tile_place.rst          |
| Core clock, top                         | 943 ps, setup met    | WNS -204.0 ps, TNS -411 ps, 4 endpoints (placed) | runs/top_place.rst |
| Token rate, sustained workload          | at least 99 per 100 cycles | 100                         | bench `+test=workload`       |
| Latency, acceptance to first token      | at most 16 cycles    | 16 (12 into an empty pipeline)    | every bench run              |
| Cells per tile (first synthesis)        | about 28,000         | 37,606                            | runs/tile_synth.rst          |
| Cells in the top (first synthesis)      | about 17,000         | 12,541 (17,399 placed)            | runs/top_synth.rst           |
| Tile utilization                        | 62%                  | 62.0% at scan replacement, 61.7% placed | runs/tile_place.rst    |
| SLVT share                              | at most 25%          | 0% in the tile                    | runs/tile_place.rst          |
| Plain channels                          | at most 10 um        | 4.32 um (feed channel 16.4 um)    | runs/top_floorplan.rst       |
| Static IR drop per rail                 | 2% (0.5% tile, 1.5% top) | not run                       | not run                      |
| Hold at FF                              | met                  | not run (no clock tree yet)       | not run                      |

Bench figures are from `make bench` (`signoff run --only lock,design,bench`
at both levels), which passes all eleven runs.

## Building and testing

The test command is

    bash .ci/run

which installs its Debian packages and runs `make ci`: the testbench and the
mutants at both levels through the sign-off tool, the tile's flow through
detailed placement, the tile's floorplan check, the tile's abstract views,
the top's synthesis, and `signoff run --early` at both levels (the tile on its
placed database, the top on its synthesized netlist). It takes about 45
minutes on 15 cores.

Other targets:

| Target              | What it does                                               |
|---------------------|------------------------------------------------------------|
| `make bench`        | testbench at both levels                                   |
| `make tile-place`   | tile from RTL through detailed placement                   |
| `make tile-check`   | floorplan and scan check of the placed tile                |
| `make tile-views`   | LEF and Liberty (slow, typical, fast) of the placed tile   |
| `make top-place`    | top from RTL through detailed placement                    |
| `make top-check`    | floorplan check of the placed top                          |
| `make top-handoff`  | hand-off table of the three path groups                    |
| `make pictures`     | layout pictures of the placed levels into runs/            |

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
| `scripts/`     | floorplan checks, hand-off timing table, layout pictures        |
| `signoff/`     | sign-off configurations and the specification's limits          |
| `doc/`         | specification, interface, design review, integration notes      |
| `runs/`        | run table, run records and layout pictures                      |
