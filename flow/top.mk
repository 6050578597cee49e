# ============================================================================
# top.mk  Build targets of the selector top
# ============================================================================

include flow/common/orfs.mk
include flow/signoff.mk

# A trial run can build beside the main one: make top-place TOP_NAME=pse_top_b
TOP_NAME   ?= pse_top
TOP_BUILD   = build/$(TOP_NAME)
TOP_RESULTS = $(TOP_BUILD)/results/base
TOP_SYNTH   = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED  = $(TOP_RESULTS)/3_place.odb
TOP_FINAL   = $(TOP_RESULTS)/6_final.odb

# The black box takes the outline of the tile's floorplan database, or this
# size in um before there is one
TOP_TILE_SIZE = 40 148
TOP_TILE_ODB  = build/pse_tile/results/base/2_floorplan.odb

top_orfs = $(call orfs,top,$(TOP_NAME),$(1))

.PHONY: top-blackbox top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-vt top-eco-last top-final top-check top-early top-handoff

top-%: ORFS_CORES = 8

# Synthesis maps to LVT, RVT and SLVT alike. ORFS builds synthesis as a
# step of whichever target is asked for, so a DONT_USE on top-synth alone
# reached only a build started from that target: the clean builds, which
# start from top-final, mapped 826 of 12,988 cells to SLVT, and a build
# started from top-place none. Every signed-off top came from the first.

# ============================================================================
# Stages
# ============================================================================

# The black box stands in only while the tile has no LEF of its own
TOP_BLACKBOX = $(if $(wildcard build/pse_tile/views/pse_tile.lef),,$(TOP_BUILD)/blackbox/pse_tile.lef)

top-blackbox: $(TOP_BLACKBOX)

$(TOP_BUILD)/blackbox/pse_tile.lef: flow/top/tile_blackbox.tcl flow/common/config.mk $(wildcard $(TOP_TILE_ODB))
	mkdir -p $(dir $@)
	TILE_ODB=$(TOP_TILE_ODB) TILE_SIZE="$(TOP_TILE_SIZE)" TILE_BLACKBOX=$@ \
	STRAP_PITCH=$$(sed -n 's/^export STRAP_PITCH *= *//p' flow/common/config.mk) \
	openroad -exit -no_splash flow/top/tile_blackbox.tcl

top-synth: top-blackbox
	$(call top_orfs,synth)

top-floorplan: top-synth
	$(call top_orfs,floorplan)

top-place: top-floorplan
	$(call top_orfs,place)

top-cts:
	$(call top_orfs,cts)

top-grt:
	$(call top_orfs,grt)

top-route:
	$(call top_orfs,route)

# Timing and slew ECO on the routed top (flow/common/eco.tcl), as at the
# tile: reads 5_3_fillcell.odb, writes 5_route.odb, and runs again only
# when the content of its inputs changes (TOP_ECO_KEY)
TOP_ECO_IN  = $(TOP_RESULTS)/5_3_fillcell.odb
TOP_ECO_SUM = $(TOP_RESULTS)/5_4_eco.input.sha1

# One sum over the ECO's inputs: the routed database, the ECO scripts, and
# this file, which holds their settings
TOP_ECO_SCRIPTS = flow/common/eco.tcl flow/common/eco_vt.tcl flow/common/eco_last.tcl \
	flow/common/procs.tcl flow/common/port_regs.tcl flow/top/eco_spread.tcl flow/top/outline.tcl \
	flow/top.mk
TOP_ECO_KEY = cat $(TOP_ECO_IN) $(TOP_ECO_SCRIPTS) | sha1sum

# The ready and C0 thermometer registers take useful skew on the extracted
# wires: one buffer of about 17 ps while a register stands within 20 ps of
# the mean, which keeps it under the port-skew bound of 5% of the period
# (47 ps), and while the paths that it starts keep 35 ps. cand_count to
# cand_ready and to the C0 pass thermometer are the longest port paths
# (top run 7; the ready register stood 16.4 ps after the mean and the
# thermometer's paths out had 35.5 to 46.2 ps).
TOP_ECO_LATE_PINS = u_ready.cand_ready*/CLK u_cand_in.c0_at_least*/CLK
TOP_ECO_LATE_PS   = 40
TOP_ECO_LATE_KEEP = 35

