# Tool set-up

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Synthesis of the lane, with the define of the configuration
$(LANE_NETLIST): $(RTL) $(PROJECT_DIR)/constraints/icf_lane_func.sdc $(PROJECT_DIR)/tools/synth.tcl $(BUILD)/macros/macros.mk
	mkdir -p $(dir $@)
	rm -f $@
	$(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl top icf_lane out $(dir $@) \
	    rtl "$(RTL)" sdc $(PROJECT_DIR)/constraints/icf_lane_func.sdc \
	    cell_lib $(SYNTH_CELL_LIB) macro_lib "$(MACRO_SLOW)" tech_lef $(SYNTH_TECH_LEF) \
	    defines "$(RTL_DEFINES)" threads $(THREADS) > $(dir $@)synth.log 2>&1 || { cat $(dir $@)synth.log; exit 1; }
	grep -h "Warning\|FLOW-04[06]" $(dir $@)synth.log
	test -s $@

# Synthesis of the top, with the lane as a hard macro
$(TOP_NETLIST): $(RTL) $(PROJECT_DIR)/constraints/mawenzi_icf_func.sdc $(PROJECT_DIR)/tools/synth.tcl $(BUILD)/macros/macros.mk
	mkdir -p $(dir $@)
	rm -f $@
	$(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl top mawenzi_icf out $(dir $@) \
	    rtl "$(RTL)" sdc $(PROJECT_DIR)/constraints/mawenzi_icf_func.sdc blackbox icf_lane \
	    cell_lib $(SYNTH_CELL_LIB) extra_lib "$(wildcard $(LANE_VIEWS)/icf_lane_slow.lib)" \
	    macro_lib "$(MACRO_SLOW)" tech_lef $(SYNTH_TECH_LEF) \
	    defines "$(RTL_DEFINES)" threads $(THREADS) > $(dir $@)synth.log 2>&1 || { cat $(dir $@)synth.log; exit 1; }
	grep -h "Warning\|FLOW-04[06]" $(dir $@)synth.log
	test -s $@

# Layout flow on the place-and-route tool
# Its tree builder spends skew on timing unless -max_skew bounds it, and
# CTS_ARGS replaces the flow's clustering settings, so those are repeated
# here. The sub-make expands the references from each level's settings.
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $$(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER) -max_skew $$(CTS_MAX_SKEW) -max_slew $$(CTS_MAX_SLEW)
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) PROJECT_DIR=$(PROJECT_DIR) 'CTS_ARGS=$(CTS_TOOL_ARGS)'

# Hooks of a level whose clock tree is built on wires estimated from the
# extraction rules, and whose repairs then go back to each corner's layer
# values (TREE_ON_EXTRACTION = 1 in its settings)
export TREE_WIRES_TCL := $(PROJECT_DIR)/tools/tree_wires.tcl
export LAYER_WIRES_TCL := $(PROJECT_DIR)/tools/layer_wires.tcl

# Database to DEF for the open tools
PNR_TO_DEF = $(PNR_EXE) -exit $(PROJECT_DIR)/flow/export_def.tcl

# Placed-design checks in the place-and-route tool
# The lane's views keep the scan arcs, and the functional mode ties scan_en
# and test_mode at the lane pins. The tool then warns with STA-3793 that the
# constants cannot act inside the model, which only leaves the scan arcs
# timed there too.
PNR_CHECK = CHECK_EXPECTED='*STA-3793*' $(PNR_EXE) -exit $(PROJECT_DIR)/flow/check_placed.tcl

# Placed paths between the lane's units
PNR_UNIT_PATHS = $(PNR_EXE) -exit $(PROJECT_DIR)/flow/unit_paths.tcl

# Timing views and abstract of a routed level
PNR_VIEWS = $(PNR_EXE) -exit $(PROJECT_DIR)/flow/views.tcl

# Clock skew ECO on the routed top
PNR_ECO = $(PNR_EXE) -exit $(PROJECT_DIR)/flow/mawenzi_icf/eco_skew.tcl

# Hold cells of a routed level by cause
PNR_HOLD_CELLS = $(PNR_EXE) -exit $(PROJECT_DIR)/flow/hold_cells.tcl

# Constraints of a routed level for hand-off
PNR_CONSTRAINTS = $(PNR_EXE) -exit $(PROJECT_DIR)/flow/write_constraints.tcl

# Any testbench in the simulator, from file lists, files or both:
#   make -f flow.mk sim BENCH_TOP=name BENCH_LIST=list.f [BENCH_FILES="files"] [SIM_SEED=n] [SIM_ARGS=...]
# BENCH_LIST paths count from the project, BENCH_LOCAL_LIST paths from the list's own folder.
SIM_SEED ?= 1
.PHONY: sim
sim:
	@test -n "$(BENCH_TOP)" || { echo "sim: give BENCH_TOP and BENCH_LIST or BENCH_FILES"; exit 1; }
	cd $(PROJECT_DIR) && $(SIM_EXE) sim $(if $(BENCH_LIST),-f $(BENCH_LIST)) $(if $(BENCH_LOCAL_LIST),-F $(BENCH_LOCAL_LIST)) $(BENCH_FILES) \
	    --top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_ARGS)
