# HAND-OFF SET
# The views, the GDS, the chains and the hold-buffer report gathered in one folder with a manifest, after the
# abstract and the timing models have passed the integration check.
HANDOFF_SET = $(BUILD)/handoff_set
INTEGRATION_DIR = $(CHECK_DIR)/integration

# CORNERS
# Every corner of the Makefile's table gets its own views session, parasitics and late and early models. The first
# typical corner's session writes the abstract, the netlist and the constraints.
INTEGRATION_CORNERS := $(CORNERS)
VIEWS_TYPICAL := $(firstword $(TYPICAL_CORNERS))
ifeq ($(VIEWS_TYPICAL),)
$(error the corner table has no typical corner, whose views session writes the abstract, netlist and constraints)
endif

# SPEED GRADES
# The one layout is sold at 75 MHz and 83.3 MHz, so the set carries the functional constraints of each grade, resolved
# by the typical views session. The models are written once, under the flow's SPEED_GRADE: their arcs are the same
# at both grades, and each model names the grade it was written under in its first line.
export SPEED_GRADES := 75 83
GRADE_SDC_FILES := $(foreach grade,$(SPEED_GRADES),$(DESIGN)_func_$(grade).sdc)
MODEL_FILES := $(foreach corner,$(INTEGRATION_CORNERS),$(DESIGN)_$(corner)_late.lib $(DESIGN)_$(corner)_early.lib)
VIEW_FILES := $(DESIGN).v $(DESIGN).lef $(GRADE_SDC_FILES) $(DESIGN)_shift.sdc $(MODEL_FILES) \
              $(foreach corner,$(INTEGRATION_CORNERS),$(DESIGN)_$(corner).spef)

.PHONY: handoff handoff-hold integration-check integration-check-bad integration-check-nolatency \
        integration-check-nominal

handoff: $(HANDOFF_SET)/MANIFEST.txt

# Options for the nested calls of make, such as -o on a final database that must be taken as it is.
HANDOFF_MAKE_FLAGS ?=

# LATE AND EARLY MODELS
# Each library in a session of its own, on the parasitics that the corner's session extracted, with the block's
# derates and, for the early library's input capacitance, its driving cells, which view_sdc.py writes beside the
# model SDC. The late library serves the top's setup analysis and the early one its hold analysis.
LATE_MODELS := $(foreach corner,$(INTEGRATION_CORNERS),$(BUILD)/handoff/$(DESIGN)_$(corner)_late.lib)
EARLY_MODELS := $(foreach corner,$(INTEGRATION_CORNERS),$(BUILD)/handoff/$(DESIGN)_$(corner)_early.lib)

$(LATE_MODELS): $(BUILD)/handoff/$(DESIGN)_%_late.lib: $(BUILD)/handoff/$(DESIGN)_%.lib \
        $(BUILD)/handoff/$(DESIGN)_model.sdc
	VIEW_CORNER=$* VIEW_BOUND=late $(PLACE_AND_ROUTE) -log $(BUILD)/logs/views_$*_late.log flow/views.tcl

$(EARLY_MODELS): $(BUILD)/handoff/$(DESIGN)_%_early.lib: $(BUILD)/handoff/$(DESIGN)_%.lib \
        $(BUILD)/handoff/$(DESIGN)_model.sdc
	VIEW_CORNER=$* VIEW_BOUND=early $(PLACE_AND_ROUTE) -log $(BUILD)/logs/views_$*_early.log flow/views.tcl

# VIEWS AND GDS
# The abstract, netlist and constraints come from the typical session, the parasitics from each corner's session
# and the models from their own.
$(foreach file,$(DESIGN).v $(DESIGN).lef $(GRADE_SDC_FILES) $(DESIGN)_shift.sdc,$(HANDOFF_SET)/$(file)): \
        $(BUILD)/handoff/$(DESIGN)_$(VIEWS_TYPICAL).lib
$(foreach corner,$(INTEGRATION_CORNERS),$(HANDOFF_SET)/$(DESIGN)_$(corner).spef): \
        $(HANDOFF_SET)/%.spef: $(BUILD)/handoff/%.lib
