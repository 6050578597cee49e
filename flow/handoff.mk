# ============================================================================
# handoff.mk  Views of both levels for SoC integration
# ============================================================================

HANDOFF         ?= build/handoff
HANDOFF_JOBS    ?= 3
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_PYTHON   = $(or $(PYTHON_EXE),python3)
HANDOFF_TIMES    = $(HANDOFF)/times.txt

# Wall time of each step, in seconds
handoff_timed = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start ))" >> $(HANDOFF_TIMES)

# One OpenROAD session a corner, on one thread each, so that HANDOFF_JOBS
# bounds the cores
handoff_openroad = openroad -threads 1 -exit -no_splash

.PHONY: handoff handoff-views handoff-check

# ============================================================================
# Views of one level: $(1) the level, $(2) the macros it holds
# ============================================================================

define handoff_level
$(1)_HANDOFF_FINAL = build/$(1)/results/base/6_final
$(1)_HANDOFF_MACRO_LIBS = $(foreach macro,$(2),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(macro)/$(macro)_%.lib))

$(HANDOFF)/$(1)/$(1).%: build/$(1)/results/base/6_final.%
	mkdir -p $$(@D)/logs
	$$(call handoff_timed,$(1).$$*,cp $$< $$@)

$(HANDOFF)/$(1)/$(1).lef: build/$(1)/results/base/6_final.odb scripts/handoff/lef.tcl
	mkdir -p $$(@D)/logs
	$$(call handoff_timed,$(1).lef,HANDOFF_ODB=$$< HANDOFF_OUT=$$@ \
	    $(handoff_openroad) -log $$(@D)/logs/$(1)_lef.log scripts/handoff/lef.tcl)

$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/results/base/6_final.odb build/$(1)/results/base/6_final.spef \
        constraints/$(1)_func.sdc scripts/handoff/views.tcl scripts/handoff/common.tcl scripts/handoff/liberty.tcl \
        $(foreach macro,$(2),$(HANDOFF)/$(macro)/$(macro)_%.lib)
	mkdir -p $$(@D)/logs
	$$(call handoff_timed,$(1)_$$*.lib,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$* \
	    HANDOFF_ODB=$$($(1)_HANDOFF_FINAL).odb HANDOFF_SPEF=$$($(1)_HANDOFF_FINAL).spef \
	    HANDOFF_MACRO_LIBS="$$(filter $(HANDOFF)/%.lib,$$^)" \
	    HANDOFF_OUT=$$@ HANDOFF_ARRIVAL=$$(@D)/logs/$(1)_$$*.arrival \
	    $(handoff_openroad) -log $$(@D)/logs/$(1)_$$*.log scripts/handoff/views.tcl)

# The constraints as sign-off read them where a sign-off run of this
# database and SDC wrote them, else from a session that reads the SDC as
# sign-off does (scripts/handoff/constraints.py says which in each file)
$(HANDOFF)/$(1)/$(1)_%.sdc: build/$(1)/results/base/6_final.odb build/$(1)/results/base/6_final.spef \
        $(HANDOFF_MODES:%=constraints/$(1)_%.sdc) scripts/handoff/constraints.py scripts/handoff/constraints.tcl \
        scripts/handoff/common.tcl $$($(1)_HANDOFF_MACRO_LIBS)
	mkdir -p $$(@D)/logs
	$$(call handoff_timed,$(1)_$$*.sdc,python3 scripts/handoff/constraints.py $(1) $$* \
	    --odb $$($(1)_HANDOFF_FINAL).odb --spef $$($(1)_HANDOFF_FINAL).spef --out $$@ \
	    --macro-libs "$$(filter %_$$(lastword $$(subst _, ,$$*)).lib,$$($(1)_HANDOFF_MACRO_LIBS))")

HANDOFF_VIEWS += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .spef .lef $(HANDOFF_CORNERS:%=_%.lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(mode)_%.sdc)))
endef

$(eval $(call handoff_level,pse_tile,))
$(eval $(call handoff_level,pse_top,pse_tile))

# ============================================================================
# Targets
# ============================================================================

handoff:
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF_TIMES)
	$(call handoff_timed,views,$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views)
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_VIEWS)

# Every view read back by the tool that uses it, then the pin and port summary
handoff-check:
	$(call handoff_timed,readback,PYTHON_EXE=$(HANDOFF_PYTHON) python3 scripts/handoff/readback.py $(HANDOFF) --jobs $(HANDOFF_JOBS))
	$(call handoff_timed,summary,python3 scripts/handoff/summary.py $(HANDOFF) > /dev/null)
	cat $(HANDOFF)/summary.txt
