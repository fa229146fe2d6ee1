# ===========================================================================
# eco_source.mk : patched copy of the sources for the functional ECO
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

.PHONY: eco-source