$(addprefix $(HANDOFF_SET)/,$(MODEL_FILES)): $(HANDOFF_SET)/%.lib: $(BUILD)/handoff/%.lib
$(addprefix $(HANDOFF_SET)/,$(VIEW_FILES)):
	mkdir -p $(HANDOFF_SET)
	test -s $(BUILD)/handoff/$(notdir $@) || { echo "handoff: $(BUILD)/handoff/$(notdir $@) is missing or empty"; exit 1; }
	cp $(BUILD)/handoff/$(notdir $@) $@

$(HANDOFF_SET)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	mkdir -p $(HANDOFF_SET)
	cp $< $@

# SCAN CHAINS
# Traced again in the netlist that is handed off, so the order matches it rather than the stitching stage.
$(HANDOFF_SET)/$(DESIGN)_scan_chains.txt: $(HANDOFF_SET)/$(DESIGN).v scripts/scan_chains.py
	mkdir -p $(INTEGRATION_DIR)
	python3 scripts/scan_chains.py $< $(BUILD)/reports/scan_chains.txt $(SCAN_CHAINS) $(INTEGRATION_DIR)/scan_chains.plusargs \
	    $(CELL_LEF) $(MACRO_LEFS) --description $@.tmp > $(INTEGRATION_DIR)/scan_chains.log \
	    || { cat $(INTEGRATION_DIR)/scan_chains.log; exit 1; }
	mv $@.tmp $@

# HOLD BUFFERS
# The report is rerun on the final stage at every hand-off, and what it leaves in the check folder is taken: the
# hold_buffers*.txt files written in this run (or those already there if the target found them up to date) with any
# hold_buffers*.csv table beside them, or else the log of this run without the tool's message lines.
handoff-hold: $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(HANDOFF_SET) $(CHECK_DIR)
	rm -f $(HANDOFF_SET)/$(DESIGN)_hold_buffers*
	touch $(CHECK_DIR)/handoff_hold.start
	$(MAKE) --no-print-directory $(HANDOFF_MAKE_FLAGS) hold-report
	found=$$(find $(CHECK_DIR) -maxdepth 1 -name 'hold_buffers*.txt' -newer $(CHECK_DIR)/handoff_hold.start); \
	[ -n "$$found" ] || found=$$(find $(CHECK_DIR) -maxdepth 1 -name 'hold_buffers*.txt'); \
	[ -z "$$found" ] || found="$$found $$(find $(CHECK_DIR) -maxdepth 1 -name 'hold_buffers*.csv')"; \
	if [ -n "$$found" ]; then \
	    for file in $$found; do cp $$file $(HANDOFF_SET)/$(DESIGN)_$$(basename $$file); done; \
	elif [ $(CHECK_DIR)/hold_report.log -nt $(CHECK_DIR)/handoff_hold.start ]; then \
	    grep -v '^\[' $(CHECK_DIR)/hold_report.log > $(HANDOFF_SET)/$(DESIGN)_hold_buffers.txt; \
	else \
	    echo "handoff: hold-report left no report in $(CHECK_DIR)"; exit 1; \
	fi

