# ECO BENCH
# The patched bench runs in the simulator, four-state with a fixed seed, on the patched RTL and on netlists. A run
# passes when the simulator exits 0 and the bench's output ends with BENCH PASS. The simulator's own messages go to
# a file of their own, because its warning summary comes after the bench's last line. ECO_TESTS narrows the runs
# to some tests by name, such as "registers reset_axi".
ECO_TEST_DIR = $(ECO_BUILD)/tests
ECO_TESTS ?=
eco_comma := ,
eco_design = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
ECO_BENCH_TOP := $(call eco_design,design["bench"]["top"])
ECO_BENCH_SOURCES := $(call eco_design," ".join(design["bench"]["files"]))
ECO_BENCH_FILES = $(foreach file,$(ECO_BENCH_SOURCES),\
    $(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SOURCE_DIR)/$(file),$(file)))
ECO_PERIOD_NS := $(call eco_design,design["clocks"][0]["period_ns"])

# Each run is one word, its plusargs joined by commas, and its log is named without the plus signs, as
# "test=registers,seed=1".
ECO_BENCH_RUNS := $(call eco_design," ".join("$(eco_comma)".join(run.split()) for run in design["bench"]["plusargs"]))
ECO_TEST_PATTERNS = $(foreach test,$(ECO_TESTS),+test=$(test)$(eco_comma)%)
ECO_SELECTED_RUNS = $(if $(ECO_TESTS),$(filter $(ECO_TEST_PATTERNS),$(ECO_BENCH_RUNS)),$(ECO_BENCH_RUNS))
ECO_REGISTERS_RUN = $(filter +test=registers$(eco_comma)%,$(ECO_BENCH_RUNS))
ECO_UNKNOWN_TESTS = $(strip $(foreach test,$(ECO_TESTS),$(if $(filter +test=$(test)$(eco_comma)%,$(ECO_BENCH_RUNS)),,$(test))))

# A selection that names a test the bench lacks, or leaves no run, fails rather than passing empty.
eco_selection = test -z "$(ECO_UNKNOWN_TESTS)" || { echo "$(1): no run for $(ECO_UNKNOWN_TESTS)"; exit 1; }; \
	test -n "$(ECO_SELECTED_RUNS)" || { echo "$(1): no runs"; exit 1; }

# Gate-level runs take the kit's cell models without timing. The bench still imports the RTL package, and the scan
# inputs stay at 0 as the bench drives them.
ECO_GATE_MODELS = $(CELL_MODELS_ZERO_DELAY) $(CELL_MODELS) $(SRAM_MODELS)
ECO_OLD_NETLIST ?= build/esw/final/$(DESIGN).v

# $(1) log folder, $(2) design files, $(3) bench files, $(4) runs. Prints one line a run and fails if any run fails.
# Only the logs of the selected runs are replaced, so that makes with other ECO_TESTS can share the folder.
eco_bench = status=0; \
	for run in $(4); do \
	    name=$$(echo $$run | tr -d +); \
	    rm -f $(1)/$$name.log $(1)/$$name.err; \
	    $(CHECK_SIMULATE) $(ECO_BENCH_TOP) $(2) $(3) $$(echo $$run | tr , ' ') +period_ns=$(ECO_PERIOD_NS) \
	        > $(1)/$$name.log 2> $(1)/$$name.err; \
	    if [ $$? -eq 0 ] && [ "$$(tail -1 $(1)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "$$name: BENCH PASS"; \
	    else \
	        echo "$$name: failed, see $(1)/$$name.log"; \
	        cat $(1)/$$name.log $(1)/$$name.err | grep -e ' ns FAIL ' -e 'rror' | grep -v -i warning | head -5; \
	        status=1; \
	    fi; \
	done; \
	test $$status -eq 0

.PHONY: eco-bench eco-bench-netlist eco-bench-old-netlist

# PATCHED RTL
eco-bench: $(ECO_BUILD)/design.json
	$(call need,SIMULATE)
	$(call eco_selection,eco-bench)
	mkdir -p $(ECO_TEST_DIR)/rtl
	$(call eco_bench,$(ECO_TEST_DIR)/rtl,$(WRAPPER_MODELS) $(SRAM_MODELS) $(ECO_RTL_FILES),$(ECO_BENCH_FILES),\
	    $(ECO_SELECTED_RUNS))
	echo "eco-bench: BENCH PASS"

# NETLIST
# The ECO's final netlist unless NETLIST names another.
eco-bench-netlist: NETLIST ?= $(ECO_BUILD)/final/$(DESIGN).v
eco-bench-netlist: $(ECO_BUILD)/design.json
	$(call need,SIMULATE)
	test -f $(NETLIST) || { echo "eco-bench-netlist: no netlist $(NETLIST)"; exit 1; }
	$(call eco_selection,eco-bench-netlist)
	mkdir -p $(ECO_TEST_DIR)/netlist
	$(call eco_bench,$(ECO_TEST_DIR)/netlist,$(ECO_GATE_MODELS) $(NETLIST) \
	    $(filter %_pkg.sv,$(ECO_RTL_FILES)),$(ECO_BENCH_FILES),$(ECO_SELECTED_RUNS))
	echo "eco-bench-netlist: BENCH PASS on $(NETLIST)"

# RELEASE 1.1 NETLIST
# The frozen bench passes the registers run on the netlist of release 1.1, and the patched bench must fail it there
# with the first IRQ_TEST check as its first failure, since that release has no IRQ_TEST. This target passes only
# then.
ECO_OLD_DIR = $(ECO_TEST_DIR)/old_netlist
ECO_OLD_LOG = $(ECO_OLD_DIR)/patched/$(subst +,,$(ECO_REGISTERS_RUN)).log

eco-bench-old-netlist: $(ECO_BUILD)/design.json
	$(call need,SIMULATE)
	test -f $(ECO_OLD_NETLIST) || { echo "eco-bench-old-netlist: no netlist $(ECO_OLD_NETLIST)"; exit 1; }
	test -n "$(ECO_REGISTERS_RUN)" || { echo "eco-bench-old-netlist: the bench has no registers run"; exit 1; }
	rm -rf $(ECO_OLD_DIR)
	mkdir -p $(ECO_OLD_DIR)/frozen $(ECO_OLD_DIR)/patched
	$(call eco_bench,$(ECO_OLD_DIR)/frozen,$(ECO_GATE_MODELS) $(ECO_OLD_NETLIST) $(filter %_pkg.sv,$(RTL_FILES)),\
	    $(ECO_BENCH_SOURCES),$(ECO_REGISTERS_RUN))
	if $(call eco_bench,$(ECO_OLD_DIR)/patched,$(ECO_GATE_MODELS) $(ECO_OLD_NETLIST) $(filter %_pkg.sv,$(RTL_FILES)),\
	    $(ECO_BENCH_FILES),$(ECO_REGISTERS_RUN)); then \
	    echo "eco-bench-old-netlist: the patched bench passed release 1.1"; exit 1; \
	fi
	grep -q '^BENCH FAIL' $(ECO_OLD_LOG) || { echo "eco-bench-old-netlist: no verdict"; exit 1; }
	grep -m 1 ' ns FAIL ' $(ECO_OLD_LOG) | grep -q ' ns FAIL IRQ_TEST set: irq stayed 0' \
	    || { echo "eco-bench-old-netlist: the first failure is not the IRQ_TEST check"; exit 1; }
	echo "eco-bench-old-netlist: rejected at $$(grep -m 1 ' ns FAIL ' $(ECO_OLD_LOG))"
