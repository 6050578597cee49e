# ============================================================================
# equiv_dot.mk  Algebraic proof of the tile's dot product
# ============================================================================

# make equiv-dot EQUIV_DOT_RTL=folder checks another copy of rtl/tile
EQUIV_DOT_RTL        ?= rtl/tile
EQUIV_DOT_REVISION   ?= a11a709
EQUIV_DOT_BUILD      ?= build/equiv_dot
EQUIV_DOT_TIME_LIMIT ?= 300

.PHONY: equiv-dot

equiv-dot:
	EQUIV_KEEP=$(EQUIV_DOT_BUILD) EQUIV_TIME_LIMIT=$(EQUIV_DOT_TIME_LIMIT) \
	timeout 1800 scripts/equiv_dot/equiv_dot.sh $(EQUIV_DOT_RTL) $(EQUIV_DOT_REVISION)