# The drop counter's registers are internal and take useful skew while they
# miss the setup margin: in the clean build of commit c0b7b7c, drop_count
# missed setup by up to 16.0 ps from c0_sow at SS, through a data path
# already on SLVT, with its clock 157 ps ahead of the launching C0
# register's; the paths that it launches had 330 ps and the paths into it
# 90 ps of hold at SS.
TOP_ECO_SKEW_PINS = u_cfg_core.drop_count*/CLK

# The token registers sit behind their own clock gate, whose branch the
# tree left 48.0 ps ahead of the mean arrival at SS (top run 8, against
# 47.15 ps). One buffer at the gate moves the branch about 17 ps later.
TOP_ECO_ALIGN_PINS = u_result.u_token_gate.gate/CLK

# Hold buffers only where the paths through them keep the setup margin of
# flow/top/config.mk, 20 ps (flow/common/eco.tcl)
TOP_ECO_HOLD_SETUP_MARGIN = 20

# Hold margin of the ECO's repair (flow/common/eco.tcl): the flow's 10 ps.
# The routes after the repair took a scan path from 8.75 ps to -13.89 ps in
# the second checkout of commit 9836b02, which the SLVT step and the last
# ECO stage then repaired. In the clean build of commit 9836b02, 20 ps (182
# hold buffers against 41) left u_cand_in.c0_at_least[1] to
# u_ready.cand_ready at -15.0 ps of setup after the routes.
TOP_ECO_HOLD_MARGIN = 10

# The ECO's full global route may end congested; its detailed route must
# still end clean (flow/common/eco.tcl)
TOP_ECO_GRT_ALLOW_CONGESTION = 1

# clk_core outputs repair against sign-off's budget (see the functional SDC)
TOP_ECO_OUTPUT_MARGIN = 50

# Slew margin in percent: after the ECO's own routes, top run 8 ended with
# three pins up to 338 ps against 320 from a repair at 10%, and the second
# checkout of commit 9836b02, from a repair at 20% (target 256 ps), with
# 30 C1 register nets over 304 ps, up to 375.8 ps (1.47 times the target);
# three stayed over the limit on SLVT drivers, up to 330.8 ps in sign-off,
# which the last ECO stage repairs. A margin of 30% (1,217 slew buffers
# against 992) ended the ECO's global route with 39 overflow in the clean
# build of that commit.
TOP_ECO_DESIGN_MARGIN = 20

# Output paths that the ECO's routes left short of sign-off's budget take
# SLVT twins of their cells, with no new wires (flow/common/eco_vt.tcl)
TOP_ECO_VT_MARGIN = 10

# Registers that launch hold paths still under 5 ps after the ECO's routes
# take slower twins, while the paths that they launch keep 30 ps of setup
TOP_ECO_VT_HOLD_MARGIN = 5
TOP_ECO_VT_HOLD_KEEP   = 30

# Register-to-register paths still under 5 ps after the ECO's routes take
# SLVT twins of their cells (clean build of commit 316e4d6: c0_sow to
# cand_ready at -3.2 ps in sign-off)
TOP_ECO_VT_SETUP_MARGIN = 5

# Drivers of signal nets over the libraries' slew limit (320 ps at SS)
# less 5% take SLVT twins (same build: ten C1 patch register nets up to
# 361 ps)
TOP_ECO_VT_SLEW_LIMIT  = 320
TOP_ECO_VT_SLEW_MARGIN = 5

# Hold at clk_core outputs: the flow's reference-register form read tok_x[3]
# and tok_data[242] 31.8 ps better than sign-off did (+31.25 against -0.55
# ps at FF, after the hold swaps above), so the flow's margin there is that
# difference and 5 ps more
TOP_ECO_VT_OUTPUT_HOLD_MARGIN = 37

