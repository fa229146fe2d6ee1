# ===========================================================================
# eco.mk : the top's functional ECO on spare cells
# ===========================================================================
# The released base keeps its RTL, bench and model in rtl/, tb/, model/ and
# tests/. The ECO's changes to them stand as patches in eco/, applied in
# name order to a copy under the build folder. The copy's design.json names
# its files from the project's root, as sign-off reads them.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl tb model tests

$(BUILD)/eco/source.sum: FORCE
	$(call digest,design.json $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f | sort))

$(ECO_SRC)/design.json: $(BUILD)/eco/source.sum
	@echo "eco sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) design.json $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	  root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
	  local = lambda path: root + "/" + path if path.split("/")[0] in sys.argv[2:] else path; \
	  design["files"] = [local(path) for path in design["files"]]; \
	  design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = [local(path) for path in design["bench"]["data"]]; \
	  design["model"] = local(design["model"]); \
	  json.dump(design, open(root + "/design.json", "w"), indent=2)' $(ECO_SRC) $(ECO_TREES)

eco-source: $(ECO_SRC)/design.json

# ---------------------------------------------------------------------------
# Resynthesis
# ---------------------------------------------------------------------------
# The changed RTL is synthesised as the base was, for the equivalence check
# of the changed layout.
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(btm_top_RTL))

$(BUILD)/synth/eco/btm_top.sum: $(ECO_SRC)/design.json FORCE
	$(call digest,flow/synth.tcl $(ECO_RTL),$(btm_top_BLACKBOXES) $(btm_top_SEPARATE_REGISTERS))

$(BUILD)/synth/eco/btm_top.v: $(BUILD)/synth/eco/btm_top.sum
	@echo "btm_top_eco synthesis"
	@TOP=btm_top SYNTH_DIR=$(BUILD)/synth/eco RTL_FILES="$(ECO_RTL)" BLACKBOXES="$(btm_top_BLACKBOXES)" \
	  SYNTH_LIB=$(SLOW_LIB) MACRO_LIBS=$(SRAM_LIB) DONT_USE="$(DONT_USE)" \
	  SEPARATE_REGISTERS="$(btm_top_SEPARATE_REGISTERS)" SYNTH_PERIOD_PS=12500 \
	  $(PIN) yosys -q -l $(BUILD)/synth/eco/btm_top.log -c flow/synth.tcl \
	  || { tail -40 $(BUILD)/synth/eco/btm_top.log; exit 1; }

# ---------------------------------------------------------------------------
# Change on the routed base
# ---------------------------------------------------------------------------
# The ECO'd top is a level of its own, btm_top_eco, with the base's views,
# constraints and layers. Its database comes from the base's final one by
# spare_eco.tcl and then takes the base's final stage and GDS rules.
ECO_HOOKUP := eco/engine_off.tcl
ECO_PATCH  := eco/engine_off.v

btm_top_eco_DESIGN      = btm_top
btm_top_eco_SDC         = $(btm_top_SDC)
btm_top_eco_CHAINS      = $(btm_top_CHAINS)
btm_top_eco_MACRO_LEFS  = $(btm_top_MACRO_LEFS)
btm_top_eco_MACRO_SLOW_LIBS    = $(btm_top_MACRO_SLOW_LIBS)
btm_top_eco_MACRO_TYPICAL_LIBS = $(btm_top_MACRO_TYPICAL_LIBS)
btm_top_eco_MACRO_FAST_LIBS    = $(btm_top_MACRO_FAST_LIBS)
btm_top_eco_MACRO_GDS   = $(btm_top_MACRO_GDS)
btm_top_eco_TOP_LAYER   = $(btm_top_TOP_LAYER)

$(BUILD)/btm_top_eco/patch.tcl: $(ECO_PATCH) flow/eco_patch.py
	@mkdir -p $(@D)
	python3 flow/eco_patch.py $(ECO_PATCH) engine_off_patch $@

$(BUILD)/btm_top_eco/spare_eco.sum: $(BUILD)/btm_top/8_final.odb $(BUILD)/btm_top_eco/patch.tcl FORCE
	$(call digest,$(BUILD)/btm_top/8_final.odb $(BUILD)/btm_top_eco/patch.tcl flow/common.tcl \
	  flow/spare_eco.tcl $(ECO_HOOKUP))

# A static pattern, so that the stage's commands know the level by its stem
$(BUILD)/btm_top_eco/7_eco.odb: $(BUILD)/%/7_eco.odb: $(BUILD)/%/spare_eco.sum
	$(call openroad,spare_eco,BASE_DIR=$(BUILD)/btm_top ECO_HOOKUP=$(ECO_HOOKUP))

$(BUILD)/btm_top_eco/8_final.gds: $(btm_top_MACRO_GDS)

btm_top_eco-finish: $(BUILD)/btm_top_eco/8_final.odb
btm_top_eco-gds:    $(BUILD)/btm_top_eco/8_final.gds

.PHONY: eco-source btm_top_eco-finish btm_top_eco-gds
