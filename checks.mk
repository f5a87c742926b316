include tools/checks.mk

# PROJECT CHECKS
BUILD ?= build/esw
DESIGN ?= esw
PDK_ROOT ?= /opt/pdk
CHECK_DIR = $(BUILD)/checks
CHECK_RTL ?= rtl/esw_pkg.sv $(filter-out rtl/esw_pkg.sv,$(wildcard rtl/*.sv))
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
WRAPPER_MODELS := tb/models/sky130_fd_sc_hd__mux2_2.v tb/models/sky130_fd_sc_hd__sdlclkp_2.v
CHECK_OPENROAD ?= openroad -no_init -no_splash -threads 2 -exit
CHECK_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Stages that each check reads. The hold buffers are told by their names unless a stage before repair is given.
XCHECK_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SCAN_STAGE ?= place
CLOCK_STAGE ?= final
HOLD_STAGE ?= final
HOLD_BEFORE_STAGE ?=

# A variable that the Makefile must give; the check stops when it is empty.
need = $(if $($(1)),,$(error $(1) is not set: include checks.mk from the Makefile, after tools/tools.mk))

.PHONY: xcheck xcheck-netlist scan-sim clock-report hold-report floorplan-check

# X AFTER RESET
xcheck:
	$(call need,SIMULATE)
	mkdir -p $(CHECK_DIR)
	$(CHECK_SIMULATE) esw_reset_x_tb $(CHECK_RTL) $(WRAPPER_MODELS) $(SRAM_MODELS) tests/cases/esw_reset_x_tb.sv \
	    > $(CHECK_DIR)/xcheck_rtl.log 2>&1 || { grep -v warning $(CHECK_DIR)/xcheck_rtl.log | tail -20; exit 1; }
	grep '^XCHECK' $(CHECK_DIR)/xcheck_rtl.log
	grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck_rtl.log

xcheck-netlist: $(XCHECK_NETLIST)
	$(call need,SIMULATE)
	mkdir -p $(CHECK_DIR)
	$(CHECK_SIMULATE) esw_reset_x_tb $(CELL_MODELS_ZERO_DELAY) $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_NETLIST) \
	    tests/cases/esw_reset_x_tb.sv > $(CHECK_DIR)/xcheck_netlist.log 2>&1 \
	    || { grep -v warning $(CHECK_DIR)/xcheck_netlist.log | tail -20; exit 1; }
	grep '^XCHECK' $(CHECK_DIR)/xcheck_netlist.log
	grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck_netlist.log

# SCAN SHIFT
# The chains are traced in the stitched netlist first; their lengths and polarities drive the shift bench.
scan-sim: $(BUILD)/$(SCAN_STAGE)/$(DESIGN).odb
	$(call need,SIMULATE)
	$(call need,CELL_LEF)
	mkdir -p $(CHECK_DIR)
	python3 scripts/scan_chains.py $(BUILD)/$(SCAN_STAGE)/$(DESIGN).v $(BUILD)/reports/scan_chains.txt $(SCAN_CHAINS) \
	    $(CHECK_DIR)/scan_chains.plusargs $(CELL_LEF) $(MACRO_LEFS)
	$(CHECK_SIMULATE) esw_scan_shift_tb $(CELL_MODELS_UNIT_DELAY) $(CHECK_ARGUMENT_FILE) $(CHECK_DIR)/scan_chains.plusargs \
	    $(CELL_MODELS) $(SRAM_MODELS) $(BUILD)/$(SCAN_STAGE)/$(DESIGN).v tests/cases/esw_scan_shift_tb.sv \
	    > $(CHECK_DIR)/scan_shift.log 2>&1 || { grep -v warning $(CHECK_DIR)/scan_shift.log | tail -30; exit 1; }
	grep '^SCAN' $(CHECK_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(CHECK_DIR)/scan_shift.log

# CLOCK TREES
# One session for each corner of the Makefile's table, then the figures of every corner against the specification's
# targets.
clock-report:
	$(call need,TECH_LEF)
	$(call need,CORNERS)
	$(call need,CORNER_TABLE)
	mkdir -p $(CHECK_DIR)
	rm -f $(foreach corner,$(CORNERS),$(CHECK_DIR)/clock_$(corner).txt)
	test -f $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).def || { echo "clock-report: no $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).def"; exit 1; }
	status=0; \
	for corner in $(CORNERS); do \
	    CHECK_DEF=$(BUILD)/$(CLOCK_STAGE)/$(DESIGN).def CHECK_SPEF_DIR=$(BUILD)/$(CLOCK_STAGE)/spef CORNER=$$corner \
	    CLOCK_FIGURES=$(CHECK_DIR)/clock_$$corner.txt \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECK_DIR)/clock_$$corner.log 2>&1 \
	        || { tail -5 $(CHECK_DIR)/clock_$$corner.log; status=1; }; \
	done; \
	python3 scripts/clock_targets.py doc/specification.rst $(foreach corner,$(CORNERS),$(CHECK_DIR)/clock_$(corner).txt) \
	    && exit $$status

# CLOCK TREE STAGES
# Each tree stage by stage at the two slow corners of the table (the hot one first), in one session each, and the
# cold-to-hot ratio of each stage on the earliest and latest paths of every domain.
STAGE_CORNERS = $(SLOW_CORNERS)
.PHONY: clock-stages
clock-stages:
	$(call need,TECH_LEF)
	$(call need,STAGE_CORNERS)
	$(call need,CORNER_TABLE)
	mkdir -p $(CHECK_DIR)
	rm -f $(foreach corner,$(STAGE_CORNERS),$(CHECK_DIR)/stages_$(corner).tsv) $(CHECK_DIR)/clock_stages.txt
	test -f $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).def || { echo "clock-stages: no $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).def"; exit 1; }
	for corner in $(STAGE_CORNERS); do \
	    CHECK_DEF=$(BUILD)/$(CLOCK_STAGE)/$(DESIGN).def CHECK_SPEF_DIR=$(BUILD)/$(CLOCK_STAGE)/spef CORNER=$$corner \
	    STAGE_FIGURES=$(CHECK_DIR)/stages_$$corner.tsv \
	    $(CHECK_OPENROAD) scripts/clock_stages.tcl > $(CHECK_DIR)/stages_$$corner.log 2>&1 \
	        || { tail -5 $(CHECK_DIR)/stages_$$corner.log; echo "clock-stages: $$corner failed"; exit 1; }; \
	done
	python3 scripts/clock_stages.py $(foreach corner,$(STAGE_CORNERS),$(CHECK_DIR)/stages_$(corner).tsv) \
	    --title "$(CONFIG_NAME) $(CLOCK_STAGE)" > $(CHECK_DIR)/clock_stages.txt
	cat $(CHECK_DIR)/clock_stages.txt

# HOLD BUFFERS
# One session for each corner of the table on its role's extraction of the stage, then the buffers' classes over all
# corners. HOLD_TYPICAL_REQUIRED=0 leaves the typical corner out, for a stage that has no typical extraction.
HOLD_SPEF_DIR ?= $(BUILD)/$(HOLD_STAGE)/spef
HOLD_TYPICAL_REQUIRED ?= 1
HOLD_CORNERS = $(filter-out $(if $(filter 1,$(HOLD_TYPICAL_REQUIRED)),,$(TYPICAL_CORNERS)),$(CORNERS))
HOLD_AREA_LIMIT ?=
hold-report:
	$(call need,TECH_LEF)
	$(call need,PLACE_AND_ROUTE)
	$(call need,HOLD_CORNERS)
	$(call need,CORNER_TABLE)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/hold_buffers.txt $(CHECK_DIR)/hold_buffers.csv $(CHECK_DIR)/hold_paths_*.tsv
	test -f $(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb || { echo "hold-report: no $(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb"; exit 1; }
	for corner in $(HOLD_CORNERS); do \
	    HOLD_CORNER=$$corner HOLD_DB=$(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb HOLD_SPEF_DIR=$(HOLD_SPEF_DIR) \
	    BEFORE_DEF=$(if $(HOLD_BEFORE_STAGE),$(BUILD)/$(HOLD_BEFORE_STAGE)/$(DESIGN).def) \
	    HOLD_PATHS=$(CHECK_DIR)/hold_paths_$$corner.tsv \
	        $(PLACE_AND_ROUTE) scripts/hold_report.tcl > $(CHECK_DIR)/hold_paths_$$corner.log 2>&1 \
	        || { grep -v '^\[' $(CHECK_DIR)/hold_paths_$$corner.log | tail -20; echo "hold-report: $$corner failed"; exit 1; }; \
	    grep '^hold paths' $(CHECK_DIR)/hold_paths_$$corner.log; \
	done
	HOLD_CORNERS="$(HOLD_CORNERS)" HOLD_CHECK_DIR=$(CHECK_DIR) HOLD_DB=$(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb \
	HOLD_TYPICAL_REQUIRED=$(HOLD_TYPICAL_REQUIRED) HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) SPECIFICATION=doc/specification.rst \
	HOLD_REPORT=$(CHECK_DIR)/hold_buffers.txt HOLD_TABLE=$(CHECK_DIR)/hold_buffers.csv \
	    tclsh scripts/hold_report.tcl > $(CHECK_DIR)/hold_report.log 2>&1 \
	    || { cat $(CHECK_DIR)/hold_report.log; test -f $(CHECK_DIR)/hold_buffers.txt && cat $(CHECK_DIR)/hold_buffers.txt; exit 1; }
	cat $(CHECK_DIR)/hold_buffers.txt

# PATH CLASSES
# The worst setup slack of each class of paths that a shorter period moves, at one stage and the grade that
# SPEED_GRADE names, in one session for each slow corner of the table. A placed stage is timed with ideal clocks, the
# final one on its slow extraction.
CLASS_STAGE ?= final
CLASS_REPORT = $(CHECK_DIR)/path_classes_$(CLASS_STAGE)_$(SPEED_GRADE)_$(1).txt
.PHONY: path-classes
path-classes:
	$(call need,PLACE_AND_ROUTE)
	$(call need,SLOW_CORNERS)
	$(call need,CORNER_TABLE)
	test -f $(BUILD)/$(CLASS_STAGE)/$(DESIGN).odb || { echo "path-classes: no $(BUILD)/$(CLASS_STAGE)/$(DESIGN).odb"; exit 1; }
	mkdir -p $(CHECK_DIR)
	rm -f $(foreach corner,$(SLOW_CORNERS),$(call CLASS_REPORT,$(corner)))
	for corner in $(SLOW_CORNERS); do \
	    report=$(call CLASS_REPORT,$$corner); \
	    CLASS_CORNER=$$corner CLASS_DB=$(BUILD)/$(CLASS_STAGE)/$(DESIGN).odb \
	    CLASS_TREE=$(if $(filter cts route final,$(CLASS_STAGE)),built,ideal) \
	    CLASS_SPEF_DIR=$(if $(filter final,$(CLASS_STAGE)),$(BUILD)/final/spef) CLASS_REPORT=$$report \
	        $(PLACE_AND_ROUTE) scripts/path_classes.tcl > $${report%.txt}.log 2>&1 \
	        || { grep -v '^\[' $${report%.txt}.log | tail -20; echo "path-classes: $$corner failed"; exit 1; }; \
	    test -s $$report || { echo "path-classes: no report written at $$corner"; exit 1; }; \
	    cat $$report; \
	done

# OPPOSITE-EDGE PATHS
# Every end timed from one edge of a clock to the other, for each clock and direction, with the worst setup slack of
# each group of ends and the uncertainty that the constraints give it. Corners, stage and grade as for the path
# classes.
DUTY_STAGE ?= final
DUTY_REPORT = $(CHECK_DIR)/duty_paths_$(DUTY_STAGE)_$(SPEED_GRADE)_$(1).txt
.PHONY: duty-paths
duty-paths:
	$(call need,PLACE_AND_ROUTE)
	$(call need,SLOW_CORNERS)
	$(call need,CORNER_TABLE)
	test -f $(BUILD)/$(DUTY_STAGE)/$(DESIGN).odb || { echo "duty-paths: no $(BUILD)/$(DUTY_STAGE)/$(DESIGN).odb"; exit 1; }
	mkdir -p $(CHECK_DIR)
	rm -f $(foreach corner,$(SLOW_CORNERS),$(call DUTY_REPORT,$(corner)))
	for corner in $(SLOW_CORNERS); do \
	    report=$(call DUTY_REPORT,$$corner); \
	    DUTY_CORNER=$$corner DUTY_DB=$(BUILD)/$(DUTY_STAGE)/$(DESIGN).odb \
	    DUTY_TREE=$(if $(filter cts route final,$(DUTY_STAGE)),built,ideal) \
	    DUTY_SPEF_DIR=$(if $(filter final,$(DUTY_STAGE)),$(BUILD)/final/spef) DUTY_REPORT=$$report \
	        $(PLACE_AND_ROUTE) scripts/duty_paths.tcl > $${report%.txt}.log 2>&1 \
	        || { grep -v '^\[' $${report%.txt}.log | tail -20; echo "duty-paths: $$corner failed"; exit 1; }; \
	    test -s $$report || { echo "duty-paths: no report written at $$corner"; exit 1; }; \
	    cat $$report; \
	done

# FLOORPLAN
# The outline picks the floorplan scripts and the specification's section that the layout is checked against.
SPECIFICATION ?= doc/specification.rst
floorplan-check: $(BUILD)/place/$(DESIGN).odb
	$(call need,TECH_LEF)
	$(call need,OUTLINE)
	$(call need,FLOORPLAN_SCRIPTS)
	mkdir -p $(CHECK_DIR)
	OUTLINE=$(OUTLINE) FLOORPLAN_SCRIPTS=$(FLOORPLAN_SCRIPTS) PLACED_DEF=$(BUILD)/place/$(DESIGN).def \
	FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN).def FLOW_MAKEFILE=Makefile SPECIFICATION=$(SPECIFICATION) \
	$(CHECK_OPENROAD) scripts/floorplan_check.tcl > $(CHECK_DIR)/floorplan_check.log 2>&1 \
	    || { grep -v '^\[' $(CHECK_DIR)/floorplan_check.log | tail -30; exit 1; }
	grep -v '^\[' $(CHECK_DIR)/floorplan_check.log

# UNIT BENCHES
# Each bench prints UNIT PASS as its last line; an assertion that fires ends the run with an error instead. A bench
# with a listed miss must end with UNIT FAIL and print exactly the failures listed for it, no more and no fewer.
UNIT_MISSES := tests/cases/unit_misses.txt
UNIT_WRAPPERS := tb/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/sky130_fd_sc_hd__mux2_2.v
UNIT_BENCHES := esw_async_fifo_tb esw_rmii_tb esw_frame_path_tb esw_ingress_tb esw_lookup_tb esw_sleep_wake_tb \
                esw_host_port_tb esw_registers_tb
esw_async_fifo_tb_FILES := $(UNIT_WRAPPERS) rtl/esw_pkg.sv rtl/esw_clock_gate.sv rtl/esw_sync.sv rtl/esw_reset_sync.sv \
                           rtl/esw_async_fifo.sv
esw_rmii_tb_FILES := rtl/esw_pkg.sv rtl/esw_reset_sync.sv rtl/esw_rmii_rx.sv rtl/esw_rmii_tx.sv
esw_frame_path_tb_FILES := rtl/esw_pkg.sv rtl/esw_round_robin.sv rtl/esw_free_list.sv rtl/esw_free_engine.sv \
                           rtl/esw_queue_manager.sv rtl/esw_egress.sv rtl/esw_read_arbiter.sv rtl/esw_sram_256x32.sv \
                           rtl/esw_clock_gate.sv $(UNIT_WRAPPERS) $(SRAM_MODELS)
esw_ingress_tb_FILES := rtl/esw_pkg.sv rtl/esw_ingress.sv rtl/esw_clock_gate.sv $(UNIT_WRAPPERS)
esw_lookup_tb_FILES := rtl/esw_lookup.sv rtl/esw_lookup_hash.sv rtl/esw_lookup_aging.sv rtl/esw_sram_256x32.sv \
                       rtl/esw_clock_gate.sv $(UNIT_WRAPPERS) $(SRAM_MODELS)
esw_sleep_wake_tb_FILES := rtl/esw_pkg.sv rtl/esw_sync.sv rtl/esw_sleep_supervisor.sv rtl/esw_wake_filter.sv \
                           rtl/esw_wake_pulse.sv rtl/esw_sleep_wake.sv
esw_host_port_tb_FILES := rtl/esw_pkg.sv rtl/esw_host_port.sv
esw_registers_tb_FILES := rtl/esw_sync.sv rtl/esw_axi_slave.sv rtl/esw_registers.sv rtl/esw_aon_bridge.sv rtl/esw_counters.sv \
                          rtl/esw_clock_gate.sv $(UNIT_WRAPPERS)

# QUEUE MANAGER GATES
# A gate enable held open changes no value that the function shows, so a checker bound into the queue manager
# compares each enable with the queue manager's events while the frame-path bench runs (the bench itself is locked
# and unchanged). The bench must pass and the checker must find no error; each mutant opens one kind of gate on every
# cycle and must be rejected by the checker on it.
QUEUE_GATE_DIR = $(CHECK_DIR)/queue_gate
QUEUE_GATE_CHECKER := tb/unit/esw_queue_gate_check.sv
QUEUE_GATE_MUTANTS := queue reference
queue_gate_queue_SED := -e 's/^\(      queue_load\[q\] = \)/\11'"'"'b1 || /'
queue_gate_queue_CHECK := queue [0-9]* gate open on a cycle without a load
queue_gate_reference_SED := -e 's/^\(      reference_load\[g\] = \)/\11'"'"'b1 || /'
queue_gate_reference_CHECK := reference group [0-9]* gate open on a cycle without a load
.PHONY: queue-gate-check queue-gate-mutants $(addprefix queue-gate-,$(QUEUE_GATE_MUTANTS))
queue-gate-check:
	$(call need,SIMULATE)
	mkdir -p $(QUEUE_GATE_DIR)
	$(CHECK_SIMULATE) esw_frame_path_tb $(esw_frame_path_tb_FILES) $(QUEUE_GATE_CHECKER) tb/unit/esw_frame_path_tb.sv \
	    > $(QUEUE_GATE_DIR)/check.log 2>&1 || { grep -v warning $(QUEUE_GATE_DIR)/check.log | tail -20; exit 1; }
	grep '^QUEUE GATE' $(QUEUE_GATE_DIR)/check.log
	grep -q '^QUEUE GATE PASS' $(QUEUE_GATE_DIR)/check.log
	grep -qx 'UNIT PASS' $(QUEUE_GATE_DIR)/check.log \
	    || { tail -5 $(QUEUE_GATE_DIR)/check.log; echo "queue-gate-check: the bench did not pass"; exit 1; }
	echo "queue-gate-check: every gate enable follows its loads"
queue-gate-mutants: $(addprefix queue-gate-,$(QUEUE_GATE_MUTANTS))
$(addprefix queue-gate-,$(QUEUE_GATE_MUTANTS)): queue-gate-%:
	$(call need,SIMULATE)
	mkdir -p $(QUEUE_GATE_DIR)/$*
	sed $(queue_gate_$*_SED) rtl/esw_queue_manager.sv > $(QUEUE_GATE_DIR)/$*/esw_queue_manager.sv
	if cmp -s rtl/esw_queue_manager.sv $(QUEUE_GATE_DIR)/$*/esw_queue_manager.sv; then \
	    echo "queue-gate-$*: the queue manager was not changed"; exit 1; \
	fi
	$(CHECK_SIMULATE) esw_frame_path_tb $(subst rtl/esw_queue_manager.sv,$(QUEUE_GATE_DIR)/$*/esw_queue_manager.sv,\
	    $(esw_frame_path_tb_FILES)) $(QUEUE_GATE_CHECKER) tb/unit/esw_frame_path_tb.sv > $(QUEUE_GATE_DIR)/$*.log 2>&1 || true
	if grep -q '^QUEUE GATE PASS' $(QUEUE_GATE_DIR)/$*.log; then echo "queue-gate-$*: the checker passed a gate held open"; exit 1; fi
	grep -q '^QUEUE GATE FAIL' $(QUEUE_GATE_DIR)/$*.log \
	    || { grep -v warning $(QUEUE_GATE_DIR)/$*.log | tail -20; echo "queue-gate-$*: no verdict"; exit 1; }
	grep -Eq '$(queue_gate_$*_CHECK)' $(QUEUE_GATE_DIR)/$*.log \
	    || { grep -v warning $(QUEUE_GATE_DIR)/$*.log | tail -20; echo "queue-gate-$*: not rejected on its gate"; exit 1; }
	grep -Em 2 '$(queue_gate_$*_CHECK)' $(QUEUE_GATE_DIR)/$*.log
	echo "queue-gate-$*: rejected"

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit: $(addprefix unit-,$(UNIT_BENCHES))
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	$(call need,SIMULATE)
	mkdir -p $(CHECK_DIR)/unit
	$(CHECK_SIMULATE) $* $($*_FILES) tb/unit/$*.sv > $(CHECK_DIR)/unit/$*.log 2>&1 \
	    || { grep -v warning $(CHECK_DIR)/unit/$*.log | tail -20; exit 1; }
	listed=$$(awk -F '\t' '$$1 == "$*" {print $$2}' $(UNIT_MISSES) | sort); \
	last=$$(tail -1 $(CHECK_DIR)/unit/$*.log); \
	if [ -z "$$listed" ]; then \
	    [ "$$last" = "UNIT PASS" ] || { tail -20 $(CHECK_DIR)/unit/$*.log; exit 1; }; \
	    echo "$*: UNIT PASS"; \
	else \
	    [ "$$last" = "UNIT FAIL" ] || { echo "$*: ends with '$$last', but $(UNIT_MISSES) lists a miss for it"; exit 1; }; \
	    found=$$(sed -n 's/^FAIL at [0-9]*: //p' $(CHECK_DIR)/unit/$*.log | sort); \
	    [ "$$found" = "$$listed" ] || { echo "$*: the failures differ from those listed in $(UNIT_MISSES):"; \
	        echo "$$found"; exit 1; }; \
	    echo "$*: UNIT FAIL, listed misses only:"; echo "$$listed"; \
	fi

# SRAM CLOCK GATE
# The bench runs on both wrappers as they are, then on broken copies of them that it must reject on the named check:
# the gate held open, no gate at all, and one gate for each port enabled by that port's chip select.
SRAM_GATE_DIR = $(CHECK_DIR)/sram_gate
SRAM_GATE_FILES = rtl/esw_clock_gate.sv $(UNIT_WRAPPERS) $(SRAM_MODELS) tests/cases/esw_sram_gate_tb.sv
SRAM_GATE_WRAPPERS := esw_sram_512x32 esw_sram_256x32
SRAM_GATE_MUTANTS := open bypass split

sram_gate_open_SED := -e "s/\(\.enable *\)(.*),/\1(1'b1),/"
sram_gate_open_CHECK := clock
sram_gate_bypass_SED := -e '/\.clk[01] /s/macro_clock/clock/'
sram_gate_bypass_CHECK := clock
sram_gate_split_SED := -e 's/(write_enable || read_enable)/(write_enable)/' -e '/\.clk1 /s/macro_clock/read_clock/' \
    -e "s/^  esw_clock_gate u_macro_clock_gate (/  wire read_clock;\n  esw_clock_gate u_read_clock_gate (clock, read_enable, test_mode, read_clock);\n\n&/"
sram_gate_split_CHECK := read data

.PHONY: sram-gate sram-gate-mutants $(addprefix sram-gate-,$(SRAM_GATE_MUTANTS))
sram-gate:
	$(call need,SIMULATE)
	mkdir -p $(SRAM_GATE_DIR)
	$(CHECK_SIMULATE) esw_sram_gate_tb $(addprefix rtl/,$(addsuffix .sv,$(SRAM_GATE_WRAPPERS))) $(SRAM_GATE_FILES) \
	    > $(SRAM_GATE_DIR)/wrappers.log 2>&1 || { grep -v warning $(SRAM_GATE_DIR)/wrappers.log | tail -30; exit 1; }
	test "$$(tail -1 $(SRAM_GATE_DIR)/wrappers.log)" = "TEST PASS" || { tail -20 $(SRAM_GATE_DIR)/wrappers.log; exit 1; }
	grep '^traffic' $(SRAM_GATE_DIR)/wrappers.log
	echo "sram-gate: TEST PASS"

# A copy passes here only when the bench fails and both wrappers show errors of the expected check.
sram-gate-mutants: $(addprefix sram-gate-,$(SRAM_GATE_MUTANTS))
$(addprefix sram-gate-,$(SRAM_GATE_MUTANTS)): sram-gate-%:
	$(call need,SIMULATE)
	mkdir -p $(SRAM_GATE_DIR)/$*
	for wrapper in $(SRAM_GATE_WRAPPERS); do \
	    sed $(sram_gate_$*_SED) rtl/$$wrapper.sv > $(SRAM_GATE_DIR)/$*/$$wrapper.sv || exit 1; \
	    if cmp -s rtl/$$wrapper.sv $(SRAM_GATE_DIR)/$*/$$wrapper.sv; then echo "$*: $$wrapper not changed"; exit 1; fi; \
	done
	if $(CHECK_SIMULATE) esw_sram_gate_tb $(addprefix $(SRAM_GATE_DIR)/$*/,$(addsuffix .sv,$(SRAM_GATE_WRAPPERS))) \
	    $(SRAM_GATE_FILES) > $(SRAM_GATE_DIR)/$*.log 2>&1; then \
	    echo "sram-gate-$*: the bench passed a broken wrapper"; exit 1; \
	fi
	grep '^SRAM' $(SRAM_GATE_DIR)/$*.log
	test "$$(grep -Ec '^SRAM .*$(sram_gate_$*_CHECK) errors [1-9]' $(SRAM_GATE_DIR)/$*.log)" = 2 \
	    || { grep -v warning $(SRAM_GATE_DIR)/$*.log | tail -30; echo "sram-gate-$*: no $(sram_gate_$*_CHECK) errors"; exit 1; }
	echo "sram-gate-$*: rejected on $(sram_gate_$*_CHECK)"

# PRIORITY QUEUES
# The bench runs on the RTL, then on a copy whose queue manager puts every frame for a high queue on the low queue of
# the same port as well. The copy passes here only when the bench runs to its verdict and rejects it.
PRIORITY_DIR = $(CHECK_DIR)/priority
PRIORITY_BENCH = tb/esw_model_pkg.sv tb/esw_rmii_phy.sv tb/esw_host_bfm.sv tb/esw_axi_master.sv tb/esw_phy_sideband.sv \
                 tests/cases/esw_priority_tb.sv
PRIORITY_MUTANT_SED := -e 's/queues\[2\*t\] = targets\[t\] && !high;/queues[2*t] = targets[t];/'

.PHONY: priority-test priority-test-mutant
priority-test:
	$(call need,SIMULATE)
	mkdir -p $(PRIORITY_DIR)
	$(CHECK_SIMULATE) esw_priority_tb $(CHECK_RTL) $(WRAPPER_MODELS) $(SRAM_MODELS) $(PRIORITY_BENCH) \
	    > $(PRIORITY_DIR)/rtl.log 2>&1 || { grep -v warning $(PRIORITY_DIR)/rtl.log | tail -30; exit 1; }
	grep -q '^TEST PASS' $(PRIORITY_DIR)/rtl.log || { tail -20 $(PRIORITY_DIR)/rtl.log; exit 1; }
	test "$$(tail -1 $(PRIORITY_DIR)/rtl.log)" = "BENCH PASS" || { tail -20 $(PRIORITY_DIR)/rtl.log; exit 1; }
	grep ' frames sent, ' $(PRIORITY_DIR)/rtl.log
	echo "priority-test: TEST PASS"

priority-test-mutant:
	$(call need,SIMULATE)
	rm -rf $(PRIORITY_DIR)/mutant
	mkdir -p $(PRIORITY_DIR)/mutant
	cp $(CHECK_RTL) $(PRIORITY_DIR)/mutant/
	sed $(PRIORITY_MUTANT_SED) rtl/esw_queue_manager.sv > $(PRIORITY_DIR)/mutant/esw_queue_manager.sv
	if cmp -s rtl/esw_queue_manager.sv $(PRIORITY_DIR)/mutant/esw_queue_manager.sv; then \
	    echo "priority-test-mutant: the queue manager was not changed"; exit 1; \
	fi
	if $(CHECK_SIMULATE) esw_priority_tb $(addprefix $(PRIORITY_DIR)/mutant/,$(notdir $(CHECK_RTL))) $(WRAPPER_MODELS) \
	    $(SRAM_MODELS) $(PRIORITY_BENCH) > $(PRIORITY_DIR)/mutant.log 2>&1; then \
	    echo "priority-test-mutant: the bench passed the mutated queue manager"; exit 1; \
	fi
	grep -q '^BENCH FAIL' $(PRIORITY_DIR)/mutant.log \
	    || { grep -v warning $(PRIORITY_DIR)/mutant.log | tail -30; echo "priority-test-mutant: no verdict"; exit 1; }
	grep ' ns FAIL ' $(PRIORITY_DIR)/mutant.log | head -5
	echo "priority-test-mutant: rejected"

# CLOCK STOP AFTER A CORE RESET
# The bench runs on the RTL, then on a copy whose asynchronous FIFOs clear the write pointer in the flush release, from
# one cycle after the acknowledge, instead of on it. A core clock that stops between the two leaves the old pointer,
# and MAC 0 then sends a stale frame. The copy passes here only when the bench rejects it on that check.
CLOCK_STOP_DIR = $(CHECK_DIR)/clock_stop
CLOCK_STOP_BENCH = tb/esw_model_pkg.sv tb/esw_host_bfm.sv tb/esw_axi_master.sv tb/esw_phy_sideband.sv \
                   tests/cases/esw_clock_stop_tb.sv
CLOCK_STOP_MUTANT_SED := -e 's/^    if (write_clear) begin/    if (write_state != WRITE_REQUEST \&\& acknowledge_synced) begin/'

.PHONY: clock-stop-test clock-stop-test-mutant
clock-stop-test:
	$(call need,SIMULATE)
	mkdir -p $(CLOCK_STOP_DIR)
	$(CHECK_SIMULATE) esw_clock_stop_tb $(CHECK_RTL) $(WRAPPER_MODELS) $(SRAM_MODELS) $(CLOCK_STOP_BENCH) \
	    > $(CLOCK_STOP_DIR)/rtl.log 2>&1 || { grep -v warning $(CLOCK_STOP_DIR)/rtl.log | tail -30; exit 1; }
	grep -q '^TEST PASS' $(CLOCK_STOP_DIR)/rtl.log || { tail -20 $(CLOCK_STOP_DIR)/rtl.log; exit 1; }
	test "$$(tail -1 $(CLOCK_STOP_DIR)/rtl.log)" = "BENCH PASS" || { tail -20 $(CLOCK_STOP_DIR)/rtl.log; exit 1; }
	grep ' frames sent, ' $(CLOCK_STOP_DIR)/rtl.log
	echo "clock-stop-test: TEST PASS"

clock-stop-test-mutant:
	$(call need,SIMULATE)
	rm -rf $(CLOCK_STOP_DIR)/mutant
	mkdir -p $(CLOCK_STOP_DIR)/mutant
	cp $(CHECK_RTL) $(CLOCK_STOP_DIR)/mutant/
	sed $(CLOCK_STOP_MUTANT_SED) rtl/esw_async_fifo.sv > $(CLOCK_STOP_DIR)/mutant/esw_async_fifo.sv
	if cmp -s rtl/esw_async_fifo.sv $(CLOCK_STOP_DIR)/mutant/esw_async_fifo.sv; then \
	    echo "clock-stop-test-mutant: the FIFO was not changed"; exit 1; \
	fi
	if $(CHECK_SIMULATE) esw_clock_stop_tb $(addprefix $(CLOCK_STOP_DIR)/mutant/,$(notdir $(CHECK_RTL))) \
	    $(WRAPPER_MODELS) $(SRAM_MODELS) $(CLOCK_STOP_BENCH) > $(CLOCK_STOP_DIR)/mutant.log 2>&1; then \
	    echo "clock-stop-test-mutant: the bench passed the mutated FIFO"; exit 1; \
	fi
	grep -q '^BENCH FAIL' $(CLOCK_STOP_DIR)/mutant.log \
	    || { grep -v warning $(CLOCK_STOP_DIR)/mutant.log | tail -30; echo "clock-stop-test-mutant: no verdict"; exit 1; }
	grep ' ns FAIL ' $(CLOCK_STOP_DIR)/mutant.log | head -5
	grep -q ' ns FAIL .*: MAC 0 started [0-9]* frames with no frame queued' $(CLOCK_STOP_DIR)/mutant.log \
	    || { echo "clock-stop-test-mutant: rejected, but not for a frame started with none queued"; exit 1; }
	echo "clock-stop-test-mutant: rejected"

# SLEEP ADMISSION
# The bench runs on the RTL, then on a copy whose core-side sleep synchronizer samples the phy_sleep pins instead of
# the supervisors' SLEEP state. The copy passes here only when every case of the bench rejects it, the first on a
# frame refused at a PHY whose supervisor is in IDLE.
SLEEP_ADMISSION_DIR = $(CHECK_DIR)/sleep_admission
SLEEP_ADMISSION_BENCH = tb/esw_model_pkg.sv tb/esw_rmii_phy.sv tb/esw_host_bfm.sv tb/esw_axi_master.sv \
                        tests/cases/esw_sleep_admission_tb.sv
SLEEP_ADMISSION_MUTANT_SED := -e 's/^    \.d       (sleeping),$$/    .d       (phy_sleep),/'

.PHONY: sleep-admission-test sleep-admission-test-mutant
sleep-admission-test:
	$(call need,SIMULATE)
	mkdir -p $(SLEEP_ADMISSION_DIR)
	$(CHECK_SIMULATE) esw_sleep_admission_tb $(CHECK_RTL) $(WRAPPER_MODELS) $(SRAM_MODELS) $(SLEEP_ADMISSION_BENCH) \
	    > $(SLEEP_ADMISSION_DIR)/rtl.log 2>&1 || { grep -v warning $(SLEEP_ADMISSION_DIR)/rtl.log | tail -30; exit 1; }
	grep '^TEST ' $(SLEEP_ADMISSION_DIR)/rtl.log
	test "$$(grep -c '^TEST PASS' $(SLEEP_ADMISSION_DIR)/rtl.log)" = 3 || { tail -20 $(SLEEP_ADMISSION_DIR)/rtl.log; exit 1; }
	test "$$(tail -1 $(SLEEP_ADMISSION_DIR)/rtl.log)" = "BENCH PASS" || { tail -20 $(SLEEP_ADMISSION_DIR)/rtl.log; exit 1; }
	echo "sleep-admission-test: TEST PASS"

sleep-admission-test-mutant:
	$(call need,SIMULATE)
	rm -rf $(SLEEP_ADMISSION_DIR)/mutant
	mkdir -p $(SLEEP_ADMISSION_DIR)/mutant
	cp $(CHECK_RTL) $(SLEEP_ADMISSION_DIR)/mutant/
	sed $(SLEEP_ADMISSION_MUTANT_SED) rtl/esw.sv > $(SLEEP_ADMISSION_DIR)/mutant/esw.sv
	if cmp -s rtl/esw.sv $(SLEEP_ADMISSION_DIR)/mutant/esw.sv; then \
	    echo "sleep-admission-test-mutant: the top level was not changed"; exit 1; \
	fi
	if $(CHECK_SIMULATE) esw_sleep_admission_tb $(addprefix $(SLEEP_ADMISSION_DIR)/mutant/,$(notdir $(CHECK_RTL))) \
	    $(WRAPPER_MODELS) $(SRAM_MODELS) $(SLEEP_ADMISSION_BENCH) > $(SLEEP_ADMISSION_DIR)/mutant.log 2>&1; then \
	    echo "sleep-admission-test-mutant: the bench passed the mutated top level"; exit 1; \
	fi
	grep -q '^BENCH FAIL' $(SLEEP_ADMISSION_DIR)/mutant.log \
	    || { grep -v warning $(SLEEP_ADMISSION_DIR)/mutant.log | tail -30; echo "sleep-admission-test-mutant: no verdict"; exit 1; }
	grep '^TEST ' $(SLEEP_ADMISSION_DIR)/mutant.log
	grep ' ns FAIL ' $(SLEEP_ADMISSION_DIR)/mutant.log | head -5
	test "$$(grep -c '^TEST FAIL' $(SLEEP_ADMISSION_DIR)/mutant.log)" = 3 \
	    || { echo "sleep-admission-test-mutant: a case passed the mutated top level"; exit 1; }
	grep -q ' ns FAIL phy_sleep high with the supervisor in IDLE: TX_DROPS of port 2 rose by 1, expected 0' \
	    $(SLEEP_ADMISSION_DIR)/mutant.log \
	    || { echo "sleep-admission-test-mutant: rejected, but not for a frame refused at a PHY in IDLE"; exit 1; }
	echo "sleep-admission-test-mutant: rejected"

# AXI HANDSHAKE UNDER RESET
# The bench drives the AXI pins itself: an axi reset falls after the edge on which the slave raised ready, and the
# master drops its valids with it. The slave's register-access strobe is watched inside the design, and any access
# without a handshake fails the bench, as does the design's own assertion. The bench then runs on a copy whose
# accept states start the access whether or not the valids are still high, and the copy passes here only when the
# bench rejects it for a write and for a read without a handshake.
AXI_HANDSHAKE_DIR = $(CHECK_DIR)/axi_handshake
AXI_HANDSHAKE_BENCH = tb/esw_model_pkg.sv tests/cases/esw_axi_handshake_tb.sv
AXI_HANDSHAKE_MUTANT_SED := -e "s/^          if (s_axi_awvalid \&\& s_axi_wvalid) begin$$/          if (1'b1) begin/" \
                            -e "s/^          if (s_axi_arvalid) begin$$/          if (1'b1) begin/"

.PHONY: axi-handshake-test axi-handshake-test-mutant
axi-handshake-test:
	$(call need,SIMULATE)
	mkdir -p $(AXI_HANDSHAKE_DIR)
	$(CHECK_SIMULATE) esw_axi_handshake_tb $(CHECK_RTL) $(WRAPPER_MODELS) $(SRAM_MODELS) $(AXI_HANDSHAKE_BENCH) \
	    > $(AXI_HANDSHAKE_DIR)/rtl.log 2>&1 || { grep -v warning $(AXI_HANDSHAKE_DIR)/rtl.log | tail -30; exit 1; }
	grep '^TEST \| answered in ' $(AXI_HANDSHAKE_DIR)/rtl.log
	test "$$(grep -c '^TEST PASS' $(AXI_HANDSHAKE_DIR)/rtl.log)" = 4 || { tail -20 $(AXI_HANDSHAKE_DIR)/rtl.log; exit 1; }
	test "$$(tail -1 $(AXI_HANDSHAKE_DIR)/rtl.log)" = "BENCH PASS" || { tail -20 $(AXI_HANDSHAKE_DIR)/rtl.log; exit 1; }
	echo "axi-handshake-test: TEST PASS"

axi-handshake-test-mutant:
	$(call need,SIMULATE)
	rm -rf $(AXI_HANDSHAKE_DIR)/mutant
	mkdir -p $(AXI_HANDSHAKE_DIR)/mutant
	cp $(CHECK_RTL) $(AXI_HANDSHAKE_DIR)/mutant/
	sed $(AXI_HANDSHAKE_MUTANT_SED) rtl/esw_axi_slave.sv > $(AXI_HANDSHAKE_DIR)/mutant/esw_axi_slave.sv
	if cmp -s rtl/esw_axi_slave.sv $(AXI_HANDSHAKE_DIR)/mutant/esw_axi_slave.sv; then \
	    echo "axi-handshake-test-mutant: the slave was not changed"; exit 1; \
	fi
	if $(CHECK_SIMULATE) esw_axi_handshake_tb $(addprefix $(AXI_HANDSHAKE_DIR)/mutant/,$(notdir $(CHECK_RTL))) \
	    $(WRAPPER_MODELS) $(SRAM_MODELS) $(AXI_HANDSHAKE_BENCH) > $(AXI_HANDSHAKE_DIR)/mutant.log 2>&1; then \
	    echo "axi-handshake-test-mutant: the bench passed the mutated slave"; exit 1; \
	fi
	grep -q '^BENCH FAIL' $(AXI_HANDSHAKE_DIR)/mutant.log \
	    || { grep -v warning $(AXI_HANDSHAKE_DIR)/mutant.log | tail -30; echo "axi-handshake-test-mutant: no verdict"; exit 1; }
	grep '^TEST ' $(AXI_HANDSHAKE_DIR)/mutant.log
	grep ' ns FAIL ' $(AXI_HANDSHAKE_DIR)/mutant.log | head -6
	grep -q ' ns FAIL register write to 0x[0-9a-f]* issued without a write handshake' $(AXI_HANDSHAKE_DIR)/mutant.log \
	    || { echo "axi-handshake-test-mutant: rejected, but not for a write without a handshake"; exit 1; }
	grep -q ' ns FAIL register read of 0x[0-9a-f]* issued without a read handshake' $(AXI_HANDSHAKE_DIR)/mutant.log \
	    || { echo "axi-handshake-test-mutant: rejected, but not for a read without a handshake"; exit 1; }
	echo "axi-handshake-test-mutant: rejected"

# CORE RESET DURING A LOOKUP
# The core reset pin falls 0 to 8 cycles after the ingress took a frame's second word, from the host and from a
# MAC. Nothing shows at the ports, so the design's assertions are the check: the run must end without one failing,
# and a frame sent after each reset must be forwarded. A failure is shown with the bench's note of the reset before
# it. The bench then runs on a copy whose lookup latency assertion looks back across the reset, and the copy
# passes here only when the run fails on that assertion while the bench's own checks pass.
RESET_LOOKUP_DIR = $(CHECK_DIR)/reset_lookup
RESET_LOOKUP_BENCH = tb/esw_model_pkg.sv tb/esw_rmii_phy.sv tb/esw_host_bfm.sv tb/esw_axi_master.sv \
                     tests/cases/esw_reset_lookup_tb.sv
RESET_LOOKUP_MUTANT_SED := -e 's/^    \$$past(reset_n) && /    1 || /'

.PHONY: reset-lookup-test reset-lookup-test-mutant
reset-lookup-test:
	$(call need,SIMULATE)
	mkdir -p $(RESET_LOOKUP_DIR)
	$(CHECK_SIMULATE) esw_reset_lookup_tb $(CHECK_RTL) $(WRAPPER_MODELS) $(SRAM_MODELS) $(RESET_LOOKUP_BENCH) \
	    > $(RESET_LOOKUP_DIR)/rtl.log 2>&1 \
	    || { grep -v warning $(RESET_LOOKUP_DIR)/rtl.log | grep -B1 '\.sv:[0-9]' | head -30; tail -3 $(RESET_LOOKUP_DIR)/rtl.log; \
	         exit 1; }
	grep '^TEST ' $(RESET_LOOKUP_DIR)/rtl.log
	test "$$(grep -c '^TEST PASS' $(RESET_LOOKUP_DIR)/rtl.log)" = 3 || { tail -20 $(RESET_LOOKUP_DIR)/rtl.log; exit 1; }
	test "$$(tail -1 $(RESET_LOOKUP_DIR)/rtl.log)" = "BENCH PASS" || { tail -20 $(RESET_LOOKUP_DIR)/rtl.log; exit 1; }
	grep ' frames sent, ' $(RESET_LOOKUP_DIR)/rtl.log | tail -1
	echo "reset-lookup-test: TEST PASS"

reset-lookup-test-mutant:
	$(call need,SIMULATE)
	rm -rf $(RESET_LOOKUP_DIR)/mutant
	mkdir -p $(RESET_LOOKUP_DIR)/mutant
	cp $(CHECK_RTL) $(RESET_LOOKUP_DIR)/mutant/
	sed $(RESET_LOOKUP_MUTANT_SED) rtl/esw_lookup.sv > $(RESET_LOOKUP_DIR)/mutant/esw_lookup.sv
	if cmp -s rtl/esw_lookup.sv $(RESET_LOOKUP_DIR)/mutant/esw_lookup.sv; then \
	    echo "reset-lookup-test-mutant: the lookup unit was not changed"; exit 1; \
	fi
	if $(CHECK_SIMULATE) esw_reset_lookup_tb $(addprefix $(RESET_LOOKUP_DIR)/mutant/,$(notdir $(CHECK_RTL))) \
	    $(WRAPPER_MODELS) $(SRAM_MODELS) $(RESET_LOOKUP_BENCH) > $(RESET_LOOKUP_DIR)/mutant.log 2>&1; then \
	    echo "reset-lookup-test-mutant: the run passed the mutated lookup unit"; exit 1; \
	fi
	grep -q '^BENCH PASS' $(RESET_LOOKUP_DIR)/mutant.log \
	    || { grep -v warning $(RESET_LOOKUP_DIR)/mutant.log | tail -30; echo "reset-lookup-test-mutant: the bench's own checks failed"; exit 1; }
	grep -v warning $(RESET_LOOKUP_DIR)/mutant.log | grep -B1 'esw_lookup\.sv:[0-9]' | grep -v '^--' | head -12
	grep -q 'esw_lookup\.sv:[0-9]' $(RESET_LOOKUP_DIR)/mutant.log \
	    || { echo "reset-lookup-test-mutant: rejected, but not by the lookup unit's assertion"; exit 1; }
	echo "reset-lookup-test-mutant: rejected"

# PENDING FLAGS IN A CORE RESET
# Host broadcasts queue for every MAC and abort the request windows opened while they wait. A core reset then falls
# with frames still queued, and request windows opened during it must end in SLEEP with no abort; after the reset a
# frame in an open window aborts it again. The bench then runs on a copy whose pending-flag requests keep their value
# through a core reset, and the copy passes here only when the bench rejects it for an abort in the reset.
PENDING_RESET_DIR = $(CHECK_DIR)/pending_reset
PENDING_RESET_BENCH = tb/esw_model_pkg.sv tb/esw_host_bfm.sv tb/esw_axi_master.sv tb/esw_phy_sideband.sv \
                      tests/cases/esw_pending_reset_tb.sv
PENDING_RESET_MUTANT_SED := -e "/^      request <= '0;$$/d"

.PHONY: pending-reset-test pending-reset-test-mutant
pending-reset-test:
	$(call need,SIMULATE)
	mkdir -p $(PENDING_RESET_DIR)
	$(CHECK_SIMULATE) esw_pending_reset_tb $(CHECK_RTL) $(WRAPPER_MODELS) $(SRAM_MODELS) $(PENDING_RESET_BENCH) \
	    > $(PENDING_RESET_DIR)/rtl.log 2>&1 || { grep -v warning $(PENDING_RESET_DIR)/rtl.log | tail -30; exit 1; }
	grep -q ' ns core reset with frames queued for every MAC$$' $(PENDING_RESET_DIR)/rtl.log \
	    || { tail -20 $(PENDING_RESET_DIR)/rtl.log; echo "pending-reset-test: the core reset was not reached"; exit 1; }
	test "$$(tail -1 $(PENDING_RESET_DIR)/rtl.log)" = "BENCH PASS" || { tail -20 $(PENDING_RESET_DIR)/rtl.log; exit 1; }
	grep ' frames sent, ' $(PENDING_RESET_DIR)/rtl.log
	echo "pending-reset-test: TEST PASS"

pending-reset-test-mutant:
	$(call need,SIMULATE)
	rm -rf $(PENDING_RESET_DIR)/mutant
	mkdir -p $(PENDING_RESET_DIR)/mutant
	cp $(CHECK_RTL) $(PENDING_RESET_DIR)/mutant/
	sed $(PENDING_RESET_MUTANT_SED) rtl/esw_queue_status.sv > $(PENDING_RESET_DIR)/mutant/esw_queue_status.sv
	if cmp -s rtl/esw_queue_status.sv $(PENDING_RESET_DIR)/mutant/esw_queue_status.sv; then \
	    echo "pending-reset-test-mutant: the pending flags were not changed"; exit 1; \
	fi
	if $(CHECK_SIMULATE) esw_pending_reset_tb $(addprefix $(PENDING_RESET_DIR)/mutant/,$(notdir $(CHECK_RTL))) \
	    $(WRAPPER_MODELS) $(SRAM_MODELS) $(PENDING_RESET_BENCH) > $(PENDING_RESET_DIR)/mutant.log 2>&1; then \
	    echo "pending-reset-test-mutant: the bench passed the mutated pending flags"; exit 1; \
	fi
	grep -q '^BENCH FAIL' $(PENDING_RESET_DIR)/mutant.log \
	    || { grep -v warning $(PENDING_RESET_DIR)/mutant.log | tail -30; echo "pending-reset-test-mutant: no verdict"; exit 1; }
	grep ' ns FAIL ' $(PENDING_RESET_DIR)/mutant.log | head -3
	grep -q ' ns FAIL request windows opened in the core reset: phy_sleep_abort\[[0-6]\] rose ' $(PENDING_RESET_DIR)/mutant.log \
	    || { echo "pending-reset-test-mutant: rejected, but not for an abort in the core reset"; exit 1; }
	echo "pending-reset-test-mutant: rejected"

# KNOWN RISKS
# One session for each corner of the table on its role's extraction of the final layout, then the corners side by
# side.
RISK_STAGE ?= final
RISK_SPEF_DIR ?= $(BUILD)/$(RISK_STAGE)/spef
RISK_CORNERS = $(CORNERS)
RISK_SCAN_LOG ?= $(BUILD)/checks/scan_shift.log
.PHONY: risk-report
risk-report:
	$(call need,TECH_LEF)
	$(call need,PLACE_AND_ROUTE)
	$(call need,COMMON_SDC)
	$(call need,RISK_CORNERS)
	$(call need,CORNER_TABLE)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/risk_summary.txt $(foreach corner,$(RISK_CORNERS),$(CHECK_DIR)/risk_$(corner).txt)
	test -f $(BUILD)/$(RISK_STAGE)/$(DESIGN).odb || { echo "risk-report: no $(BUILD)/$(RISK_STAGE)/$(DESIGN).odb"; exit 1; }
	for corner in $(RISK_CORNERS); do \
	    RISK_CORNER=$$corner RISK_DB=$(BUILD)/$(RISK_STAGE)/$(DESIGN).odb RISK_SPEF_DIR=$(RISK_SPEF_DIR) \
	    RISK_DERATE_SDC=$(COMMON_SDC) RISK_FIGURES=$(CHECK_DIR)/risk_$$corner.txt \
	        $(PLACE_AND_ROUTE) scripts/risk_report.tcl > $(CHECK_DIR)/risk_$$corner.log 2>&1 \
	        || { grep -v '^\[' $(CHECK_DIR)/risk_$$corner.log | tail -20; echo "risk-report: $$corner failed"; exit 1; }; \
	    grep '^risk figures' $(CHECK_DIR)/risk_$$corner.log; \
	done
	RISK_CORNERS="$(RISK_CORNERS)" RISK_CHECK_DIR=$(CHECK_DIR) RISK_SUMMARY=$(CHECK_DIR)/risk_summary.txt \
	RISK_RUN="$(RISK_STAGE) layout of commit $$(git rev-parse --short HEAD)" RISK_SCAN_LOG=$(RISK_SCAN_LOG) \
	RISK_SCAN_CHAINS=$(BUILD)/reports/scan_chains.txt \
	    tclsh scripts/risk_report.tcl > $(CHECK_DIR)/risk_summary.log 2>&1 || { cat $(CHECK_DIR)/risk_summary.log; exit 1; }
	cat $(CHECK_DIR)/risk_summary.txt

# POWER BREAKDOWN
# The sign-off command's power check runs the workload on the final layout, and its instances are then put in
# classes. POWER_RUN names the output folder of an earlier run to read instead, such as the release run's.
POWER_RUN ?=
POWER_DIR = $(or $(POWER_RUN),$(BUILD)/signoff/power)
POWER_OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
POWER_REPORT = python3 scripts/power_report.py --config $(SIGNOFF_CONFIG) --cell-liberty-dir $(CHECK_LIB_DIR) \
    --macro-liberty $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib) --openroad "$(POWER_OPENROAD)"
.PHONY: power-report power-report-bad
power-report:
	$(call need,SIGNOFF_CONFIG)
	$(call need,MACROS)
	$(if $(POWER_RUN),,signoff run $(SIGNOFF_CONFIG) --only power -j 4 -D build=$(BUILD) --out $(POWER_DIR))
	$(POWER_REPORT) --run $(POWER_DIR) --work $(CHECK_DIR)/power --out $(BUILD)/reports \
	    --registers-out $(BUILD)/reports/power_registers.tsv

# The same run with its instances.tsv cut short must fail.
POWER_BAD_DIR = $(CHECK_DIR)/power_bad
power-report-bad:
	$(call need,SIGNOFF_CONFIG)
	test -f $(POWER_DIR)/power/instances.tsv || { echo "power-report-bad: no $(POWER_DIR)/power/instances.tsv"; exit 1; }
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(POWER_BAD_DIR)/power
	for folder in activity layout parasitics; do ln -s $(abspath $(POWER_DIR))/$$folder $(POWER_BAD_DIR)/$$folder; done
	cp $(POWER_DIR)/report.json $(POWER_BAD_DIR)
	head -n 300000 $(POWER_DIR)/power/instances.tsv > $(POWER_BAD_DIR)/power/instances.tsv
	if $(POWER_REPORT) --run $(POWER_BAD_DIR) --work $(POWER_BAD_DIR)/work --out $(POWER_BAD_DIR)/reports \
	        > $(POWER_BAD_DIR)/bad.log 2>&1; then \
	    echo "power-report-bad: the report passed an instances.tsv cut short"; exit 1; \
	fi
	grep '^power_report:' $(POWER_BAD_DIR)/bad.log
	grep -q '^power_report: .*instances.tsv' $(POWER_BAD_DIR)/bad.log
	echo "power-report-bad: the report failed on the cut instances.tsv, as it must"
