# Memory test ECO of the derivative top, tool commands

MBIST_TOP_SDC := $(MBIST_SRC)/constraints/mawenzi_icf_func.sdc
MBIST_TOP_SYNTH := $(BUILD)/synth-top-su2-mbist
MBIST_TOP_NETLIST := $(MBIST_TOP_SYNTH)/mawenzi_icf.v
FROZEN_TOP_NETLIST := $(BUILD)/synth-top-su2/mawenzi_icf.v

.PHONY: synth-top-mbist check-synth-top-mbist

# Synthesis of the patched top with the ECO'd lane as a black box, as the
# frozen top's
synth-top-mbist: $(MBIST_TOP_NETLIST)
$(MBIST_TOP_NETLIST): $(MBIST_TOP_SOURCES_STAMP) $(MBIST_LANE_VIEWS)/icf_lane_slow.lib $(PROJECT_DIR)/tools/synth.tcl \
    $(BUILD)/macros/macros.mk $(PROJECT_DIR)/eco/memory_test/check_synthesis.py
	mkdir -p $(dir $@)
	rm -f $@
	$(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl top mawenzi_icf out $(dir $@) \
	    rtl "$(MBIST_RTL)" sdc $(MBIST_TOP_SDC) blackbox icf_lane \
	    cell_lib $(SYNTH_CELL_LIB) extra_lib $(MBIST_LANE_VIEWS)/icf_lane_slow.lib \
	    macro_lib "$(MACRO_SLOW)" tech_lef $(SYNTH_TECH_LEF) \
	    defines "ICF_STAGE_UNITS=2" threads $(THREADS) > $(dir $@)synth.log 2>&1 || { cat $(dir $@)synth.log; exit 1; }
	grep -h "Warning\|FLOW-04[06]" $(dir $@)synth.log
	test -s $@
	$(MBIST_CHECK_TOP_SYNTH) || { mv $@ $@.rejected; exit 1; }

# Test multiplexers and clock gates of the first stage kept to the end, and
# every register of the frozen top still there by name
MBIST_CHECK_TOP_SYNTH = $(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/check_synthesis.py \
    --patched $(MBIST_TOP_NETLIST) --first-stage $(MBIST_TOP_SYNTH)/stages/gathered.v --frozen $(FROZEN_TOP_NETLIST) \
    --mux-source $(MBIST_SRC)/rtl/icf_test_mux.sv --report $(MBIST_TOP_SYNTH)/check.txt
check-synth-top-mbist: $(MBIST_TOP_NETLIST)
	$(MBIST_CHECK_TOP_SYNTH)

# ECO stage on the routed top
PNR_MBIST_TOP_ECO = $(PNR_EXE) -exit $(PROJECT_DIR)/eco/memory_test/top_eco.tcl
