# ============================================================================
# signoff.mk  Full build to GDS and sign-off of both levels
# ============================================================================

SIGNOFF_RUN_CORES ?= 8

# Wall time of each stage, in seconds, for the build record
SIGNOFF_TIMES = build/signoff_times.txt
timed = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start ))" >> $(SIGNOFF_TIMES)

.PHONY: signoff signoff-tile signoff-top layout-tile layout-top signoff-checks

# The top is placed against the routed tile's views, so the tile is
# finished and its views written before the top starts.
layout-tile:
	mkdir -p build
	$(call timed,tile-final,$(MAKE) -j 1 --no-print-directory tile-final)
	$(call timed,tile-views,$(MAKE) -j 1 --no-print-directory tile-views)

layout-top: layout-tile
	$(call timed,top-final,$(MAKE) -j 1 --no-print-directory top-final)

signoff-tile: layout-tile
	$(call timed,signoff-tile,signoff run signoff/pse_tile.toml -j $(SIGNOFF_RUN_CORES) --record --out build/signoff/pse_tile)

# The top's run reads the tile's report for its levels check, so it starts
# only when the tile's run has ended
signoff-top: layout-top signoff-tile
	$(call timed,signoff-top,signoff run signoff/pse_top.toml -j $(SIGNOFF_RUN_CORES) --record --out build/signoff/pse_top)

# Each check runs, and the target fails if any of them fails
signoff-checks:
	status=0; \
	TILE_ODB=$(TILE_FINAL) openroad -exit -no_splash scripts/check_floorplan_tile.tcl || status=1; \
	TOP_ODB=$(TOP_FINAL) openroad -exit -no_splash scripts/check_floorplan_top.tcl || status=1; \
	HANDOFF_TOP_V=$(TOP_RESULTS)/6_final.v HANDOFF_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	HANDOFF_TILE_V=$(TILE_RESULTS)/6_final.v HANDOFF_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
	    sta -exit scripts/handoff_table.tcl || status=1; \
	HANDOFF_ODB=$(TOP_FINAL) HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
	HANDOFF_TILE_LIB=$(TILE_VIEWS)/pse_tile_slow.lib \
	    openroad -exit -no_splash scripts/handoff_table.tcl || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(TOP_FINAL) SCAN_TILE_ODB=$(TILE_FINAL) || status=1; \
	$(MAKE) --no-print-directory scan-paths PROVE_ODB=$(TILE_FINAL) || status=1; \
	$(MAKE) --no-print-directory scan-paths PROVE_ODB=$(TOP_FINAL) || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory tile-cases || status=1; \
	$(MAKE) --no-print-directory equiv-tile || status=1; \
	python3 scripts/check_targets.py || status=1; \
	exit $$status

# The tile's sign-off run goes beside the top's layout, the top's after both,
# and the project's own checks run whatever their verdicts
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-tile signoff-top || status=1; \
	$(call timed,signoff-checks,$(MAKE) --no-print-directory signoff-checks) || status=1; \
	exit $$status
