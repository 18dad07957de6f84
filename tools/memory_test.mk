# Memory test ECO of the derivative lane, tool commands

# Patched sources
# The patched copy keeps the frozen file names under its own rtl/ folder and
# adds the test multiplexer and the controller.
MBIST_SRC ?= $(BUILD)/eco-memory-test/src
MBIST_RTL := $(sort $(patsubst $(PROJECT_DIR)/rtl/%,$(MBIST_SRC)/rtl/%,$(RTL)) \
    $(MBIST_SRC)/rtl/icf_test_mux.sv $(MBIST_SRC)/rtl/icf_mbist.sv)
MBIST_SDC := $(MBIST_SRC)/constraints/icf_lane_func.sdc
MBIST_SYNTH := $(BUILD)/synth-lane-su2-mbist
MBIST_LANE_NETLIST := $(MBIST_SYNTH)/icf_lane.v
FROZEN_LANE_NETLIST := $(BUILD)/synth-lane-su2/icf_lane.v

.PHONY: synth-lane-mbist check-synth-lane-mbist

# The patched copy comes from make eco-sources, which rewrites it only when
# a patch or a frozen source has changed.
$(MBIST_SRC)/.inputs.sha256: $(wildcard $(PROJECT_DIR)/eco/memory_test/*.patch) $(RTL) $(PROJECT_DIR)/constraints/icf_lane_func.sdc
	$(MAKE) -f $(PROJECT_DIR)/Makefile eco-sources
$(MBIST_RTL) $(MBIST_SDC): $(MBIST_SRC)/.inputs.sha256

# Synthesis of the patched lane with two stage units, as the frozen lane's
synth-lane-mbist: $(MBIST_LANE_NETLIST)
$(MBIST_LANE_NETLIST): $(MBIST_RTL) $(MBIST_SDC) $(PROJECT_DIR)/tools/synth.tcl $(BUILD)/macros/macros.mk \
    $(PROJECT_DIR)/eco/memory_test/check_synthesis.py
	mkdir -p $(dir $@)
	rm -f $@
	$(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl top icf_lane out $(dir $@) \
	    rtl "$(MBIST_RTL)" sdc $(MBIST_SDC) \
	    cell_lib $(SYNTH_CELL_LIB) macro_lib "$(MACRO_SLOW)" tech_lef $(SYNTH_TECH_LEF) \
	    defines "ICF_STAGE_UNITS=2" threads $(THREADS) > $(dir $@)synth.log 2>&1 || { cat $(dir $@)synth.log; exit 1; }
	grep -h "Warning\|FLOW-04[06]" $(dir $@)synth.log
	test -s $@
	$(MBIST_CHECK_SYNTH) || { mv $@ $@.rejected; exit 1; }

# Test multiplexers and clock gates of the first stage kept to the end, and
# every register of the frozen netlist still there by name
MBIST_CHECK_SYNTH = $(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/check_synthesis.py \
    --patched $(MBIST_LANE_NETLIST) --first-stage $(MBIST_SYNTH)/stages/gathered.v --frozen $(FROZEN_LANE_NETLIST) \
    --mux-source $(MBIST_SRC)/rtl/icf_test_mux.sv --renamed 'u_sched.*' --report $(MBIST_SYNTH)/check.txt
check-synth-lane-mbist: $(MBIST_LANE_NETLIST) $(FROZEN_LANE_NETLIST)
	$(MBIST_CHECK_SYNTH)

# ECO stage on the routed lane
PNR_MBIST_ECO = $(PNR_EXE) -exit $(PROJECT_DIR)/eco/memory_test/lane_eco.tcl