# INTEGRATION CHECK
# Each grade in a folder of its own, and each corner in sessions of its own. A small wrapper with a register at the
# top before each input and after each output is timed on the late and early models, then flat with its registers in
# the block's netlist, the corner's parasitics and the block's derates, and the models' setup and hold slack at every
# boundary pin must not exceed the flat slack by more than the tolerance. Then the pins and arcs of all corners are
# compared. The wrapper takes its clocks and uncertainty from the grade's functional constraints, its registers
# are balanced to the mean clock insertion that each corner's views session writes beside its model, and the top's
# derate applies to the wrapper alone.
INTEGRATION_VIEWS ?= $(HANDOFF_SET)
INTEGRATION_OUT ?= $(INTEGRATION_DIR)/handoff
INTEGRATION_INSERTION ?= $(BUILD)/handoff
INTEGRATION_LATENCY ?= balanced
INTEGRATION_DERATE ?= 0.05
INTEGRATION_TOLERANCE ?= 0.020
INTEGRATION_FLAT ?= yes
INSERTION_FILES := $(foreach corner,$(INTEGRATION_CORNERS),$(BUILD)/handoff/$(DESIGN)_$(corner)_insertion.txt)
INTEGRATION_GRADE_CHECKS := $(addprefix integration-check-,$(SPEED_GRADES))
INTEGRATION_ENV = INTEGRATION_VIEWS=$(INTEGRATION_VIEWS) INTEGRATION_OUT=$(INTEGRATION_OUT)/$* INTEGRATION_GRADE=$* \
                  INTEGRATION_INSERTION=$(INTEGRATION_INSERTION) INTEGRATION_LATENCY=$(INTEGRATION_LATENCY) \
                  INTEGRATION_DERATE=$(INTEGRATION_DERATE) INTEGRATION_TOLERANCE=$(INTEGRATION_TOLERANCE)

$(INSERTION_FILES): $(BUILD)/handoff/$(DESIGN)_%_insertion.txt: $(BUILD)/handoff/$(DESIGN)_%.lib
	test -s $@ || { echo "handoff: the $* views session wrote no $@"; exit 1; }

.PHONY: $(INTEGRATION_GRADE_CHECKS)
integration-check: $(INTEGRATION_GRADE_CHECKS)

$(INTEGRATION_GRADE_CHECKS): integration-check-%: $(addprefix $(HANDOFF_SET)/,$(VIEW_FILES)) $(INSERTION_FILES) \
        | sram_views
	$(call need,TECH_LEF)
	rm -rf $(INTEGRATION_OUT)/$*
	mkdir -p $(INTEGRATION_OUT)/$*
	failed=0; \
	for corner in $(INTEGRATION_CORNERS); do \
	    $(INTEGRATION_ENV) INTEGRATION_CORNER=$$corner \
	    $(CHECK_OPENROAD) scripts/integration_check.tcl > $(INTEGRATION_OUT)/$*/$$corner.log 2>&1 \
	        || { grep -v '^\[' $(INTEGRATION_OUT)/$*/$$corner.log | grep -v '^INTEGRATION' | tail -30; failed=1; }; \
	    grep '^INTEGRATION' $(INTEGRATION_OUT)/$*/$$corner.log; \
	    [ $(INTEGRATION_FLAT) = yes ] || continue; \
	    if [ ! -s $(INTEGRATION_OUT)/$*/boundary_$$corner.txt ]; then \
	        echo "INTEGRATION FAIL: grade $*, $$corner: the model run wrote no boundary slack, so nothing was timed flat"; \
	        failed=1; continue; \
	    fi; \
	    $(INTEGRATION_ENV) INTEGRATION_CORNER=$$corner \
	    $(CHECK_OPENROAD) scripts/integration_flat.tcl > $(INTEGRATION_OUT)/$*/flat_$$corner.log 2>&1 \
	        || { grep -v '^\[' $(INTEGRATION_OUT)/$*/flat_$$corner.log | grep -v '^INTEGRATION' | tail -30; failed=1; }; \
	    grep '^INTEGRATION' $(INTEGRATION_OUT)/$*/flat_$$corner.log \
	        || { echo "INTEGRATION FAIL: grade $*, $$corner: the flat run reported nothing"; failed=1; }; \
	done; \
	[ $$failed = 0 ]
	$(INTEGRATION_ENV) INTEGRATION_COMPARE="$(INTEGRATION_CORNERS)" \
	    $(CHECK_OPENROAD) scripts/integration_check.tcl > $(INTEGRATION_OUT)/$*/compare.log 2>&1 \
	    || { grep -v '^\[' $(INTEGRATION_OUT)/$*/compare.log | tail -30; exit 1; }
	grep '^INTEGRATION' $(INTEGRATION_OUT)/$*/compare.log
	echo "INTEGRATION speed grade $*, outline $(OUTLINE), build $(BUILD), views $(INTEGRATION_VIEWS)," \
	    "commit $$(git rev-parse --short HEAD)" \
	    > $(INTEGRATION_OUT)/$*/summary.txt
	cat $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_OUT)/$*/$(corner).log $(INTEGRATION_OUT)/$*/flat_$(corner).log) \
	    $(INTEGRATION_OUT)/$*/compare.log | grep '^INTEGRATION' >> $(INTEGRATION_OUT)/$*/summary.txt

