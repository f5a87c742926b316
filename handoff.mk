# HAND-OFF SET
# The views, the GDS, the chains and the hold-buffer report gathered in one folder with a manifest, after the
# abstract and the timing models have passed the integration check.
HANDOFF_SET = $(BUILD)/handoff_set
INTEGRATION_DIR = $(CHECK_DIR)/integration
INTEGRATION_CORNERS := slow typical fast
VIEW_FILES := $(DESIGN).v $(DESIGN).lef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
              $(foreach corner,$(INTEGRATION_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef)

.PHONY: handoff handoff-hold integration-check integration-check-bad integration-check-nolatency

handoff: $(HANDOFF_SET)/MANIFEST.txt

# VIEWS AND GDS
# The abstract, netlist and constraints come from the typical session, the models and parasitics from each
# corner's own.
$(foreach file,$(DESIGN).v $(DESIGN).lef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc,$(HANDOFF_SET)/$(file)): \
        $(BUILD)/handoff/$(DESIGN)_typical.lib
$(foreach corner,$(INTEGRATION_CORNERS),$(HANDOFF_SET)/$(DESIGN)_$(corner).spef): \
        $(HANDOFF_SET)/%.spef: $(BUILD)/handoff/%.lib
$(addprefix $(HANDOFF_SET)/,$(VIEW_FILES)):
	mkdir -p $(HANDOFF_SET)
	test -s $(BUILD)/handoff/$(notdir $@) || { echo "handoff: $(BUILD)/handoff/$(notdir $@) is missing or empty"; exit 1; }
	cp $(BUILD)/handoff/$(notdir $@) $@

$(HANDOFF_SET)/$(DESIGN)_slow.lib $(HANDOFF_SET)/$(DESIGN)_typical.lib $(HANDOFF_SET)/$(DESIGN)_fast.lib: \
        $(HANDOFF_SET)/%.lib: $(BUILD)/handoff/%.lib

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
	$(MAKE) --no-print-directory hold-report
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
# Each corner in a session of its own, then the pins and arcs of the three corners against each other. The wrapper's
# registers are balanced to the mean clock insertion that each corner's views session writes beside its model, and
# the top's derate applies to every arc.
INTEGRATION_VIEWS ?= $(HANDOFF_SET)
INTEGRATION_OUT ?= $(INTEGRATION_DIR)/handoff
INTEGRATION_INSERTION ?= $(BUILD)/handoff
INTEGRATION_LATENCY ?= balanced
INTEGRATION_DERATE ?= 0.05
INSERTION_FILES := $(foreach corner,$(INTEGRATION_CORNERS),$(BUILD)/handoff/$(DESIGN)_$(corner)_insertion.txt)

$(INSERTION_FILES): $(BUILD)/handoff/$(DESIGN)_%_insertion.txt: $(BUILD)/handoff/$(DESIGN)_%.lib
	test -s $@ || { echo "handoff: the $* views session wrote no $@"; exit 1; }

integration-check: $(addprefix $(HANDOFF_SET)/,$(VIEW_FILES)) $(INSERTION_FILES)
	$(call need,TECH_LEF)
	rm -rf $(INTEGRATION_OUT)
	mkdir -p $(INTEGRATION_OUT)
	failed=0; \
	for corner in $(INTEGRATION_CORNERS); do \
	    INTEGRATION_VIEWS=$(INTEGRATION_VIEWS) INTEGRATION_OUT=$(INTEGRATION_OUT) INTEGRATION_CORNER=$$corner \
	    INTEGRATION_INSERTION=$(INTEGRATION_INSERTION) INTEGRATION_LATENCY=$(INTEGRATION_LATENCY) \
	    INTEGRATION_DERATE=$(INTEGRATION_DERATE) \
	    $(CHECK_OPENROAD) scripts/integration_check.tcl > $(INTEGRATION_OUT)/$$corner.log 2>&1 \
	        || { grep -v '^\[' $(INTEGRATION_OUT)/$$corner.log | grep -v '^INTEGRATION' | tail -30; failed=1; }; \
	    grep '^INTEGRATION' $(INTEGRATION_OUT)/$$corner.log; \
	done; \
	[ $$failed = 0 ]
	INTEGRATION_VIEWS=$(INTEGRATION_VIEWS) INTEGRATION_OUT=$(INTEGRATION_OUT) INTEGRATION_COMPARE="$(INTEGRATION_CORNERS)" \
	    $(CHECK_OPENROAD) scripts/integration_check.tcl > $(INTEGRATION_OUT)/compare.log 2>&1 \
	    || { grep -v '^\[' $(INTEGRATION_OUT)/compare.log | tail -30; exit 1; }
	grep '^INTEGRATION' $(INTEGRATION_OUT)/compare.log
	cat $(foreach corner,$(INTEGRATION_CORNERS) compare,$(INTEGRATION_OUT)/$(corner).log) | grep '^INTEGRATION' \
	    > $(INTEGRATION_OUT)/summary.txt

# A copy of the views with one output pin renamed in the fast model must fail the check, and fail on that pin.
BAD_PIN ?= host_tx_valid
integration-check-bad: $(addprefix $(HANDOFF_SET)/,$(VIEW_FILES))
	rm -rf $(INTEGRATION_DIR)/bad_views
	mkdir -p $(INTEGRATION_DIR)/bad_views
	cp $(addprefix $(HANDOFF_SET)/,$(filter-out %.spef,$(VIEW_FILES))) $(INTEGRATION_DIR)/bad_views
	sed -i '0,/pin *( *"\?$(BAD_PIN)"\? *)/s//pin ($(BAD_PIN)_renamed)/' $(INTEGRATION_DIR)/bad_views/$(DESIGN)_fast.lib
	grep -q '$(BAD_PIN)_renamed' $(INTEGRATION_DIR)/bad_views/$(DESIGN)_fast.lib
	if $(MAKE) --no-print-directory integration-check INTEGRATION_VIEWS=$(INTEGRATION_DIR)/bad_views \
	        INTEGRATION_OUT=$(INTEGRATION_DIR)/bad > $(INTEGRATION_DIR)/bad.log 2>&1; then \
	    echo "integration-check-bad: the check passed a model with $(BAD_PIN) renamed"; exit 1; \
	fi
	grep '^INTEGRATION FAIL' $(INTEGRATION_DIR)/bad.log | head -10
	grep -q '^INTEGRATION FAIL.*$(BAD_PIN)' $(INTEGRATION_DIR)/bad.log
	echo "integration-check-bad: the check failed on the renamed pin, as it must"

# Without the block's insertion at the wrapper's registers the check must fail, and fail on hold.
integration-check-nolatency: $(addprefix $(HANDOFF_SET)/,$(VIEW_FILES)) $(INSERTION_FILES)
	mkdir -p $(INTEGRATION_DIR)
	if $(MAKE) --no-print-directory integration-check INTEGRATION_LATENCY=none \
	        INTEGRATION_OUT=$(INTEGRATION_DIR)/nolatency > $(INTEGRATION_DIR)/nolatency.log 2>&1; then \
	    echo "integration-check-nolatency: the check passed a wrapper clocked without the block's insertion"; exit 1; \
	fi
	grep '^INTEGRATION.*\(worst\|FAIL\)' $(INTEGRATION_DIR)/nolatency.log
	grep -q '^INTEGRATION FAIL: .*misses hold' $(INTEGRATION_DIR)/nolatency.log
	echo "integration-check-nolatency: the check failed on hold, as it must"

# MANIFEST
$(HANDOFF_SET)/MANIFEST.txt: $(addprefix $(HANDOFF_SET)/,$(VIEW_FILES) $(DESIGN).gds $(DESIGN)_scan_chains.txt) \
        handoff-hold integration-check scripts/handoff_manifest.py
	cp $(INTEGRATION_OUT)/summary.txt $(HANDOFF_SET)/integration_check.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_SET) --design $(DESIGN) --build $(BUILD)

