# SPARES, BASE LAYERS AND THE RELEASED ABSTRACT
# Checks of the final layout added with release 2.0. The base-layer digests and the abstracts of
# release 5.0 of both products are kept in views/.
BASE_LAYERS = $(VIEWS_KEPT)/$(VIEW_CELL).base_layers
BASE_LAYERS_DIR := $(BUILD)/base_layers
BASE_LAYERS_VERSIONS = $(BASE_LAYERS_DIR)/versions.txt
RELEASED_LEF = views/release_5.0/$(VIEW_CELL).lef
SPARES_DEF ?= $(FINAL_DEF)
SPARES_USED ?=

.PHONY: check-spares base-layers check-base-layers check-abstract-release check-spares-selftest

# SPARE FIELD
# After an ECO, SPARES_USED names the list of the spares that it has put to use.
check-spares: $(SPARES_DEF)
	$(PYTHON) scripts/check_spares.py --def $(SPARES_DEF) $(if $(SPARES_USED),--used $(SPARES_USED))

# BASE LAYERS
# The versions are taken afresh on every call, so a check shows the tools at hand beside those
# stored with the digest.
base-layers: $(FINAL_DEF)
	@mkdir -p $(BASE_LAYERS_DIR)
	@$(TOOL_VERSIONS) > $(BASE_LAYERS_VERSIONS)
	$(PYTHON) scripts/base_layers.py write --def $(FINAL_DEF) --versions $(BASE_LAYERS_VERSIONS) --out $(BASE_LAYERS)

check-base-layers: $(FINAL_DEF)
	@mkdir -p $(BASE_LAYERS_DIR)
	@$(TOOL_VERSIONS) > $(BASE_LAYERS_VERSIONS)
	$(PYTHON) scripts/base_layers.py check --def $(FINAL_DEF) --digest $(BASE_LAYERS) --versions $(BASE_LAYERS_VERSIONS)

# RELEASED ABSTRACT
# Each product's abstract must equal its own of release 5.0 below the header. The base's equals
# that of 3.0 and 1.1 there, and the derivative's was held to the base's in 5.0: the same signal
# pins in the same order, edge, layer and shape, and the same supply straps with the same
# margins, while pin x and strap length follow its width.
check-abstract-release: $(VIEWS_DIR)/$(VIEW_CELL).lef $(FINAL_DEF) $(RELEASED_LEF)
	$(PYTHON) scripts/check_abstract.py --lef $(VIEWS_DIR)/$(VIEW_CELL).lef --def $(FINAL_DEF) --reference $(RELEASED_LEF)

# SELF-TEST
# The spare check's self-test cuts a cluster out of a layout with spares, so it needs one. It
# does not ask make to build it. The other two checks test themselves in signoff-own-selftest.
check-spares-selftest:
	$(PYTHON) scripts/check_spares.py --self-test --def $(SPARES_DEF) $(if $(SPARES_USED),--used $(SPARES_USED))