# The three targets below run the check at one grade, the flow's by default.
BAD_GRADE ?= $(SPEED_GRADE)

# A copy of the views with one output pin renamed in the first fast corner's late model must fail the check, and fail
# on that pin.
BAD_PIN ?= host_tx_valid
BAD_CORNER := $(firstword $(FAST_CORNERS))
integration-check-bad: $(addprefix $(HANDOFF_SET)/,$(VIEW_FILES))
	rm -rf $(INTEGRATION_DIR)/bad_views
	mkdir -p $(INTEGRATION_DIR)/bad_views
	cp $(addprefix $(HANDOFF_SET)/,$(filter-out %.spef,$(VIEW_FILES))) $(INTEGRATION_DIR)/bad_views
	sed -i '0,/pin *( *"\?$(BAD_PIN)"\? *)/s//pin ($(BAD_PIN)_renamed)/' $(INTEGRATION_DIR)/bad_views/$(DESIGN)_$(BAD_CORNER)_late.lib
	grep -q '$(BAD_PIN)_renamed' $(INTEGRATION_DIR)/bad_views/$(DESIGN)_$(BAD_CORNER)_late.lib
	if $(MAKE) --no-print-directory $(HANDOFF_MAKE_FLAGS) integration-check-$(BAD_GRADE) \
	        INTEGRATION_VIEWS=$(INTEGRATION_DIR)/bad_views \
	        INTEGRATION_OUT=$(INTEGRATION_DIR)/bad INTEGRATION_FLAT=no > $(INTEGRATION_DIR)/bad.log 2>&1; then \
	    echo "integration-check-bad: the check passed a $(BAD_CORNER) model with $(BAD_PIN) renamed"; exit 1; \
	fi
	grep '^INTEGRATION FAIL' $(INTEGRATION_DIR)/bad.log | head -10
	grep -q '^INTEGRATION FAIL.*$(BAD_PIN)' $(INTEGRATION_DIR)/bad.log
	echo "integration-check-bad: at grade $(BAD_GRADE), the check failed on the pin renamed at $(BAD_CORNER), as it must"

# Without the block's insertion at the wrapper's registers the check must fail, and fail on hold.
integration-check-nolatency: $(addprefix $(HANDOFF_SET)/,$(VIEW_FILES)) $(INSERTION_FILES)
	mkdir -p $(INTEGRATION_DIR)
	if $(MAKE) --no-print-directory $(HANDOFF_MAKE_FLAGS) integration-check-$(BAD_GRADE) \
	        INTEGRATION_LATENCY=none INTEGRATION_FLAT=no \
	        INTEGRATION_OUT=$(INTEGRATION_DIR)/nolatency > $(INTEGRATION_DIR)/nolatency.log 2>&1; then \
	    echo "integration-check-nolatency: the check passed a wrapper clocked without the block's insertion"; exit 1; \
	fi
	grep '^INTEGRATION.*\(worst\|FAIL\)' $(INTEGRATION_DIR)/nolatency.log
	grep -q '^INTEGRATION FAIL: .*misses hold' $(INTEGRATION_DIR)/nolatency.log
	echo "integration-check-nolatency: at grade $(BAD_GRADE), the check failed on hold, as it must"