# Port registers behind their clock's mean: sign-off allows 5% of the period
# (47.15 ps for clk_core, 125 ps for clk_fab), and the step speeds up the
# repeaters of a register's own clock branch to 10 ps under that. In the
# clean build of commit a7c71ad, a clk_fab register behind five repair
# repeaters read 126.2 ps at SS.
TOP_ECO_VT_PORT_LATE = clk_core 37.15 clk_fab 115

top-eco:
	rm -f $(TOP_ECO_SUM)
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_IN=5_3_fillcell.odb ECO_OUT=5_4_eco.odb ECO_DESIGN_MARGIN=$(TOP_ECO_DESIGN_MARGIN) \
	    ECO_MAX_WIRE_LENGTH=100 ECO_ALIGN_PINS='$(TOP_ECO_ALIGN_PINS)' \
	    PSE_FLOW_OUTPUT_MARGIN=$(TOP_ECO_OUTPUT_MARGIN) \
	    ECO_LATE_PINS='$(TOP_ECO_LATE_PINS)' ECO_LATE_PS=$(TOP_ECO_LATE_PS) ECO_LATE_KEEP_PS=$(TOP_ECO_LATE_KEEP) \
	    ECO_SKEW_PINS='$(TOP_ECO_SKEW_PINS)' ECO_HOLD_SETUP_MARGIN=$(TOP_ECO_HOLD_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_GRT_ALLOW_CONGESTION=$(TOP_ECO_GRT_ALLOW_CONGESTION) \
	    ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/top/eco_spread.tcl)
	grep -q 'ECO after routing' $(TOP_BUILD)/logs/base/5_4_eco.log
	$(MAKE) --no-print-directory top-eco-vt
	$(TOP_ECO_KEY) > $(TOP_ECO_SUM)

top-eco-vt:
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt \
	    ECO_IN=5_4_eco.odb ECO_VT_PHASE=list ECO_VT_LIST=$(CURDIR)/$(TOP_RESULTS)/5_5_eco_vt.txt \
	    ECO_VT_MARGIN_PS=$(TOP_ECO_VT_MARGIN) PSE_FLOW_OUTPUT_MARGIN=$(TOP_ECO_OUTPUT_MARGIN) \
	    ECO_VT_HOLD_MARGIN_PS=$(TOP_ECO_VT_HOLD_MARGIN) ECO_VT_HOLD_KEEP_PS=$(TOP_ECO_VT_HOLD_KEEP) \
	    ECO_VT_SETUP_MARGIN_PS=$(TOP_ECO_VT_SETUP_MARGIN) \
	    ECO_VT_SLEW_LIMIT_PS=$(TOP_ECO_VT_SLEW_LIMIT) ECO_VT_SLEW_MARGIN=$(TOP_ECO_VT_SLEW_MARGIN) \
	    ECO_VT_OUTPUT_HOLD_MARGIN_PS=$(TOP_ECO_VT_OUTPUT_HOLD_MARGIN) \
	    ECO_VT_PORT_LATE='$(TOP_ECO_VT_PORT_LATE)')
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_apply \
	    ECO_IN=5_4_eco.odb ECO_OUT=5_5_eco_vt.odb ECO_VT_PHASE=apply \
	    ECO_VT_LIST=$(CURDIR)/$(TOP_RESULTS)/5_5_eco_vt.txt)
	$(MAKE) --no-print-directory top-eco-last

# Last hold and slew repairs on the routed database (flow/common/eco_last.tcl):
# register inputs under 3 ps of hold get hold buffers at the pin, one for
# each 12 ps of the miss and eight at most (BUFx2 RVT, about 15 ps at FF), and drivers of nets over 320 ps less 3% a
# buffer beside them, where setup keeps 20 ps. In the second checkout of
# commit 9836b02 with the first two changes of commit 48d6d62, sign-off read
# hold -0.53 ps at the scan input of u_cfg_core.drop_count[0] and two pins
# at 330.8 and 322.2 ps behind SLVT C1 patch registers, which the SLVT step
# can no further repair.
TOP_ECO_LAST_IN  = 5_6_eco_clock.odb
TOP_ECO_LAST_OUT = 5_route.odb