# PORT TABLES
# The pins of the final layout by edge, and the setup and hold slack left at each port group in both modes, one
# session a corner. Neither target rebuilds the layout it reads.
PORT_STAGE ?= final
PORT_CORNERS := ss tt ff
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
	rm -f $(CHECK_DIR)/port_margins.rst $(foreach corner,$(PORT_CORNERS),$(CHECK_DIR)/port_margins_$(corner).txt)
	for corner in $(PORT_CORNERS); do \
	    PORT_CORNER=$$corner PORT_DB=$(BUILD)/$(PORT_STAGE)/$(DESIGN).odb PORT_SPEF_DIR=$(PORT_SPEF_DIR) \
	    PORT_MARGINS=$(CHECK_DIR)/port_margins_$$corner.txt \
	        $(PLACE_AND_ROUTE) scripts/port_report.tcl > $(CHECK_DIR)/port_margins_$$corner.log 2>&1 \
	        || { grep -v '^\[' $(CHECK_DIR)/port_margins_$$corner.log | tail -20; echo "port-report: $$corner failed"; exit 1; }; \
	    grep '^port margins' $(CHECK_DIR)/port_margins_$$corner.log; \
	done
	PORT_CORNERS="$(PORT_CORNERS)" PORT_MARGINS_PATTERN=$(CHECK_DIR)/port_margins_%s.txt PORT_COMMIT=$(PORT_COMMIT) \
	PORT_TABLE=$(CHECK_DIR)/port_margins.rst tclsh scripts/port_report.tcl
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
	cp $(CHECK_DIR)/pins.rst doc/generated/$(DESIGN)_pins.rst
	cp $(CHECK_DIR)/port_margins.rst doc/generated/$(DESIGN)_port_margins.rst
	cp $(CHECK_DIR)/spares.rst doc/generated/$(DESIGN)_spares.rst
