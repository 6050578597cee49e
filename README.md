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

The picture is the routed top of release 1.1 signed off below
(352.62 x 352.62 um), from the clean build of commit fc612e3, drawn by
`make runs/pse_top_final.png` (scripts/layout_dump.tcl and
scripts/layout_picture.py) from the final database, with fill left out.
The sixteen tiles (grey) stand in two rows facing the spine. The candidate
port, selector, compaction network and drain run east along the spine's
west end, one fenced stage after another during placement. The feed
channel runs between the fifth and sixth tile columns: the AHB slave and
the fabric half of the crossing sit at its south end, with the line of
clock delay buffers above them, and the core half of the crossing with
most of the configuration registers in its north gap. Release 1.0's routed top (418.5
x 418.5 um) is runs/pse_top_final_10.png. The placed top of an earlier
run, with its fences coloured, is runs/pse_top_place.png, and the placed
tile runs/pse_tile_place.png.

## Status

The design at this commit is not signed off. Release 1.1 (commit fc612e3)
is the last signed-off release. Since it:

- The token register loads only with a token that leaves
  (rtl/top/pse_result.sv): the enable of its clock gate is `line_valid[7]`
  and not `core_reset`, so `tok_data`, `tok_x` and `tok_y` keep the last
  token sent through a core reset, as the interface specification,
  section 4.1, states. Release 1.1's RTL loaded the token that the reset
  cut: on it the testbench's hold check through a core reset fails
  `test=reset_traffic` and `test=reset_minimum,seed=3` ("tok_x, tok_y or
  tok_data changed between tokens in a core reset"). On the mended RTL the
  bench passes all 15 items, coverage reads 99.455% of lines and 99.281%
  of branches, and the mutants 96.7% of 30 and 100% of 20 in control
  (run clean_build12, section 2).
- The project's own checks hold a flat timing check across the tile
  boundary (`make flat-timing`, scripts/flat_timing.tcl): both levels'
  netlists with each tile copy's SPEF and the sign-off SDC of each mode,
  setup and hold of every path into or out of a tile at SS and at FF. It
  fails on any negative slack, on a driver with a load and without
  parasitics, and on an endpoint without a check. `make flat-timing-bad`
  runs it on two bad inputs (600 ps of setup and 400 ps of hold
  uncertainty; the top's SPEF short of one net's wires) and passes only
  if every session fails. On a routed trial top of the mended RTL, laid
  out against the tile before its ECO, the check passed in all four
  sessions, with hold out of the tiles at FF at +2.0 ps, where the tile's
  view read +11.6 ps (run clean_build12, section 5). The top's last ECO
  stage therefore repairs register inputs behind a tile output to 20 ps
  of hold through the view; on the trial that took the flat figure to
  +13.1 ps. On the clean build's finished top, `make flat-timing` (run by
  hand in its clone) passed in all four sessions, with hold out of the
  tiles at FF at +11.0 ps and setup into the tiles at SS at +78.4 ps (run
  clean_build12, section 6.2). `make flat-timing-bad` has run on the
  trial top only.
