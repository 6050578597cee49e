# ============================================================================
# Makefile  Build, check and sign-off targets of Biobio-PSE
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := help

include flow/tile.mk
include flow/top.mk
include flow/handoff.mk
include flow/cases.mk
include flow/equiv.mk
include flow/equiv_dot.mk
include flow/flat.mk

SIGNOFF_CORES ?= 6

.PHONY: help bench bench-tile bench-top coverage mutants mutants-tile ci ci-function ci-flow pictures

help:
	@echo "make bench      testbench at both levels through the sign-off tool"
	@echo "make coverage   line and branch coverage of the RTL at both levels"
	@echo "make ci         what CI runs: bench, mutants, tile flow to placement, early checks"
	@echo "make tile-place tile flow through detailed placement"
	@echo "make top-place  top flow through detailed placement"
	@echo "make handoff    views of both levels for the SoC, read back, into build/handoff"

# ============================================================================
# Function
# ============================================================================

bench: bench-tile bench-top

bench-tile:
	signoff run signoff/pse_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/pse_tile.bench

bench-top:
	signoff run signoff/pse_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/pse_top.bench

coverage:
	signoff run signoff/pse_tile.toml --only coverage -v -j $(SIGNOFF_CORES) --out build/coverage/pse_tile
	signoff run signoff/pse_top.toml --only coverage -v -j $(SIGNOFF_CORES) --out build/coverage/pse_top

mutants:
	signoff run signoff/pse_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/pse_top.mutants

mutants-tile:
	signoff run signoff/pse_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/pse_tile.mutants

# ============================================================================
# Continuous integration
# ============================================================================

ci-function: bench-tile bench-top
	$(MAKE) --no-print-directory coverage
	$(MAKE) --no-print-directory mutants
	$(MAKE) --no-print-directory mutants-tile
	$(MAKE) --no-print-directory xprop
	$(MAKE) --no-print-directory tile-cases

ci-flow:
	$(MAKE) --no-print-directory tile-place
	TILE_ODB=$(TILE_PLACED) openroad -exit -no_splash scripts/check_floorplan_tile.tcl
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory scan-paths
	$(MAKE) --no-print-directory scan-paths-bad
	signoff run signoff/pse_tile.toml --early $(TILE_PLACED) -j 4 --out build/signoff/pse_tile.early
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/pse_top.toml --early $(TOP_SYNTH) -j 4 --out build/signoff/pse_top.early

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-flow

# ============================================================================
# Layout pictures of the placed levels (generated, committed in runs/)
# ============================================================================

runs/%_place.png: build/%/results/base/3_place.odb
	PICTURE_ODB=$< PICTURE_BOXES=build/$*/place_boxes.txt openroad -exit -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/$*/place_boxes.txt $@ $(if $(filter pse_tile,$*),200,600)

# The routed top, fill left out
runs/%_final.png: build/%/results/base/6_final.odb
	PICTURE_ODB=$< PICTURE_BOXES=build/$*/final_boxes.txt openroad -exit -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/$*/final_boxes.txt $@ 600

pictures: runs/pse_tile_place.png runs/pse_top_place.png runs/pse_top_final.png

# ============================================================================
# Scan shift and reset simulation
# ============================================================================

# make scan-shift SCAN_ODB=build/pse_top/results/base/3_place.odb checks the
# top, with the tiles from SCAN_TILE_ODB
SCAN_ODB      ?= $(TILE_PLACED)
SCAN_TILE_ODB ?= $(TILE_PLACED)

.PHONY: scan-shift xprop scan-paths scan-paths-bad

# Proof that the shift paths are no functional paths, which the top's
# functional SDC declares false: make scan-paths PROVE_ODB=...
PROVE_ODB  ?= $(TILE_PLACED)
PROVE_LIBS  = $(foreach kind,SEQ INVBUF,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_*.lib*)))

scan-paths:
	PROVE_ODB=$(PROVE_ODB) PROVE_LIBS="$(PROVE_LIBS)" \
	openroad -exit -no_splash scripts/scan_paths/prove.tcl | tee build/scan_paths.log
	grep -q '^PROVE PASS' build/scan_paths.log

# The proof must fail on a scan cell whose next state reads SI with SE at 0,
# and on a functional output taken for a scan output: a register in the
# middle of a chain drives res_data[0] of the tile and cand_ready of the top
PROVE_BAD_OUT = $(if $(findstring pse_top,$(PROVE_ODB)),cand_ready,res_data\[0\])
scan-paths-bad:
	PROVE_ODB=$(PROVE_ODB) PROVE_LIBS="$(PROVE_LIBS) tests/cases/scan_paths/bad_scan_cells.lib" \
	openroad -exit -no_splash scripts/scan_paths/prove.tcl > build/scan_paths_bad.log || true
	cat build/scan_paths_bad.log
	grep -q '^PROVE FAIL: SDFHx1_ASAP7_75t_L: next state depends on SI' build/scan_paths_bad.log
	PROVE_ODB=$(PROVE_ODB) PROVE_LIBS="$(PROVE_LIBS)" PROVE_SCAN_OUT='$(PROVE_BAD_OUT)' \
	openroad -exit -no_splash scripts/scan_paths/prove.tcl > build/scan_paths_bad_out.log || true
	cat build/scan_paths_bad_out.log
	grep -q '^PROVE FAIL: .*not the end of a chain' build/scan_paths_bad_out.log

scan-shift:
	python3 scripts/scan_shift/scan_shift.py $(SCAN_ODB) $(SCAN_TILE_ODB)

xprop:
	python3 scripts/xprop/xprop.py
