# ============================================================================
# orfs.mk  ORFS invocation shared by the tile and top targets
# ============================================================================

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point to OpenROAD-flow-scripts' flow folder)
endif

# ASAP7's platform file overwrites DONT_USE_CELLS, so the list is passed on
# make's command line. DFFHQx4 has no scan twin and would escape scan
# replacement.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS_CORES = 8

# $(call orfs,FLOW,DESIGN,TARGETS): ORFS targets with flow/FLOW/config.mk,
# built in build/DESIGN. ORFS runs one job at a time: its 2_floorplan.sdc
# needs 2_1_floorplan.sdc, which only the floorplan step writes, and under a
# parent's job server (make -j 2 ci) make looked for that file before the
# step had run and stopped ("No rule to make target").
orfs = $(MAKE) -C $(FLOW_HOME) -j 1 --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(2) \
	RESULTS_DIR=$(CURDIR)/build/$(2)/results/base \
	LOG_DIR=$(CURDIR)/build/$(2)/logs/base \
	REPORTS_DIR=$(CURDIR)/build/$(2)/reports/base \
	OBJECTS_DIR=$(CURDIR)/build/$(2)/objects/base \
	NUM_CORES=$(ORFS_CORES) \
	DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	$(3)