# The nominal models, written without the block's derates as release 1.1 handed them off, stand in for both the late
# and the early library of each corner. The comparison with the flat timing must reject them as optimistic.
NOMINAL_MODELS := $(foreach corner,$(INTEGRATION_CORNERS),$(BUILD)/handoff/$(DESIGN)_$(corner).lib)
integration-check-nominal: $(addprefix $(HANDOFF_SET)/,$(VIEW_FILES)) $(NOMINAL_MODELS) $(INSERTION_FILES)
	rm -rf $(INTEGRATION_DIR)/nominal_views
	mkdir -p $(INTEGRATION_DIR)/nominal_views
	cp $(addprefix $(HANDOFF_SET)/,$(filter-out %.lib,$(VIEW_FILES))) $(INTEGRATION_DIR)/nominal_views
	for corner in $(INTEGRATION_CORNERS); do \
	    for bound in late early; do \
	        model=$(INTEGRATION_DIR)/nominal_views/$(DESIGN)_$${corner}_$$bound.lib; \
	        sed "0,/^library *( *$(DESIGN)_$$corner *)/s//library ($(DESIGN)_$${corner}_$$bound)/" \
	            $(BUILD)/handoff/$(DESIGN)_$$corner.lib > $$model; \
	        grep -q "^library ($(DESIGN)_$${corner}_$$bound)" $$model || { echo "$$model: library not renamed"; exit 1; }; \
	    done; \
	done
	if $(MAKE) --no-print-directory $(HANDOFF_MAKE_FLAGS) integration-check-$(BAD_GRADE) \
	        INTEGRATION_VIEWS=$(INTEGRATION_DIR)/nominal_views \
	        INTEGRATION_OUT=$(INTEGRATION_DIR)/nominal > $(INTEGRATION_DIR)/nominal.log 2>&1; then \
	    echo "integration-check-nominal: the check passed models written without the block's derates"; exit 1; \
	fi
	grep '^INTEGRATION \(.*pessimism\|FAIL\)' $(INTEGRATION_DIR)/nominal.log | head -20
	grep -q '^INTEGRATION FAIL: .*the models are optimistic' $(INTEGRATION_DIR)/nominal.log
	echo "integration-check-nominal: at grade $(BAD_GRADE), the check rejected the models without derate as optimistic," \
	    "as it must"

# MANIFEST
# It names the commit, so it is written only from a work tree that matches it, runs/ aside, and only after the
# integration check has failed on each of the three bad inputs above.
INTEGRATION_BAD_INPUTS := integration-check-bad integration-check-nolatency integration-check-nominal
$(HANDOFF_SET)/MANIFEST.txt: $(addprefix $(HANDOFF_SET)/,$(VIEW_FILES) $(DESIGN).gds $(DESIGN)_scan_chains.txt) \
        handoff-hold integration-check $(INTEGRATION_BAD_INPUTS) scripts/handoff_manifest.py scripts/corner_table.py
	rm -f $(HANDOFF_SET)/integration_check*.txt $@
	for grade in $(SPEED_GRADES); do \
	    cp $(INTEGRATION_OUT)/$$grade/summary.txt $(HANDOFF_SET)/integration_check_$$grade.txt || exit 1; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF_SET) --design $(DESIGN) --outline $(OUTLINE) --build $(BUILD) \
	    --grades $(SPEED_GRADES) --flow-grade $(SPEED_GRADE)

# PORT TABLES
# The pins of the final layout by edge, and the setup and hold slack left at each port group in both modes, one
# session for each grade at each corner. Neither target rebuilds the layout it reads.
PORT_STAGE ?= final
PORT_CORNERS := $(CORNERS)
PORT_SPEF_DIR ?= $(BUILD)/$(PORT_STAGE)/spef
PORT_COMMIT = $(shell git rev-parse --short HEAD)
.PHONY: pin-table port-report spare-table

pin-table:
	test -f $(BUILD)/$(PORT_STAGE)/$(DESIGN).def || { echo "pin-table: no $(BUILD)/$(PORT_STAGE)/$(DESIGN).def"; exit 1; }
	mkdir -p $(CHECK_DIR)
	python3 scripts/pin_table.py $(BUILD)/$(PORT_STAGE)/$(DESIGN).def --commit $(PORT_COMMIT) > $(CHECK_DIR)/pins.rst.tmp
	mv $(CHECK_DIR)/pins.rst.tmp $(CHECK_DIR)/pins.rst

