include tools/tools.mk

# DESIGN
DESIGN := esw

# OUTLINE
# Release 2.1's outline, fixed at RTL freeze, is the default; OUTLINE=compact builds the derivative in its own
# folder, on its own floorplan and with its own sign-off configurations.
OUTLINE ?= full
export OUTLINE
ifeq ($(OUTLINE),compact)
BUILD ?= build/$(DESIGN)_c
CONFIG_NAME := $(DESIGN)_c
else ifeq ($(OUTLINE),full)
BUILD ?= build/$(DESIGN)
CONFIG_NAME := $(DESIGN)
else
$(error OUTLINE is full or compact, not $(OUTLINE))
endif
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/esw_func.sdc
SHIFT_SDC := constraints/esw_shift.sdc
COMMON_SDC := constraints/esw_common.sdc
export DESIGN BUILD FUNC_SDC SHIFT_SDC

# SPEED GRADE
# One layout serves both grades, and it is built and repaired at the faster, whose constraints are the tighter.
export SPEED_GRADE := 83

# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# CORNERS
# The temperature range's five corners (specification, section "Temperature range"). A corner's role follows its
# process: slow corners are extracted at maximum RC, fast ones at minimum RC and the typical one at nominal RC. The
# flow, the constraints, the project's checks and the hand-off take their corners, libraries and extraction rules
# from this table and keep no list of their own: CORNER_TABLE gives each corner as NAME:ROLE:LIBERTY.
CORNERS := ss_100C_1v60 ss_n40C_1v60 tt_025C_1v80 ff_n40C_1v95 ff_100C_1v95
SLOW_CORNERS := $(filter ss_%,$(CORNERS))
TYPICAL_CORNERS := $(filter tt_%,$(CORNERS))
FAST_CORNERS := $(filter ff_%,$(CORNERS))
corner_role = $(if $(filter $(SLOW_CORNERS),$(1)),slow,$(if $(filter $(FAST_CORNERS),$(1)),fast,typical))
corner_lib = $(CELL_LIBS)/sky130_fd_sc_hd__$(1).lib
export CORNER_TABLE := $(foreach corner,$(CORNERS),$(corner):$(call corner_role,$(corner)):$(call corner_lib,$(corner)))
export RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
# The layout stages time and repair at every slow and fast corner: setup at the slow ones, hold at all four. At
# 1.60 V the slow cells are slower at -40 C than at 100 C, and ss -40 C binds setup on most paths.
export REPAIR_CORNERS ?= $(SLOW_CORNERS) $(FAST_CORNERS)
export TREE_REPAIR_CORNERS ?= $(firstword $(SLOW_CORNERS)) $(firstword $(FAST_CORNERS))
# Synthesis maps, and equivalence reads its cells, at the first slow corner.
SYNTH_CORNER := $(firstword $(SLOW_CORNERS))
export SLOW_LIB := $(call corner_lib,$(SYNTH_CORNER))
export MACRO_LEFS := $(foreach macro,$(MACROS),$(BUILD)/views/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(BUILD)/views/$(macro).lib)
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/make_tracks.tcl
# and2_0 is left out: its implant edge breaks npc.2 beside decaps and several other cells (seven markers in the
# second sign-off run's DRC).
export DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0

# FLOORPLAN
# The core is derived from the netlist at 44% and 1.5:1 until the outline is frozen by CORE_WIDTH and CORE_HEIGHT.
# The outline is frozen at the RTL freeze (cb94ec5): 44.0% at the floorplan of that netlist.
ifeq ($(OUTLINE),full)
export CORE_UTILIZATION := 0.44
export CORE_ASPECT := 1.5
export CORE_WIDTH := 3168.94
export CORE_HEIGHT := 2113.44
export FLOORPLAN_SCRIPTS := flow
export GUIDE_REGIONS := kept
# The trunk rule's doubled width and spacing made every tree later and the cold skew of rmii_ref wider here too
# (run temp1: core_clk 4.556 against 4.756 ns at ss 100 C, rmii_ref skew 0.548 against 0.887 ns at ss -40 C).
export CLOCK_TRUNK_RULE := none
# With the queue manager's gates the tree builder left clkbuf_4 and clkbuf_8 stages on loads up to 0.17 pF, whose slow
# edges made rmii_ref 0.51 ns wide at ss -40 C; those stages take the size for their load (run clk1, attempt C:
# rmii_ref skew 0.369 ns and core_clk to axi_clk 0.243 ns at ss -40 C).
export CLOCK_STAGE_SIZING := on
endif