- The mended top has been laid out by a clean build, which has no
  verdict of the top yet. The clean build of commit 2365ced, started at
  11:01 on 2026-12-27 in a fresh clone, ran in three sessions, each
  resumed in that clone at the latest commit (no input of a finished
  stage changed; the last ECO stage ran again after its script changed,
  and the ECO's input key, which covers that script too, was written by
  hand so that its first two stages did not run again). It gave
  `SIGNOFF PASS pse_tile: 26 passed` (setup +28.7 ps at SS, hold +8.0 ps
  at FF, release 1.1's figures), and `signoff run --release` on that
  tile `SIGNOFF PASS pse_tile: 27 passed`. The top's route and ECO stage
  ended clean, but the route of its last ECO stage stopped on a pin
  without an access point, and once the stage restarted on that net, it
  stuck at 92 violations, 88 of them on the kept wires of the clock
  tree's nets with a non-default rule (run clean_build12, section 6).
  The stage now reroutes those nets and restarts a route that ends with
  violations. Run again so, its route ended with 0 violations; the flow's
  own timing then read hold -1.80 ps at `u_ready.cand_ready`, which the
  stage leaves for setup (+16.1 ps there). `make signoff` was started
  again in the clone at 05:27 on 2026-12-28 and finished the top. A
  release run of the sign-off command on that top read setup +18.0 ps
  at SS and hold +7.3 ps at FF, and failed two checks: clocks, on the
  port skew of `clk_core` (70.5 ps at SS against the limit of 47.15 ps,
  at `u_cand_in.c0_valid`; release 1.1 read 38.2 ps), and gatesim, whose
  runs all passed, on the then stale `pse_top:gatesim` pending row,
  since removed (run clean_build12, section 6.1). The top's whole run
  failed the same two checks; both runs were then stopped, before their
  drc and mutants checks and the own checks of `make signoff` ended. The
  skew comes from the clock tree, not the last ECO stage: the two
  registers read 70.8 ps on the SLVT step's database already. They hang
  on the tree's branch of free-running `clk_core` registers that serves
  the west end of the spine, which left its root buffer at x = 182 um
  through a row of single-load repeaters; every register on it stands 37
  to 78 ps behind the mean at SS (run clean_build12, section 7). The last
  ECO stage now starts with a clock pass that takes the row's two wire
  repeaters out and gives its two tree buffers their SLVT twins, and its
  repair pass removes hold buffers that setup-critical paths no longer
  need, delays the drop counter's clock pins and swaps data cells of
  register paths under 5 ps to SLVT. The clock pass and the former repair
  pass ran on the clean build's top; the project's own STA session with
  sign-off's SDC on that finished top read the two registers at 27.4 ps
  (SS), 31.8 ps (TT) and 35.3 ps (FF), hold +7.3 ps at FF in both modes,
  and setup -12.5 ps at SS from `u_drain.c2_remaining[0]` to
  `u_cfg_core.drop_count[27]` and -1.8 ps from `u_cand_in.c0_sow` to
  `u_ready.cand_ready`. The repair pass with the drop counter's delay
  buffers and the SLVT swaps, which answer those two misses, has not run:
  the session ended first. The sign-off command has not run on any top
  with the clock pass. The top of this build is not signed off.
  On this machine the tile's flow took about 2.4 times as long as in
  release 1.1's build: 9,967 s for its first detailed route and 14,209 s
  for its ECO stage through the GDS, against 10,035 s for all of it.
- signoff/pending is empty. Its two rows, `pse_top:gatesim` and
  `flat_timing`, were removed once both checks had passed on the clean
  build's finished top.
- The interface specification now states five choices that the ports
  show: the first transfer after a core reset, the first send on a
  credit, what IDLE counts, the error bit of a transfer that a core reset
  cuts, and `hresp` outside an ERROR.

Release 1.1 was signed off from one clean build: `make signoff` of commit fc612e3 in a fresh clone,
with an empty build folder and an empty HOME, took both levels from RTL to
GDS with their ECO stages, ran the whole `signoff run ... --record` at each
level and the project's own checks, and every one of them passed, in
5 h 38 min (run release11, section 1).

- `pse_tile`: `SIGNOFF PASS pse_tile: 26 passed` (setup +28.7 ps at SS,
  hold +8.0 ps at FF, 21,798 cells).
- `pse_top`: `SIGNOFF PASS pse_top: 28 passed` (setup +19.9 ps at SS,
  `c0_valid` to `cand_ready`; hold +5.6 ps at FF; IR drop 0.70% VDD and
  1.11% VSS; 22,047 cells by sign-off's count, 22,063 in the flow's final
  report).
- The project's own checks (`make signoff-checks`) all passed: floorplan
  checks, flat timing with the hand-off table, scan shift of all 36 chains,
  the scan path proofs, the four-state reset simulation, the tile's
  directed datapath cases, the equivalence proofs against release 1.0 and
  scripts/check_targets.py.
- Release runs on the same results: `signoff run signoff/pse_tile.toml
  --release` ended `SIGNOFF PASS pse_tile: 27 passed` and
  `signoff run signoff/pse_top.toml --release` ended
  `SIGNOFF PASS pse_top: 29 passed`.
- `make handoff` built and read back all 28 views of both levels
  (doc/integration.rst, section 9).
- signoff/pending was empty.

Release 1.0 (commit a11a709) was the first signed-off release, with a
larger tile (38,692 cells) and die (418.5 um); its section below says how
it is rebuilt.

## Release 1.1

Release 1.1 is declared at commit fc612e3, the commit of the clean build
under Status; the commits after it up to 6720b16 change only records and
documents, and the later ones the top's RTL, the checks and the
interface specification's text (Status).

Release 1.1 rebuilds the tile's datapath for area: each channel's 32
products are Baugh-Wooley partial-product rows reduced by carry-save
counters with one adder a channel, the requantization product likewise,
and the positional tables are read by one-hot selects (the plan, section 4;
runs/tile_datapath.rst). No function was cut. The reason is the run record
of the tile's first synthesis (runs/tile_synth.rst, section 4): each
multiply column of release 1.0 mapped to 468 cells. The outlines follow at
the specification's 62% tile utilization (the plan, section 6.3), and they
stand as die area goals in signoff/pse_tile.toml and signoff/pse_top.toml.
The feed channel stands between tile columns 4 and 5 (the plan, section
6.1), and the top's ECO stage sets the clock tree's delay buffers in that
channel in one line (flow/top/eco_spread.tcl).

- `pse_tile`: whole run `SIGNOFF PASS pse_tile: 26 passed` (recorded);
  release run `signoff run signoff/pse_tile.toml --release -j 4` on the
  same results `SIGNOFF PASS pse_tile: 27 passed` (27 min 23 s, beside
  the top's layout).
- `pse_top`: whole run `SIGNOFF PASS pse_top: 28 passed` (recorded);
  release run `signoff run signoff/pse_top.toml --release -j 7` on the
  same results `SIGNOFF PASS pse_top: 29 passed` (42 min 36 s, beside
  the top's whole run).
- Pending rows that stand: none; signoff/pending is empty.
- The release runs ran in the build's clone, where the lock check has no
  reference and was not applicable; `signoff lock` in the working
  checkout at the same commit passed (`LOCK PASS`). The sign-off command refuses
  `--record` with `--release`, so the release runs compared the record
  and wrote none.
- `make handoff` built and read back all 28 views of both levels from
  this build (doc/integration.rst, section 9).
- Known limits: those listed in doc/integration.rst, section 12.

What release 1.1 holds besides the new datapath and outlines:

- RTL of the tile's datapath, with both benches, coverage (tile 100% and
  100%, top 99.455% and 99.281%) and mutants (tile 100%, top 96.7% and
  100%) passing through the sign-off command, and the directed datapath
  cases (`make tile-cases`).
- `make equiv-tile`: every stage of the rebuilt tile proven equal to
  release 1.0, the dot product by an algebraic proof against the exact sum
  of products (runs/tile_equivalence.rst).
- The datapath review of the design review, section 3, and the table of
  cells by unit (runs/tile_datapath.rst, section 2).
- The hand-off fixes from release 1.0's list of limits (the integration
  notes at commit a11a709, section 12): supply pins in the
  Liberty views, the written SDCs' clock arrivals computed as sign-off
  does, and the views' clock tree paths carrying the insertion delay.

The figures of both releases, each from its clean build's whole sign-off
run at each level (`--record`) and the flow's final reports:

| Figure                         | Release 1.0 (a11a709)                | Release 1.1 (fc612e3)                |
|--------------------------------|--------------------------------------|--------------------------------------|
| Tile cells, synthesized        | 37,546                               | 19,715                               |
| Tile cells, routed             | 38,692                               | 21,798                               |
| Tile cell area                 | 5,130.8 um2                          | 3,568.3 um2                          |
| Tile outline                   | 46.656 x 173.340 um (8,087 um2)      | 38.448 x 142.020 um (5,460 um2)      |
| Tile setup, SS / hold, FF      | +18.5 ps / +9.0 ps                   | +28.7 ps / +8.0 ps                   |
| Tile port skew                 | 20.2 ps                              | 35.2 ps (limit 47.15)                |
| Tile power, workload at TT     | 2.66 mW                              | 2.08 mW                              |
| Tile IR drop, VDD / VSS        | 0.46% / 0.32%                        | 0.27% / 0.27%                        |
| Tile SLVT share                | 0%                                   | 0.1% (17 cells)                      |
| Top cells, synthesized/routed  | 12,988 / 23,776                      | 12,988 / 22,047                      |
| Top cell area                  | 3,599.2 um2                          | 3,516.2 um2                          |
| Cells in the block             | 642,848                              | 370,815 (16 x 21,798 + 22,047)       |
| Die                            | 418.5 x 418.5 um (175,142 um2)       | 352.62 x 352.62 um (124,341 um2)     |
| Top setup, SS / hold, FF       | +0.96 ps / +4.2 ps                   | +19.9 ps / +5.6 ps                   |
| Top port skew, clk_core, SS    | 39.8 ps                              | 38.2 ps (limit 47.15)                |
| Top power, workload at TT      | 46.65 mW                             | 37.04 mW                             |
| Top IR drop, VDD / VSS         | 0.87% / 1.07%                        | 0.70% / 1.11%                        |
| Top SLVT share                 | 4.1%                                 | 3.2% (716 cells)                     |
| Sign-off, whole runs           | PASS (26), PASS (28)                 | PASS (26), PASS (28)                 |
| Sign-off, release runs         | PASS (27), PASS (29)                 | PASS (27), PASS (29)                 |

Open after release 1.1, with their reasons:

- The clock tree leaves the delay buffers of the south feed channel within
  4 um of each other, where the static drop of VSS read 1.62% against the
  top's 1.5% (run clean_build11, section 3). The ECO stage moves them into
  a line on the routed top; the fix at the cause belongs in the clock tree
  stage and is not made.
- Weakness: the flow's list of port registers (flow/common/port_regs.tcl)
  held 1,330 clk_core registers where sign-off's port skew check counted
  1,327 (run clean_build11, section 3). The flow's latest, 59 ps after the
  mean, `u_reset.u_fab_core_sync.first_stage`, which samples `rst_fab_n`,
  is not among sign-off's, so the Vt step's port walk works on a register
  that sign-off does not judge.
- The broadcast group of the hand-off table (C3 to the tile input
  registers, flat timing of both netlists) reads +17.1 ps, against +176.6
  ps in release 1.0: margin that release 1.1 gave away. In its worst path
  (`u_drain.bc_data[15]` to `u_tile[9]/patch_0[15]`, read in `sta` on the
  clean build's netlists) the drain register's clock arrives at 694.2 ps
  and the tile register's at 587.8 ps, 106 ps against the path, and
  279 ps of the path lie inside the tile, in five hold buffers and an input
  buffer behind the tile's pin. The cause of the skew was not traced
  further, and no fix was tried; sign-off's own timing of the top, with the
  tile's view, passes the path.
- Weakness: the top's rtl check of the sign-off command (the netlist
  against the RTL) rests one of its 15,421 compare points,
  `u_select.c1_slot[11]`, on 20,000 random cycles rather than a proof. The
  check passes, and it noted the same point in release 1.0's clean build
  (1 of 15,453).
- The top's mutants leave one survivor, `c0_valid || c1_valid` stuck at
  0 in `pipeline_empty` (rtl/top/pse_top.sv), which would report the
  block idle while a beat is only in C0 or C1 with ENABLE clear. No bench
  run catches it, and no test can: only a beat accepted at the edge that
  clears ENABLE can be there, it reaches C2 two edges later, and the next
  access, the only reader of IDLE (a STATUS read or a write's busy check),
  reaches the core more than ten core edges after that edge (the run
  table's notes on mutants). This is an argument from the RTL and the
  crossing's handshake, not a proof: the sign-off command's own proof
  left it undecided. The records of both releases give the same share,
  96.7% of 30, without naming the survivor.
- The build records of release 1.1 before this one (run clean_build11, top
  trials x and y, and the delay-line trial) were made in stages and are
  not clean builds; release 1.1 stands on the clean build alone.

## Release 1.0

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

Release 1.0 is declared at commit a11a709, the commit of that clean
build; the commits after it up to release 1.1's datapath changed only
records and documents.

- `pse_tile`: whole run `SIGNOFF PASS pse_tile: 26 passed` (recorded);
  release run `signoff run signoff/pse_tile.toml --release -j 4` on the
  same results `SIGNOFF PASS pse_tile: 27 passed` (30 min 24 s).
- `pse_top`: whole run `SIGNOFF PASS pse_top: 28 passed` (recorded);
  release run `signoff run signoff/pse_top.toml --release -j 6` on the
  same results `SIGNOFF PASS pse_top: 29 passed` (53 min 30 s).
- Pending rows that stood: none; signoff/pending was empty.
- The release runs ran in the build's clone, where the lock check has no
  reference and was not applicable; `signoff lock` in the working
  checkout at the same commit passed. The sign-off command refuses
  `--record` with `--release`, so the release runs compared the record
  and wrote none.
- `make handoff` built and read back all 28 views of both levels from
  this build (the integration notes at commit a11a709, section 9).
- Known limits: setup +0.96 ps at the top, and the others listed in
  the integration notes at commit a11a709, section 12.

The run record is runs/clean_build.rst, section 1.

## Targets and measured results, release 1.1

Each figure names the run that gave it. "Clean build" is the build under
Status (run release11, section 1): its whole `signoff run` at each level
(SS, 0.63 V, 100 C for setup, FF for hold, extracted parasitics,
propagated clocks, 5% derates), which wrote runs/signoff.csv with
`--record`, its own checks, and the flow's reports. Release 1.0's figures
are in the table of the section above and in runs/clean_build.rst,
section 1.

| Target                                  | Specification        | Measured                          | Run                          |
|-----------------------------------------|----------------------|-----------------------------------|------------------------------|
| Core clock, tile (routed)               | 943 ps, setup met    | setup +28.7 ps, hold +8.0 ps      | clean build, sign-off        |
| Core clock, top (routed)                | 943 ps, setup met    | setup +19.9 ps, hold +5.6 ps      | clean build, sign-off        |
| Port skew, top                          | 5% of the period     | clk_core 38.2 ps (limit 47.15), clk_fab 1.2 ps (limit 125), functional mode at SS | clean build, sign-off |
| Token rate, sustained workload          | at least 99 per 100 cycles | 100                         | clean build, sign-off (bench `+test=workload`) |
| Latency, acceptance to first token      | at most 16 cycles    | 16                                | clean build, sign-off (every bench run) |
| Cells per tile                          | about 28,000         | 19,715 synthesized, 21,798 routed | clean build, sign-off        |
| Cells in the top                        | about 17,000         | 12,988 synthesized, 22,047 routed | clean build, sign-off        |
| Cells in the block                      | about 465,000        | 370,815 routed (16 x 21,798 + 22,047) | clean build, sign-off    |
| Static IR drop per rail, top            | 1.5% of the 2%       | 0.70% VDD, 1.11% VSS, with the tiles' power | clean build, sign-off |
| Static IR drop per rail, tile           | 0.5% of the 2%       | 0.27% VDD, 0.27% VSS              | clean build, sign-off        |
| Static IR drop, both levels summed      | 2%                   | 0.961% VDD, 1.383% VSS            | clean build, scripts/check_targets.py |
| Top DRC, LVS, routing                   | clean                | pass                              | clean build, sign-off        |
| Tile DRC, LVS, routing, clocks          | clean                | pass                              | clean build, sign-off        |
| SLVT share                              | at most 25%          | tile 0.1%, top 3.2% of cells | clean build (flow's final report) |
| Plain channels                          | at most 10 um        | 4.32 um (feed channel 16.4 um)    | clean build, floorplan check |
| Mutants caught                          | 85% of 30, 70% of 20 | tile 100% and 100%, top 96.7% and 100% | clean build, sign-off |
| Line and branch coverage                | 90%                  | tile 100% and 100%, top 99.5% and 99.3% | clean build, sign-off  |

The top's power in the clean build's sign-off is 37.04 mW on the workload
at TT: each tile instance carries its own run's 2.08 mW (read in the drop
analysis's script). The hand-off path groups of the clean build's top, at
SS in flat timing of both netlists (scripts/handoff_table.tcl in its own
checks): candidate port to C0 +98.0 ps (`cand_count[17]` to
`u_cand_in.c0_at_least[3]`), port, C0 and C1 to C1 and C2 +139.4 ps
(`u_cand_in.c0_pass[1]` to `u_select.c1_keep[7]`), C3 to the tile input
registers +17.1 ps (`u_drain.bc_data[15]` to `u_tile[9]/patch_0[15]`),
tile result registers to the token register +350.7 ps
(`u_tile[8]/res_data[5]` to `u_result.tok_data[133]`); with the tile's
Liberty view +70.2, +139.4, +70.8 and +365.5 ps (doc/integration.rst,
section 11).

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
commit 707cbc6 with an empty HOME exited with status 0 in about 41 minutes
(15:09 to 15:49 by the clock, at nice 10 beside the clean build of
runs/clean_build12.rst). That of commit 45e18a7 took about 21 minutes
alone on the machine. The CI run of commit 1756926, `bash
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
| `make flat-timing`  | flat timing of the routed top with its tiles' netlists: setup and hold of every path into or out of a tile, in both modes at SS and FF; fails on any negative slack |
| `make flat-timing-bad` | the same check on two bad inputs (600 ps of setup and 400 ps of hold uncertainty; the top's SPEF without one net's wires), which it must fail |
| `make scan-shift`   | scan shift simulation of every chain (`SCAN_ODB`, `SCAN_TILE_ODB`) |
| `make scan-paths`   | proof that SI and tile `scan_in` pins are never captured with scan_en at 0 (`PROVE_ODB`) |
| `make xprop`        | four-state reset simulation in Icarus                      |
| `make signoff`      | both levels to GDS, `signoff run` at each level and the project's own checks |
| `make pictures`     | layout pictures of the placed levels and the routed top into runs/ |

`make signoff` is not run in CI. It records each stage's wall time in
build/signoff_times.txt and each level's figures in runs/signoff.csv. Its own checks are the floorplan checks,
the hand-off table, the flat timing check across the tile boundary
(`make flat-timing`), the scan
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
