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

The picture is the routed top of the clean build of commit c0b7b7c (418.5 x
418.5 um), drawn by scripts/layout_picture.py from its final database, with
fill left out. The sixteen tiles (grey) stand in two rows facing the spine.
The candidate port, selector, compaction network and drain run east along
the spine's west end, one fenced stage after another during placement. The
AHB slave and the fabric half of the crossing sit in the south feed
channel, and the core half of the crossing with the configuration registers
in the north gap. The placed top of an earlier run, with its fences
coloured, is runs/pse_top_place.png, and the placed tile
runs/pse_tile_place.png.

## Status

The figures below come from one `make signoff` on a fresh clone of commit
c0b7b7c with an empty build folder (runs/clean_build.rst, section 1).

- `pse_tile` is signed off. The clean build took the tile from RTL to GDS
  with its ECO and ended `SIGNOFF PASS pse_tile: 26 passed` (setup +16.2 ps,
  hold +9.0 ps), the same figures as the clean build of commit 90f5846. A
  release run on the same results, `signoff run signoff/pse_tile.toml
  --release`, ended `SIGNOFF PASS pse_tile: 27 passed`.
- `pse_top` is not signed off. The clean build took it from RTL to GDS with
  its ECO stages, and its whole sign-off run ended `SIGNOFF FAIL pse_top:
  27 passed; failed: slack`. Setup missed by 16.0 ps at SS on 12 endpoints
  of the drop counter (`u_cfg_core.drop_count[*]`, from `c0_sow`), and hold
  by 4.0 ps at FF on 12 paths from the C0 to the C1 patch registers. DRC,
  LVS, IR drop, port skew, slew, levels and the rest passed. The causes and
  the attempts so far are in runs/clean_build.rst, sections 1.3 and 1.5.
- The fix, on a copy of the clean build's databases in the working
  checkout: the ECO gives the drop counter's registers useful skew, and the
  SLVT step gives registers that launch short hold paths their RVT twins
  (no new wires). After them a timing-only sign-off run (`--only
  slack,clocks,electrical`) passed: setup +2.0 ps at SS, hold +5.0 ps at
  FF. The whole sign-off run on that result then ended `SIGNOFF PASS
  pse_top: 30 passed` (DRC, LVS, IR drop 0.69% and 1.01%, port skew 44.0
  ps, levels on the clean build's tile). Those databases come from the
  clean build up to routing and from the working checkout's ECO stages
  after it, so this is not yet the one clean `make signoff` that passes at
  both levels; that build, with these changes, is the next step, and
  release 1.0 waits for it.
- Top run 10, built stage by stage in one checkout from commits 90f5846 and
  72170fc, had passed every check but `levels` (setup +9.0 ps, hold +7.6
  ps); the clean build's placement and routes differ from it.
- Release 1.0 is not declared: it waits for a clean `make signoff` that
  passes at both levels.

RTL freeze: the RTL of both levels is frozen. The top's candidate port was
restructured since, for top run 7's `cand_ready` miss (a reason from a
report): the pass test and the ready rule's late term are modules that keep
their hierarchy, and scripts/equiv_port.sh proves the port modules equal to
the previous revision. The outline is in the plan, section 6.3: die
418.5 x 418.5 um (175,142 um2) around sixteen tiles of 46.656 x 173.340 um.

## Targets and measured results

Each figure names the run that gave it. "Clean build" is the `make
signoff` of commit c0b7b7c (runs/clean_build.rst, section 1): its whole
`signoff run` at each level (SS, 0.63 V, 100 C for setup, FF for hold,
extracted parasitics, propagated clocks, 5% derates). runs/signoff.csv was
written by those two runs with `--record`.

| Target                                  | Specification        | Measured                          | Run                          |
|-----------------------------------------|----------------------|-----------------------------------|------------------------------|
| Core clock, tile (routed)               | 943 ps, setup met    | setup +16.2 ps, hold +9.0 ps      | clean build, sign-off        |
| Core clock, top (routed)                | 943 ps, setup met    | **missed**: setup -16.0 ps (12 endpoints), hold -4.0 ps (12 endpoints) | clean build, sign-off |
| Core clock, top (routed), after the ECO fix | 943 ps, setup met | setup +2.0 ps, hold +5.0 ps; SIGNOFF PASS, 30 checks | clean build's databases with the ECO stages rerun, sign-off |
| Core clock, top (routed), earlier run   | 943 ps, setup met    | setup +9.0 ps, hold +7.6 ps       | top run 10, sign-off         |
| Token rate, sustained workload          | at least 99 per 100 cycles | 100                         | bench `+test=workload`       |
| Latency, acceptance to first token      | at most 16 cycles    | 16 (12 into an empty pipeline)    | every bench run              |
| Cells per tile                          | about 28,000         | 37,546 synthesized, 38,693 routed | clean build                  |
| Cells in the top                        | about 17,000         | 12,988 synthesized, 24,194 routed | clean build                  |
| Cells in the block                      | about 465,000        | 643,282 routed (16 x 38,693 + 24,194); 581,138 logic cells (sign-off's all_levels_cells) | clean build |
| Static IR drop per rail, top            | 1.5% of the 2%       | 0.69% VDD, 1.00% VSS, with the tiles' power | clean build, sign-off |
| Static IR drop per rail, tile           | 0.5% of the 2%       | 0.46% VDD, 0.33% VSS              | clean build, sign-off        |
| Top DRC, LVS, routing                   | clean                | pass (DRC on 353 of 1,764 windows) | clean build, sign-off       |
| Tile DRC, LVS, routing, clocks          | clean                | pass                              | clean build, sign-off        |
| Port skew, top (clk_core)               | 5% of the period     | 36.7 ps (limit 47.15 ps)          | clean build, sign-off        |
| SLVT share                              | at most 25%          | tile 0%, top 3.7% of cells        | clean build                  |
| Plain channels                          | at most 10 um        | 4.32 um (feed channel 16.4 um)    | runs/top_floorplan.rst       |
| Mutants caught                          | 85% of 30, 70% of 20 | tile 100% and 100% (96.7% and 95% by the top-level bench alone, as a release counts), top 96.7% and 100% | clean build, sign-off |
| Line and branch coverage                | 90%                  | tile 100% and 100%, top 99.5% and 99.3% | clean build, sign-off  |

The top's power in sign-off is 46.7 mW: each tile instance carries its own
run's 2.66 mW (read in the drop analysis's script), where top run 10's 4.06
mW left them out because its `levels` check failed. The top's IR drop rose
with it from 0.45% and 0.46%; summed with the tile's own drop it is 1.15%
(VDD) and 1.33% (VSS) of the 2%. The hand-off path groups of the clean build, at SS in flat timing of
both netlists: candidate port to C0 +75.6 ps (`cand_count[25]` to
`u_cand_in.c0_at_least[4]`), port, C0 and C1 to C1 and C2 +133.9 ps
(`u_select.c1_slot[19]` to `u_compact.c2_patch[105]`), C3 to the tile input
registers +195.7 ps (`u_drain.bc_data[104]` to `u_tile[14]/patch_0[104]`),
tile result registers to the token register +306.9 ps (`u_tile[0]/res_data[13]`
to `u_result.tok_data[13]`); with the tile's Liberty view, and for top run
10, see runs/clean_build.rst, section 1.4, and runs/top_route.rst, section
10.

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
counts (8 for the flow, 6 for the sign-off tool). An earlier run, on commit
c0b7b7c with `SIGNOFF_CORES=3` beside a clean `make signoff` on 8 threads,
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
