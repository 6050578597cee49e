# ============================================================================
# flat.mk  Flat timing of the routed top across the tile boundary
# ============================================================================

# scripts/flat_timing.tcl times every path that enters or leaves a tile,
# with both levels' netlists and each tile copy's SPEF, for setup and hold,
# one mode and one corner a session. The four sessions run side by side,
# and the target fails if any of them fails.

FLAT_TOP_V     ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF  ?= $(TOP_RESULTS)/6_final.spef
FLAT_TILE_V    ?= $(TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
FLAT_DIR       ?= build/flat_timing

# $(call flat_session,MODE,CORNER,SDC,DIR[,LOG PREFIX,TOP SPEF])
flat_session = FLAT_TOP_V=$(FLAT_TOP_V) FLAT_TOP_SPEF=$(if $(6),$(6),$(FLAT_TOP_SPEF)) \
	FLAT_TILE_V=$(FLAT_TILE_V) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) \
	sta -exit scripts/flat_timing.tcl > $(4)/$(if $(5),$(5)_)$(1)_$(2).log 2>&1

.PHONY: flat-timing flat-timing-bad

flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	status=0; pids=""; \
	for session in func:slow func:fast shift:slow shift:fast; do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    ( $(call flat_session,$${mode},$${corner},,$(FLAT_DIR)) ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in func_slow func_fast shift_slow shift_fast; do \
	    log=$(FLAT_DIR)/$$session.log; \
	    grep -E '^(Flat timing|Unannotated|Unconstrained|Tile pins|into the tiles|out of the tiles|FAIL|FLAT TIMING)' $$log; \
	    grep -q '^FLAT TIMING PASS' $$log || { echo "$$log: no pass"; status=1; }; \
	done; \
	exit $$status

# The bad inputs: the functional constraints with 600 ps of setup and 400
# ps of hold uncertainty, which no path across the tile boundary can meet,
# at both corners; and the top's SPEF without the wires of its 500th net
# (scripts/cut_spef.awk), at the fast corner. The target passes only when
# the first two sessions fail on negative slack and the third on a driver
# with a load and without parasitics.
FLAT_BAD_DIR = build/flat_timing_bad

flat-timing-bad:
	rm -rf $(FLAT_BAD_DIR)
	mkdir -p $(FLAT_BAD_DIR)
	awk -v cut=500 -f scripts/cut_spef.awk $(FLAT_TOP_SPEF) > $(FLAT_BAD_DIR)/top_cut.spef
	status=0; pids=""; \
	for corner in slow fast; do \
	    ( $(call flat_session,func,$$corner,tests/flat_timing/bad_func.sdc,$(FLAT_BAD_DIR)) ) & pids="$$pids $$!"; \
	done; \
	( $(call flat_session,func,fast,,$(FLAT_BAD_DIR),cut,$(FLAT_BAD_DIR)/top_cut.spef) ) & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid && status=1; done; \
	for corner in slow fast; do \
	    log=$(FLAT_BAD_DIR)/func_$$corner.log; \
	    grep -E '^(into|out of) the tiles|^FLAT TIMING' $$log; \
	    grep -q '^FLAT TIMING FAIL' $$log || { echo "$$log: the bad input did not fail"; status=1; }; \
	    grep -qE '^(into|out of) the tiles +(setup|hold) +-[0-9]' $$log || { echo "$$log: no negative slack printed"; status=1; }; \
	done; \
	log=$(FLAT_BAD_DIR)/cut_func_fast.log; \
	grep -E '^Unannotated|^FAIL|^FLAT TIMING' $$log; \
	grep -q '^FLAT TIMING FAIL' $$log || { echo "$$log: the bad input did not fail"; status=1; }; \
	grep -qE '^FAIL: [1-9][0-9]* drivers with a load have no parasitics' $$log || { echo "$$log: no driver without parasitics found"; status=1; }; \
	exit $$status