# A clock branch that the tree left late as a whole, ahead of the hold and
# slew repairs, on the SLVT step's database (the same script, flow/common/
# eco_last.tcl, with ECO_LAST_CLOCK_ONLY). Sign-off holds each register on a
# port path within 5% of the period of its clock's mean arrival (47.15 ps
# for clk_core), and a buffer can only delay. In the clean build of commit
# 2365ced the tree's branch of free-running clk_core registers that serves
# the west end of the spine left clkbuf_2_1_0 at x = 182 um through five
# repeaters in a row, each the only load of its net, and its registers
# stood 37 to 78 ps behind the mean at SS: among them u_cand_in.c0_valid
# and u_ready.cand_ready, on a leaf of their own, at 70.5 ps (54.6 ps at
# FF). The SLVT step had swapped that leaf; every net above it clocks other
# registers too. The two wire repeaters of that row go, and its two tree
# buffers take their SLVT twins: the whole branch moves, so the paths
# inside it keep their common clock path. With placement parasitics for
# the changed nets, the two registers read 33.8 ps at SS and 39.9 ps at FF.
# Two other fixes were tried on the same database and left: a branch of
# their own for the two registers from the C0 clock gate's input, 23 ps at
# SS, lost the common clock path with their neighbours, and sign-off read
# u_select.c1_valid to u_ready.cand_ready at -53.8 ps; the same branch for
# the whole west part of the tree put u_drain.c2_remaining[0] to
# u_cfg_core.drop_count[27] at -15.5 ps. Taking out the row's third
# repeater as well left 52.9 ps at FF: the long wires, not the cells, set
# the arrival there.
TOP_ECO_CLOCK_BYPASS = wire9738 wire9741
TOP_ECO_CLOCK_SLVT   = clkbuf_2_1_0_clk_core_regs clkbuf_2_1_1_clk_core_regs

# Paths out of the tiles are timed here through the tile's Liberty view.
# On a trial top of the mended RTL, laid out against the tile's views
# before the tile's ECO, the worst such hold path at FF, from
# u_tile[14]/res_data[6] to u_result.tok_data[230], read +11.6 ps through
# the view and +2.0 ps in the flat timing of both netlists (make
# flat-timing): the view read 9.6 ps more. Their endpoints are repaired
# to 20 ps through the view (72 register inputs on that trial).
TOP_ECO_LAST_BLOCK_HOLD_MARGIN = 20

# The registers that the branch moves capture earlier. After the branch
# alone, sign-off's timing (read by the project's own STA session on the
# finished top) missed setup at SS from u_drain.c2_remaining[0] to
# u_cfg_core.drop_count[27] by 12.5 ps and from u_cand_in.c0_sow to
# u_ready.cand_ready by 1.8 ps: the drop counter's clock pins take a delay
# buffer of about 20 ps at SS (ECO_LAST_LATE_PINS, the registers that the
# first ECO stage skews, TOP_ECO_SKEW_PINS), and register paths under 5 ps
# take SLVT twins of their data cells. Hold buffers on
# setup paths under 20 ps go where the hold paths through them keep 27 ps
# (ECO_LAST_RECOVER). Before the move, u_cand_in.c0_at_least[7] to
# u_ready.cand_ready had 18.0 ps of setup in sign-off behind a hold buffer
# of 47.7 ps at SS.
TOP_ECO_LAST_ARGS = ECO_IN=$(TOP_ECO_LAST_IN) ECO_OUT=$(TOP_ECO_LAST_OUT) \
	ECO_LAST_PLAN=$(CURDIR)/$(TOP_RESULTS)/5_6_eco_last.txt ECO_LAST_RECOVER=1 \
	ECO_LAST_LATE_PINS='$(TOP_ECO_SKEW_PINS)' ECO_LAST_LATE_CELL=BUFx2_ASAP7_75t_R ECO_LAST_LATE_DELAY_PS=20 \
	ECO_LAST_SWAP_MARGIN_PS=5 \
	ECO_LAST_HOLD_MARGIN_PS=3 ECO_LAST_HOLD_STEP_PS=12 ECO_LAST_HOLD_MOST=8 ECO_LAST_HOLD_CELL=BUFx2_ASAP7_75t_R \
	ECO_LAST_BLOCK_HOLD_MARGIN_PS=$(TOP_ECO_LAST_BLOCK_HOLD_MARGIN) \
	ECO_LAST_SETUP_KEEP_PS=20 ECO_LAST_SLEW_LIMIT_PS=320 ECO_LAST_SLEW_MARGIN=3 \
	ECO_LAST_SLEW_CELL=BUFx4f_ASAP7_75t_SL