# The compact outline: the core that the floorplan study chose within 5,100,000 um2 of die, the MAC block in the
# southwest and the table macros in the north-west.
ifeq ($(OUTLINE),compact)
# The outline is frozen by CORE_WIDTH and CORE_HEIGHT, so CORE_UTILIZATION only states what the netlist fills at the
# floorplan: 58.7% in release 3.0, 58.8% with release 4.1's queue manager gates (44,473 cells).
export CORE_UTILIZATION := 0.588
export CORE_ASPECT := 1.5
export CORE_WIDTH := 2744.36
export CORE_HEIGHT := 1819.68
export FLOORPLAN_SCRIPTS := flow/compact
export GUIDE_REGIONS := release_after_placement
export BUFFER_EAST_CHANNEL := 60.0
export TABLE_ARRANGEMENT := corner
export MAC_BLOCK_WIDTH := 900.0
export MAC_BLOCK_HEIGHT := 560.0
export MAC_BLOCK_MEMBERS := all
export EAST_PIN_SPAN := 500.0
# The trunk rule's doubled width and spacing made the routed core_clk tree 0.19 ns later here (run c1).
export CLOCK_TRUNK_RULE := none
# The tree is built of clkbuf_8 and clkbuf_16 only: with clkbuf_4 the heavy branches of core_clk spread to 0.68 to
# 0.73 ns at ss -40 C (run clk1, attempt A: 0.563 ns, and core_clk to axi_clk 0.130 ns).
export CTS_BUF_LIST := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
endif

# CLOCK TREE
# Leaves of up to 40 registers within 150 um; CLOCK_TRUNK_RULE of the outline widens the trunk's wires or not.
export CTS_CLUSTER_SIZE := 40
# The clock buffers the tree builder may use, and whether the tree step resizes stages for their loads (flow/
# clock_tree.tcl); each outline may set its own above.
export CTS_BUF_LIST ?= sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_STAGE_SIZING ?= off
export CTS_CLUSTER_DIAMETER := 150

# SCAN
export SCAN_CHAINS := 16

.PHONY: all sram_views synth floorplan stitch place layout-check versions clean FORCE
all: place

# MACRO VIEWS
# Run-time copies under build/: the gate area on the SRAM input pins lets antenna repair see those nets, and the
# Liberty copy drops the 0.04 ns pin slew limit that stops repair at the slow corner.
sram_views: $(MACRO_LEFS) $(MACRO_LIBS)
$(BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef scripts/macro_views.py
	python3 scripts/macro_views.py lef $< $@
$(BUILD)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib scripts/macro_views.py
	python3 scripts/macro_views.py lib $< $@

# CONTENT STAMPS
# Each stage depends on a stamp of the content of its inputs, rewritten only when that content changes.
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(COMMON_SDC) tools/synth.tcl tools/tools.mk $(MACRO_LIBS) Makefile
FLOORPLAN_INPUTS = $(BUILD)/synth/$(DESIGN).v $(FUNC_SDC) $(COMMON_SDC) $(MACRO_LEFS) flow/setup.tcl flow/floorplan.tcl \
                   flow/macro_procs.tcl $(FLOORPLAN_SCRIPTS)/macros.tcl $(FLOORPLAN_SCRIPTS)/pins.tcl \
                   $(FLOORPLAN_SCRIPTS)/regions.tcl flow/power_grid.tcl flow/scan_swap.tcl Makefile
STITCH_INPUTS = $(BUILD)/floorplan/$(DESIGN).odb flow/setup.tcl flow/stitch.tcl flow/scan_stitch.tcl
PLACE_INPUTS = $(BUILD)/stitch/$(DESIGN).odb flow/setup.tcl flow/place.tcl flow/spares.tcl flow/report_timing.tcl
CI_INPUTS = $(BUILD)/stitch/$(DESIGN).odb $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) flow/setup.tcl flow/checks.tcl scripts/check_log.py \
            Makefile

$(BUILD)/stamps/synth: FORCE | sram_views
	@scripts/content_hash.sh $@ $(SYNTH_INPUTS)
$(BUILD)/stamps/floorplan: $(BUILD)/synth/$(DESIGN).v FORCE
	@scripts/content_hash.sh $@ $(FLOORPLAN_INPUTS)
$(BUILD)/stamps/stitch: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	@scripts/content_hash.sh $@ $(STITCH_INPUTS)
$(BUILD)/stamps/place: $(BUILD)/stitch/$(DESIGN).odb FORCE
	@scripts/content_hash.sh $@ $(PLACE_INPUTS)
$(BUILD)/stamps/ci: $(BUILD)/stitch/$(DESIGN).odb FORCE
	@scripts/content_hash.sh $@ $(CI_INPUTS)

# FLOW CONSTRAINTS
# The layout stages time opposite clock edges at a 50% duty cycle (see the functional constraints); sign-off, the
# checks and the hand-off read the constraints whole.
FLOW_ENV := FLOW_DUTY_CYCLE=nominal

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/stamps/synth
	mkdir -p $(BUILD)/logs $(BUILD)/synth
	$(FLOW_ENV) SYNTH_TOP=$(DESIGN) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIBERTY="$(SLOW_LIB) $(MACRO_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTHESIZE) $@.tmp > $(BUILD)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/logs/synth.log; exit 1; }
	mv $@.tmp $@
	python3 scripts/cell_count.py $@ > $(BUILD)/synth/cells.txt
	cat $(BUILD)/synth/cells.txt

