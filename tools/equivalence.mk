# SETTINGS
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 300
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/place/$(DESIGN).v
EQUIV_STAGES = $(BUILD)/synth/stages
EQUIV_CLOCKS := core_clk axi_clk rmii_ref aon_clk scan_clk
EQUIV_SCAN_OUTPUTS := scan_out

# The checker refuses paths through a symbolic link, and build/ is one.
EQUIV_LIBS = $(realpath $(SLOW_LIB) $(MACRO_LIBS))
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

.PHONY: equiv
equiv: $(BUILD)/place/$(DESIGN).odb $(MACRO_LIBS)
# fresh work folder, inputs one level below
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	test -s $(EQUIV_NETLIST) || { echo "equiv: $(EQUIV_NETLIST) is missing"; exit 1; }
	test -s $(EQUIV_STAGES)/hints.lec || { echo "equiv: $(EQUIV_STAGES) is missing, rerun synthesis"; exit 1; }

# reference without the scan outputs
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	    --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/$(DESIGN)_ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# netlist copy with the scan outputs turned into inner wires
	perl -0pe 's{^module (\w+) \((.*?)\);}{"module $$1 (" . join(",", grep { !/^\s*($(subst $(equiv_space),|,$(EQUIV_SCAN_OUTPUTS)))$$/ } split(/,/, $$2)) . ");"}sme;' \
	    -e 's{^(\s*)output ((?:\[\d+:\d+\] )?(?:$(subst $(equiv_space),|,$(EQUIV_SCAN_OUTPUTS)));)}{$$1wire $$2}mg' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/$(DESIGN)_net.v
	! grep -En '^\s*output .*\b($(subst $(equiv_space),|,$(EQUIV_SCAN_OUTPUTS)))\b' $(EQUIV_DIR)/in/$(DESIGN)_net.v

# synthesis stages as hints
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages

# job
# Several clocks need control_rule off, so glitches and clock crossings are left to the sign-off checks. The
# reference holds x where the RTL reads past the end of an array, hence golden_x dont_care.
	{ echo "input_paths:"; \
	  echo "  - ['in/$(DESIGN)_ref.v', 'in/$(DESIGN)_ref.v.boxes']"; \
	  echo "  - ['in/$(DESIGN)_net.v', 'in/$(DESIGN)_ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/job.yaml

# check, in the real folder
	cd "$$(realpath $(EQUIV_DIR))" && $(CHECK_EQUIVALENCE) job.yaml > run.log 2>&1; \
	status=$$?; tail -15 run.log; \
	if [ $$status -ne 0 ]; then echo "equiv: exit $$status, not proved"; exit 1; fi
