# ============================================================================
# signoff.mk  Full build to GDS and sign-off of both levels
# ============================================================================

SIGNOFF_RUN_CORES ?= 8

.PHONY: signoff signoff-tile signoff-top layout-tile layout-top

# The top is placed against the routed tile's views, so the tile is
# finished and its views written before the top starts.
layout-tile:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-views

layout-top: layout-tile
	$(MAKE) --no-print-directory top-final

signoff-tile: layout-tile
	signoff run signoff/pse_tile.toml -j $(SIGNOFF_RUN_CORES) --out build/signoff/pse_tile

signoff-top: layout-top
	signoff run signoff/pse_top.toml -j $(SIGNOFF_RUN_CORES) --out build/signoff/pse_top

signoff: signoff-tile signoff-top
	TILE_ODB=$(TILE_FINAL) openroad -exit -no_splash scripts/check_floorplan_tile.tcl
	TOP_ODB=$(TOP_FINAL) openroad -exit -no_splash scripts/check_floorplan_top.tcl
	HANDOFF_TOP_V=$(TOP_RESULTS)/6_final.v HANDOFF_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	HANDOFF_TILE_V=$(TILE_RESULTS)/6_final.v HANDOFF_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
	sta -exit scripts/handoff_table.tcl
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(TOP_FINAL) SCAN_TILE_ODB=$(TILE_FINAL)
	$(MAKE) --no-print-directory scan-paths PROVE_ODB=$(TILE_FINAL)
	$(MAKE) --no-print-directory scan-paths PROVE_ODB=$(TOP_FINAL)
	$(MAKE) --no-print-directory xprop
	python3 scripts/check_targets.py
