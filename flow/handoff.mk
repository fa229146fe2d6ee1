# ===========================================================================
# handoff.mk : views of both levels for chip integration
# ===========================================================================
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func bist shift

handoff_names = $(1).gds $(1).lef $(HANDOFF_CORNERS:%=$(1).%.lib) $(1).v \
                $(HANDOFF_CORNERS:%=$(1).%.spef) $(HANDOFF_MODES:%=$(1).%.sdc)

HANDOFF_LEVELS    := btm_engine:btm_engine btm_top:btm_top
handoff_folder     = $(firstword $(subst :, ,$(1)))
handoff_name       = $(lastword $(subst :, ,$(1)))
HANDOFF_FILES     := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(call handoff_name,$(level))/,$(call handoff_names,$(call handoff_name,$(level)))))
HANDOFF_VIEW_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/%/views/$(corner).lib)

# A source that is missing or empty stops the copy
define handoff_copy
	@mkdir -p $(@D)
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
	cp $(1) $@
endef

# ---------------------------------------------------------------------------
# Views of one level
# ---------------------------------------------------------------------------
# GDS and netlist come from the final stage, LEF and Liberty from the rule
# that writes the level's views, and the parasitics from the final stage's
# extraction. The abstract LEF stands for all views of that rule.
define handoff_level
$(HANDOFF)/$(2)/$(2).gds: $(BUILD)/$(1)/8_final.gds
	$$(call handoff_copy,$$<)

$(HANDOFF)/$(2)/$(2).v: $(BUILD)/$(1)/8_final.v
	$$(call handoff_copy,$$<)

$(HANDOFF)/$(2)/$(2).lef: $(BUILD)/$(1)/views/abstract.lef
	$$(call handoff_copy,$$<)

$(HANDOFF)/$(2)/$(2).%.lib: $(BUILD)/$(1)/views/abstract.lef
	$$(call handoff_copy,$(BUILD)/$(1)/views/$$*.lib)

$(HANDOFF)/$(2)/$(2).%.spef: $(BUILD)/$(1)/8_final.odb
	$$(call handoff_copy,$(BUILD)/$(1)/8_final.$$*.spef)

# Each mode's SDC is written from the final database, so that its port
# budgets name this layout's reference register. Of the views that one rule
# writes together only the LEF is named, because make reruns that rule when
# more than one of them is asked for.
$(HANDOFF)/$(2)/$(2).%.sdc: $(BUILD)/$(1)/8_final.odb constraints/$(2).%.sdc constraints/$(2).ports.sdc \
  flow/handoff.tcl $$(CELL_FLOW_LEF) $$(filter-out $$(HANDOFF_VIEW_LIBS),$$(call macro_views,$(1)))
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "$(1) handoff $$*"
	@BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) CONSTRAINTS=$(2) MODE=$$* HANDOFF_SDC=$$@ CELL_LEF=$$(CELL_FLOW_LEF) \
	  MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_SLOW_LIBS="$$($(1)_MACRO_SLOW_LIBS)" \
	  MACRO_TYPICAL_LIBS="$$(call macro_typical_libs,$(1))" MACRO_FAST_LIBS="$$($(1)_MACRO_FAST_LIBS)" \
	  $$(PIN) openroad -no_init -no_splash -threads $$(NUM_CORES) -exit flow/handoff.tcl \
	  > $(BUILD)/$(1)/logs/handoff_$$*.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/handoff_$$*.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(call handoff_folder,$(level)),$(call handoff_name,$(level)))))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
$(HANDOFF)/manifest: $(HANDOFF_FILES) flow/manifest.py
	python3 flow/manifest.py $(HANDOFF) \
	  $(foreach level,$(HANDOFF_LEVELS),--database $(call handoff_name,$(level))=$(BUILD)/$(call handoff_folder,$(level))/8_final.odb) \
	  $(HANDOFF_FILES)

handoff: $(HANDOFF)/manifest