# The spare groups with their positions; the table is written only if every group is whole, fixed and tied off.
spare-table: | sram_views
	test -f $(BUILD)/$(PORT_STAGE)/$(DESIGN).def || { echo "spare-table: no $(BUILD)/$(PORT_STAGE)/$(DESIGN).def"; exit 1; }
	mkdir -p $(CHECK_DIR)
	python3 scripts/spare_table.py $(BUILD)/$(PORT_STAGE)/$(DESIGN).def $(CELL_LEF) $(MACRO_LEFS) --commit $(PORT_COMMIT) \
	    > $(CHECK_DIR)/spares.rst.tmp
	mv $(CHECK_DIR)/spares.rst.tmp $(CHECK_DIR)/spares.rst

port-report:
	$(call need,TECH_LEF)
	$(call need,PLACE_AND_ROUTE)
	test -f $(BUILD)/$(PORT_STAGE)/$(DESIGN).odb || { echo "port-report: no $(BUILD)/$(PORT_STAGE)/$(DESIGN).odb"; exit 1; }
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/port_margins.rst $(CHECK_DIR)/port_margins_*.txt
	for grade in $(SPEED_GRADES); do \
	    for corner in $(PORT_CORNERS); do \
	        SPEED_GRADE=$$grade PORT_CORNER=$$corner PORT_DB=$(BUILD)/$(PORT_STAGE)/$(DESIGN).odb PORT_SPEF_DIR=$(PORT_SPEF_DIR) \
	        PORT_MARGINS=$(CHECK_DIR)/port_margins_$${grade}_$$corner.txt \
	            $(PLACE_AND_ROUTE) scripts/port_report.tcl > $(CHECK_DIR)/port_margins_$${grade}_$$corner.log 2>&1 \
	            || { grep -v '^\[' $(CHECK_DIR)/port_margins_$${grade}_$$corner.log | tail -20; \
	                 echo "port-report: grade $$grade at $$corner failed"; exit 1; }; \
	        grep '^port margins' $(CHECK_DIR)/port_margins_$${grade}_$$corner.log; \
	    done; \
	done
	PORT_GRADES="$(SPEED_GRADES)" PORT_CORNERS="$(PORT_CORNERS)" PORT_MARGINS_PATTERN=$(CHECK_DIR)/port_margins_%s_%s.txt \
	PORT_COMMIT=$(PORT_COMMIT) PORT_TABLE=$(CHECK_DIR)/port_margins.rst tclsh scripts/port_report.tcl
	cat $(CHECK_DIR)/port_margins.rst

# The two tables join the hand-off set, taken from the check folder after each target has run again.
$(HANDOFF_SET)/$(DESIGN)_pins.rst: pin-table
	mkdir -p $(HANDOFF_SET)
	cp $(CHECK_DIR)/pins.rst $@

$(HANDOFF_SET)/$(DESIGN)_port_margins.rst: port-report
	mkdir -p $(HANDOFF_SET)
	cp $(CHECK_DIR)/port_margins.rst $@

$(HANDOFF_SET)/MANIFEST.txt: $(HANDOFF_SET)/$(DESIGN)_pins.rst $(HANDOFF_SET)/$(DESIGN)_port_margins.rst

# DOCUMENT TABLES
# The pin table, the port margins and the spare groups for the integration notes, as written by the reports above;
# this copies the present ones into doc/generated/, to be committed with the layout that they describe.
.PHONY: doc-tables
doc-tables: pin-table port-report spare-table
	cp $(CHECK_DIR)/pins.rst doc/generated/$(CONFIG_NAME)_pins.rst
	cp $(CHECK_DIR)/port_margins.rst doc/generated/$(CONFIG_NAME)_port_margins.rst
	cp $(CHECK_DIR)/spares.rst doc/generated/$(CONFIG_NAME)_spares.rst
