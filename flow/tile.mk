# ============================================================================
# tile.mk  Build targets of the hardened tile
# ============================================================================

include flow/common/orfs.mk

TILE_BUILD   = build/pse_tile
TILE_RESULTS = $(TILE_BUILD)/results/base
TILE_VIEWS   = $(TILE_BUILD)/views
TILE_PLACED  = $(TILE_RESULTS)/3_place.odb
TILE_FINAL   = $(TILE_RESULTS)/6_final.odb

tile_orfs   = $(call orfs,tile,pse_tile,$(1))
tile_report = CELLS_ODB=$(1) openroad -exit -no_splash -log $(TILE_BUILD)/$(2) \
	flow/common/report_cells.tcl

.PHONY: tile-synth tile-units tile-eco-vt tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-check tile-early tile-views

# ============================================================================
# Stages
# ============================================================================

tile-synth:
	$(call tile_orfs,synth)
	$(call tile_report,$(TILE_RESULTS)/1_synth.odb,synth_cells.txt)

# Cells by unit: a second synthesis in which each unit keeps its module
# and the compressors are flattened into their parents. The kept edges add
# the inverters that the flat tile absorbs, so only the units' shares
# compare with the flat total.
TILE_UNITS_RTLIL = build/pse_tile_units/results/base/1_1_yosys_canonicalize.rtlil
TILE_UNIT_MODULES = pse_tile_dot* pse_tile_scale* pse_tile_position* pse_tile_round* pse_tile_tables*

tile-units:
	rm -rf build/pse_tile_units
	$(call orfs,tile,pse_tile_units,do-yosys-canonicalize)
	yosys -q -p 'read_rtlil $(TILE_UNITS_RTLIL); setattr -mod -set keep_hierarchy 1 $(TILE_UNIT_MODULES); write_rtlil $(TILE_UNITS_RTLIL)'
	$(call orfs,tile,pse_tile_units,do-yosys)
	python3 scripts/unit_cells.py build/pse_tile_units/reports/base/synth_stat.txt | tee build/pse_tile_units/unit_cells.txt

tile-floorplan:
	$(call tile_orfs,floorplan)

tile-place:
	$(call tile_orfs,place)
	$(call tile_report,$(TILE_PLACED),place_cells.txt)

tile-cts:
	$(call tile_orfs,cts)

tile-grt:
	$(call tile_orfs,grt)

tile-route:
	$(call tile_orfs,route)

# Timing ECO on the routed tile: reads the route stage's 5_3_fillcell.odb
# and writes 5_route.odb, which the finish stage reads. It runs again
# only when the content of its inputs changes: the routed database, the
# ECO scripts and their settings (TILE_ECO_KEY, defined below them).
TILE_ECO_IN  = $(TILE_RESULTS)/5_3_fillcell.odb
TILE_ECO_SUM = $(TILE_RESULTS)/5_4_eco.input.sha1

tile-eco: ORFS_CORES = 6
tile-eco:
	rm -f $(TILE_ECO_SUM)
	$(call tile_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_IN=5_3_fillcell.odb ECO_OUT=5_4_eco.odb)
	grep -q 'ECO after routing' $(TILE_BUILD)/logs/base/5_4_eco.log
	$(MAKE) --no-print-directory tile-eco-vt
	$(TILE_ECO_KEY) > $(TILE_ECO_SUM)

# The ECO routes every net again, and its routes moved the positional read
# of the clean build of commit 0ea24d3 from +8.3 ps before its repair to
# -11.0 ps after (x_0[5] to x_entry_1[2], the launching register 55 ps
# behind the free clock's mean on a repaired leaf wire). Paths still under
# 20 ps then take SLVT twins of their data cells, which share footprint and
# pins, so no wire changes (flow/common/eco_vt.tcl, as at the top). Port
# registers more than 10 ps under sign-off's port skew bound (47.15 ps)
# after the clock's mean get SLVT twins of the repeaters of their own leaf.
# The stages from here on load the SLVT libraries.
TILE_VT_ALL      = ASAP7_USE_VT="LVT RVT SLVT"
TILE_ECO_VT_ARGS = ECO_VT_MARGIN_PS=20 ECO_VT_SETUP_MARGIN_PS=20 \
	ECO_VT_HOLD_MARGIN_PS=5 ECO_VT_HOLD_KEEP_PS=30 ECO_VT_OUTPUT_HOLD_MARGIN_PS=5 \
	ECO_VT_SLEW_LIMIT_PS=320 ECO_VT_SLEW_MARGIN=5 \
	ECO_VT_PORT_LATE='clk_core 37.15' PORT_REG_INPUTS='bc_* cfg_* rst_n'

