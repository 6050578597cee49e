# ============================================================================
# equiv.mk  Equivalence of the tile with release 1.0
# ============================================================================

# make equiv-tile EQUIV_TILE_RTL=folder checks another copy of rtl/tile
EQUIV_TILE_REVISION ?= a11a709
EQUIV_TILE_RTL      ?= rtl/tile
EQUIV_TILE_BUILD    ?= build/equiv_tile

.PHONY: equiv-tile equiv-tile-port

equiv-tile:
	EQUIV_KEEP=$(EQUIV_TILE_BUILD)/stages \
	scripts/equiv_tile/equiv_tile.sh $(EQUIV_TILE_REVISION) $(EQUIV_TILE_RTL)

equiv-tile-port:
	EQUIV_KEEP=$(EQUIV_TILE_BUILD)/ports \
	scripts/equiv_tile/port.sh $(EQUIV_TILE_REVISION) $(EQUIV_TILE_RTL)