# LAYOUT STAGES
# Each stage reads the database of the one before it and leaves its own database and DEF.
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/stamps/floorplan
	mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(PLACE_AND_ROUTE) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl

stitch: $(BUILD)/stitch/$(DESIGN).odb
$(BUILD)/stitch/$(DESIGN).odb: $(BUILD)/stamps/stitch
	mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(PLACE_AND_ROUTE) -log $(BUILD)/logs/stitch.log flow/stitch.tcl

place: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/stamps/place
	mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(PLACE_AND_ROUTE) -log $(BUILD)/logs/place.log flow/place.tcl

# CI
# The flow through global placement and scan stitching, then the checks of constraints, macros, supplies, floorplan
# and chains in both modes. The log is read line by line and any line that is not known fails the target.
layout-check: $(BUILD)/ci.pass
$(BUILD)/ci.pass: $(BUILD)/stamps/ci
	rm -f $@
	mkdir -p $(BUILD)/logs
	CHECK_SDC=$(FUNC_SDC) $(PLACE_AND_ROUTE) -log $(BUILD)/logs/checks_func.log flow/checks.tcl > /dev/null
	python3 scripts/check_log.py $(BUILD)/logs/checks_func.log
	CHECK_SDC=$(SHIFT_SDC) $(PLACE_AND_ROUTE) -log $(BUILD)/logs/checks_shift.log flow/checks.tcl > /dev/null
	python3 scripts/check_log.py $(BUILD)/logs/checks_shift.log
	touch $@

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

# BACK END AND PROJECT CHECKS
include backend.mk
include checks.mk
include tools/equivalence.mk
include handoff.mk

# TEST
# What CI runs on every landing: the unit benches, the benches for single faults, the reset X check, the sign-off
# function checks of both grades (mutants and coverage once, on the RTL they share), the flow through placement with
# its checks, equivalence of the placed netlist with the RTL, and the early sign-off run at 83.3 MHz; then the compact
# outline's flow through placement with its checks and its early sign-off run at 83.3 MHz.
SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml
GRADE_SIGNOFF_CONFIG := signoff/$(CONFIG_NAME)83.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
GRADE_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: test signoff-function signoff-early signoff compact-early
test: unit queue-gate-check queue-gate-mutants sram-gate sram-gate-mutants priority-test priority-test-mutant clock-stop-test clock-stop-test-mutant sleep-admission-test sleep-admission-test-mutant axi-handshake-test axi-handshake-test-mutant reset-lookup-test reset-lookup-test-mutant pending-reset-test pending-reset-test-mutant xcheck signoff-function place layout-check floorplan-check scan-sim equiv signoff-early \
      compact-early

signoff-function: | sram_views
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD)/signoff/function
	signoff run $(GRADE_SIGNOFF_CONFIG) --only $(GRADE_FUNCTION_CHECKS) --out $(BUILD)/signoff/function83

signoff-early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/early

# COMPACT OUTLINE
# The release outline exports its build folder, so the compact one's is given on the nested make's command line.
COMPACT_BUILD ?= build/$(DESIGN)_c
compact-early:
	$(MAKE) OUTLINE=compact BUILD=$(COMPACT_BUILD) place layout-check floorplan-check signoff-early

# The whole sign-off of the one layout at both grades, then the project's own checks of what the command does not
# measure. Every check runs, whatever an earlier one gave; the target fails if any of them failed. Both runs are
# recorded in runs/signoff.csv unless SIGNOFF_RECORD is emptied. One configuration of release 2.1's outline peaks
# near 27 GB and the two side by side reached 48.1 GB in release 4.0's run, where the kernel killed a routing check
# on the 48 GB machine; so that outline runs its two configurations one after the other on fourteen cores, and the
# compact one (37.2 GB for both) side by side on seven cores each. SIGNOFF_SIDE_BY_SIDE overrides the choice.
# SIGNOFF_RELEASE=--release applies the release bars instead of recording: the command does not record and apply
# them in one run, so a release takes recorded runs first.
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD ?= $(if $(SIGNOFF_RELEASE),,--record)
ifeq ($(OUTLINE),full)
SIGNOFF_SIDE_BY_SIDE ?= 0
else
SIGNOFF_SIDE_BY_SIDE ?= 1
endif
SIGNOFF_CORES ?= $(if $(filter 1,$(SIGNOFF_SIDE_BY_SIDE)),7,14)
PROJECT_CHECKS := clock-report hold-report xcheck-netlist scan-sim
signoff: final gds
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/full \
	    > $(BUILD)/signoff/full.log 2>&1 & base=$$!; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" != 1 ]; then wait $$base || status=1; fi; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/full83 \
	    > $(BUILD)/signoff/full83.log 2>&1 & grade=$$!; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then wait $$base || status=1; fi; \
	wait $$grade || status=1; \
	cat $(BUILD)/signoff/full.log $(BUILD)/signoff/full83.log; \
	$(MAKE) -k $(PROJECT_CHECKS) SCAN_STAGE=final XCHECK_NETLIST=$(BUILD)/final/$(DESIGN).v || status=1; \
	exit $$status
