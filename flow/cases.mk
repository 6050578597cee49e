# ============================================================================
# cases.mk  Directed datapath cases of the tile
# ============================================================================

# make tile-cases TILE_CASES_RTL=folder runs the same cases on another copy
# of rtl/, one that holds tile/ and common/
TILE_CASES_RTL   ?= rtl
TILE_CASES_BUILD ?= build/tile_cases

TILE_CASES_SOURCES = scripts/xprop/ICGx1_ASAP7_75t_R.v \
	$(TILE_CASES_RTL)/common/pse_clock_gate.sv \
	$(sort $(wildcard $(TILE_CASES_RTL)/tile/*.sv)) \
	tests/cases/tile_datapath/pse_tile_cases_tb.sv

.PHONY: tile-cases

tile-cases:
	test -f $(TILE_CASES_RTL)/tile/pse_tile.sv
	rm -rf $(TILE_CASES_BUILD)
	mkdir -p $(TILE_CASES_BUILD)
	iverilog -g2012 -s pse_tile_cases_tb -o $(TILE_CASES_BUILD)/cases.vvp $(TILE_CASES_SOURCES)
	vvp -n $(TILE_CASES_BUILD)/cases.vvp > $(TILE_CASES_BUILD)/simulate.log; \
	status=$$?; cat $(TILE_CASES_BUILD)/simulate.log; exit $$status
	grep -q '^CASES PASS' $(TILE_CASES_BUILD)/simulate.log