tile-eco-vt:
	$(call tile_orfs,run $(TILE_VT_ALL) RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt \
	    ECO_IN=5_4_eco.odb ECO_VT_PHASE=list ECO_VT_LIST=$(CURDIR)/$(TILE_RESULTS)/5_5_eco_vt.txt $(TILE_ECO_VT_ARGS))
	$(call tile_orfs,run $(TILE_VT_ALL) RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_apply \
	    ECO_IN=5_4_eco.odb ECO_OUT=5_route.odb ECO_VT_PHASE=apply \
	    ECO_VT_LIST=$(CURDIR)/$(TILE_RESULTS)/5_5_eco_vt.txt)
	grep -q 'ECO VT: [0-9]* cells swapped' $(TILE_BUILD)/logs/base/5_5_eco_vt_apply.log

# One sum over the ECO's inputs
TILE_ECO_SCRIPTS = flow/common/eco.tcl flow/common/eco_vt.tcl flow/common/procs.tcl flow/common/port_regs.tcl
TILE_ECO_KEY = { cat $(TILE_ECO_IN) $(TILE_ECO_SCRIPTS); echo '$(subst ',,$(subst ",,$(TILE_VT_ALL) $(TILE_ECO_VT_ARGS)))'; } | sha1sum

# ORFS writes the KLayout technology file, with the cell LEFs of the Vt
# flavours in use, when the first GDS merge needs it, and keeps it. In the
# checkout of commit 0ea24d3, whose tile was finished before the Vt step
# existed, the file lacked the SLVT LEF, so the merge after the step drew
# the 18 SLVT cells as empty dummies, and the tile's sign-off failed DRC
# and LVS ("not at its place in the GDS"). A file without the SLVT LEF is
# written again.
TILE_LYT = $(TILE_BUILD)/objects/base/klayout.lyt

tile-final:
	$(call tile_orfs,route)
	$(TILE_ECO_KEY) | cmp -s - $(TILE_ECO_SUM) || $(MAKE) --no-print-directory tile-eco
	if [ -f $(TILE_LYT) ] && ! grep -q 'asap7sc7p5t_28_SL_1x' $(TILE_LYT); then rm -f $(TILE_LYT); fi
	$(call tile_orfs,finish $(TILE_VT_ALL))
	$(call tile_report,$(TILE_FINAL),final_cells.txt)

# Restart from a stage: make tile-clean-floorplan tile-place
tile-clean-%:
	$(call tile_orfs,clean_$*)

# ============================================================================
# Checks
# ============================================================================

tile-check: tile-place
	TILE_ODB=$(TILE_PLACED) openroad -exit -no_splash scripts/check_floorplan_tile.tcl

tile-early: tile-place
	signoff run signoff/pse_tile.toml --early $(TILE_PLACED)

# ============================================================================
# Abstract views for the top
# ============================================================================

# From the routed tile once it exists, else from the placed one
TILE_VIEW_ODB = $(if $(wildcard $(TILE_FINAL)),$(TILE_FINAL),$(TILE_PLACED))

# The views are written into a folder of their own, and a view replaces
# the one in TILE_VIEWS only where its content differs. The top's ORFS
# stages depend on the tile's LEF and Liberty by date, so views written
# again with the same content made a second make signoff in one checkout
# rebuild the whole top from its synthesis (an identical rebuild, as the
# databases' checksums showed, of about 100 minutes).
TILE_VIEWS_NEW = $(TILE_BUILD)/views.new

tile-views:
	rm -rf $(TILE_VIEWS_NEW)
	mkdir -p $(TILE_VIEWS) $(TILE_VIEWS_NEW)
	for corner in slow typ fast; do \
	    VIEW_ODB=$(TILE_VIEW_ODB) VIEW_ROUTED=$(if $(wildcard $(TILE_FINAL)),1,0) \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS_NEW) \
	    openroad -exit -no_splash -log $(TILE_VIEWS_NEW)/views_$$corner.log \
	    flow/tile/views.tcl || exit 1; \
	done
	for view in $(TILE_VIEWS_NEW)/*; do \
	    cmp -s $$view $(TILE_VIEWS)/$${view##*/} || cp $$view $(TILE_VIEWS)/ || exit 1; \
	done
	rm -rf $(TILE_VIEWS_NEW)

# One stage again without remaking what it reads: make tile-do-cts
tile-do-%:
	$(call tile_orfs,do-$*)
