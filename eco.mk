# ECO
# Release 1.2 is a metal-only change on the routed database of release 1.1. The frozen RTL, bench and flow stay as
# they are: the patches in eco/ are applied to copies under $(ECO_BUILD)/src, and the ECO script edits a copy of
# the final layout.
ECO_BUILD := build/eco
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES))
ECO_SOURCE_DIR := $(ECO_BUILD)/src
ECO_RTL_FILES = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SOURCE_DIR)/$(file),$(file)))
ECO_FINAL := $(ECO_BUILD)/final/$(DESIGN)

# The ECO's rules stand only in the make of release 1.1's build. The sub-makes that synthesize, check and hand off
# in the ECO's folder leave them out, since there the flow's own rules name the same files.
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/design.json

$(ECO_BUILD)/stamps/sources: FORCE
	@scripts/content_hash.sh $@ $(ECO_PATCHES) $(ECO_PATCHED) scripts/eco_design.py design.json

# PATCHED SOURCES
$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/sources
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp --parents $(ECO_PATCHED) $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SOURCE_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE_DIR) $@ $(ECO_PATCHED)

# SYNTHESIS OF THE PATCHED RTL
# The reference for equivalence: the same script and settings as release 1.1, on the patched copies.
.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" synth

# LAYOUT
# Release 1.1's final database is the start. The edit session reconnects the spare cells and clears the wires of
# the nets whose pins changed, the routing session routes those nets alone, and their wiring is spliced into the
# edited DEF, which the last session reads as the ECO's final stage. The spare flop stays off the scan chains, so
# the chain description is release 1.1's.
ECO_START := $(BUILD)/final/$(DESIGN).odb
ECO_START_SPEF := $(BUILD)/final/spef/$(DESIGN)_typical.spef
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_LAYOUT_INPUTS = $(ECO_START) $(ECO_START_SPEF) $(BUILD)/reports/scan_chains.txt eco/irq_test.tcl eco/route.tcl eco/finish.tcl scripts/def_splice.py $(BACKEND_SETUP)

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_FINAL).odb
eco-gds: $(ECO_FINAL).gds

$(ECO_BUILD)/stamps/layout: $(ECO_START) FORCE | sram_views
	@scripts/content_hash.sh $@ $(ECO_LAYOUT_INPUTS)

$(ECO_FINAL).odb: $(ECO_BUILD)/stamps/layout
	rm -rf $(ECO_LAYOUT) $(ECO_BUILD)/final
	mkdir -p $(ECO_LAYOUT)/scratch $(ECO_BUILD)/logs
	ECO_START_DB=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_TYPICAL_LIB=$(TYPICAL_LIB) ECO_SDC=$(FUNC_SDC) \
	ECO_NET_LIST=$(ECO_LAYOUT)/nets.txt ECO_EDIT_DEF=$(ECO_LAYOUT)/edit.def \
	    $(PLACE_AND_ROUTE) -log $(ECO_BUILD)/logs/eco_edit.log eco/irq_test.tcl
	ECO_EDIT_DEF=$(ECO_LAYOUT)/edit.def ECO_NET_LIST=$(ECO_LAYOUT)/nets.txt ECO_SCRATCH=$(ECO_LAYOUT)/scratch \
	    $(PLACE_AND_ROUTE) -log $(ECO_BUILD)/logs/eco_route.log eco/route.tcl
	python3 scripts/def_splice.py $(ECO_LAYOUT)/edit.def $(ECO_LAYOUT)/scratch/routed.def $(ECO_LAYOUT)/nets.txt \
	    $(ECO_LAYOUT)/$(DESIGN).def
	BUILD=$(ECO_BUILD) ECO_SPLICED_DEF=$(ECO_LAYOUT)/$(DESIGN).def ECO_SCRATCH=$(ECO_LAYOUT)/scratch \
	    $(PLACE_AND_ROUTE) -log $(ECO_BUILD)/logs/eco_finish.log eco/finish.tcl
	cp $(BUILD)/reports/scan_chains.txt $(ECO_BUILD)/reports/scan_chains.txt

$(ECO_FINAL).gds: $(ECO_FINAL).odb scripts/merge_gds.py $(MACRO_LEFS) $(LAYER_TECH)
	$(GDS_PYTHON) scripts/merge_gds.py $(LAYER_TECH) $(ECO_FINAL).def $(ECO_FINAL).partial.gds \
	    --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --gds $(abspath $(CELL_GDS) $(MACRO_GDS))
	mv $(ECO_FINAL).partial.gds $@

# EQUIVALENCE
# The ECO netlist against the patched RTL, with the synthesis stages of the patched RTL as hints.
.PHONY: eco-equiv
eco-equiv: $(ECO_FINAL).odb eco-synth
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_NETLIST=$(ECO_FINAL).v \
	    -o $(ECO_BUILD)/place/$(DESIGN).odb equiv


# LAYER COMPARISON
# The XOR of 1.2's GDS against 1.1's, layer by layer, for the specification's table of changed masks.
.PHONY: eco-layers
eco-layers: $(ECO_BUILD)/reports/layer_diff.txt

$(ECO_BUILD)/reports/layer_diff.txt: $(BUILD)/final/$(DESIGN).gds $(ECO_FINAL).gds scripts/layer_diff.py
	$(GDS_PYTHON) scripts/layer_diff.py $(BUILD)/final/$(DESIGN).gds $(ECO_FINAL).gds > $@.partial
	mv $@.partial $@

# HAND-OFF
# Release 1.2's hand-off set comes from the ECO's final database. The flow's own rules for that folder's layout
# must never run, so every call of make below takes those files as they are.
ECO_KEEP = -o $(ECO_FINAL).odb -o $(ECO_FINAL).def -o $(ECO_FINAL).gds
.PHONY: eco-handoff
eco-handoff: eco-layout eco-gds
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) HANDOFF_MAKE_FLAGS="$(ECO_KEEP)" $(ECO_KEEP) handoff

include eco/tests.mk

endif