TOP_ECO_CLOCK_ARGS = ECO_IN=5_5_eco_vt.odb ECO_OUT=5_6_eco_clock.odb ECO_LAST_CLOCK_ONLY=1 \
	ECO_LAST_PLAN=$(CURDIR)/$(TOP_RESULTS)/5_6_eco_clock.txt \
	ECO_LAST_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_LAST_SLEW_CELL=BUFx4f_ASAP7_75t_SL \
	ECO_LAST_CLOCK_BYPASS='$(TOP_ECO_CLOCK_BYPASS)' ECO_LAST_CLOCK_SLVT='$(TOP_ECO_CLOCK_SLVT)'

top-eco-last:
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_last.tcl RUN_LOG_NAME_STEM=5_6_eco_clock \
	    ECO_LAST_PHASE=list $(TOP_ECO_CLOCK_ARGS))
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_last.tcl RUN_LOG_NAME_STEM=5_6_eco_clock_apply \
	    ECO_LAST_PHASE=apply $(TOP_ECO_CLOCK_ARGS))
	grep -q 'ECO last: \(nothing to repair\|after routing\)' $(TOP_BUILD)/logs/base/5_6_eco_clock_apply.log
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_last.tcl RUN_LOG_NAME_STEM=5_6_eco_last \
	    ECO_LAST_PHASE=list $(TOP_ECO_LAST_ARGS))
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_last.tcl RUN_LOG_NAME_STEM=5_6_eco_last_apply \
	    ECO_LAST_PHASE=apply $(TOP_ECO_LAST_ARGS))
	grep -q 'ECO last: \(nothing to repair\|after routing\)' $(TOP_BUILD)/logs/base/5_6_eco_last_apply.log

# The supply feed points that the power grid hook wrote go to the sign-off
# configuration (a generated file, committed)
top-final:
	$(call top_orfs,route)
	$(TOP_ECO_KEY) | cmp -s - $(TOP_ECO_SUM) || $(MAKE) --no-print-directory top-eco
	$(call top_orfs,finish)
	cp $(TOP_RESULTS)/power_sources.toml signoff/pse_top.power.toml
	CELLS_ODB=$(TOP_FINAL) openroad -exit -no_splash -log $(TOP_BUILD)/final_cells.txt \
	flow/common/report_cells.tcl

# Restart from a stage: make top-clean-floorplan top-place
top-clean-%:
	$(call top_orfs,clean_$*)

# ============================================================================
# Checks
# ============================================================================

top-check:
	TOP_ODB=$(TOP_PLACED) openroad -exit -no_splash scripts/check_floorplan_top.tcl

top-early:
	signoff run signoff/pse_top.toml --early $(TOP_PLACED) -j 4

# The tile's slow Liberty stands in for its netlist until both are routed
top-handoff:
	HANDOFF_ODB=$(TOP_PLACED) HANDOFF_TILE_LIB=build/pse_tile/views/pse_tile_slow.lib \
	openroad -exit -no_splash scripts/handoff_table.tcl

# One stage again without remaking what it reads: make top-do-cts
top-do-%:
	$(call top_orfs,do-$*)
