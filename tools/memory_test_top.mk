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

# Equivalence of the top's ECO level
# The patched synthesis is the reference of the routed netlist, and the
# patched RTL that of the synthesis, which its inner stages guide. The lanes
# and memories are compared at their pins. The scan outputs are left out,
# and scan_en and test_mode are held at 0.
MBIST_TOP_EQUIV := $(BUILD)/equiv-top-su2-mbist
MBIST_TOP_EQUIV_BUDGET ?= 900
MBIST_TOP_EQUIV_THREADS ?= 4
mbist_top_comma := ,
MBIST_TOP_EQUIV_LIBS = $(subst ' ','$(mbist_top_comma) ',$(foreach lib,$(SYNTH_CELL_LIB) $(MBIST_LANE_VIEWS)/icf_lane_slow.lib $(MACRO_SLOW),'$(realpath $(lib))'))

.PHONY: equiv-top-mbist
$(MBIST_TOP_EQUIV)/inputs/ref.v: $(MBIST_TOP_SOURCES_STAMP) $(MBIST_LANE_VIEWS)/icf_lane_slow.lib $(BUILD)/macros/macros.mk
	mkdir -p $(dir $@)
	rm -f $@ $@.boxes
	$(SYNTH_EXE) ref --top mawenzi_icf -D ICF_STAGE_UNITS=2 --lib $(SYNTH_CELL_LIB) --lib $(MBIST_LANE_VIEWS)/icf_lane_slow.lib \
	    --lib $(MACRO_SLOW) --blackbox icf_lane --remove-port scan_out --findings $(MBIST_TOP_EQUIV)/ref.findings \
	    -o $@ $(MBIST_RTL) > $(MBIST_TOP_EQUIV)/ref.log 2>&1 || { cat $(MBIST_TOP_EQUIV)/ref.log; exit 1; }
	test -s $@ && test -f $@.boxes
$(MBIST_TOP_EQUIV)/inputs/synth.v: $(MBIST_TOP_NETLIST) $(PROJECT_DIR)/tools/equiv/remove_ports.tcl
	mkdir -p $(dir $@)
	tclsh $(PROJECT_DIR)/tools/equiv/remove_ports.tcl $< $@ mawenzi_icf scan_out
	rm -rf $(MBIST_TOP_EQUIV)/stages
	cp -r $(MBIST_TOP_SYNTH)/stages $(MBIST_TOP_EQUIV)/stages
$(MBIST_TOP_EQUIV)/inputs/net.v: $(MBIST_TOP_RESULTS)/6_final.odb $(PROJECT_DIR)/tools/equiv/remove_ports.tcl
	mkdir -p $(dir $@)
	tclsh $(PROJECT_DIR)/tools/equiv/remove_ports.tcl $(MBIST_TOP_RESULTS)/6_final.v $@ mawenzi_icf scan_out

# One step: folder, name, reference, netlist, hints line. Only exit 0 is a
# proof, so the exit code is kept.
define mbist_top_equiv_run
	sed -e "s|@LIBS@|$(MBIST_TOP_EQUIV_LIBS)|" -e "s|@THREADS@|$(MBIST_TOP_EQUIV_THREADS)|" -e "s|@GOLDEN@|$(3)|" \
	    -e "s|@CANDIDATE@|$(4)|" -e "s|@STEP@|$(2)|" -e "s|@HINTS@|$(5)|" -e "s|@BUDGET@|$(MBIST_TOP_EQUIV_BUDGET)|" \
	    $(PROJECT_DIR)/tools/equiv/mawenzi_icf.yaml > $(1)/$(2).yaml
	rm -f $(1)/$(2).json $(1)/$(2).log $(1)/$(2).status
	cd -P $(1) && start=$$(date +%s) && { { $(EQUIV_EXE) --config $(2).yaml 2>&1; echo $$? > $(2).status; } > $(2).run.log; } \
	    && tail -n 1 $(2).run.log && echo "$(2): checker finished in $$(( $$(date +%s) - start )) s with exit $$(cat $(2).status)"
endef

equiv-top-mbist: $(MBIST_TOP_EQUIV)/inputs/ref.v $(MBIST_TOP_EQUIV)/inputs/synth.v $(MBIST_TOP_EQUIV)/inputs/net.v \
    $(PROJECT_DIR)/tools/equiv/mawenzi_icf.yaml
	@echo "equiv-top-mbist: routed ECO netlist against the patched synthesis"
	$(call mbist_top_equiv_run,$(MBIST_TOP_EQUIV),routed,synth.v,net.v,)
	@echo "equiv-top-mbist: patched synthesis against the patched RTL"
	$(call mbist_top_equiv_run,$(MBIST_TOP_EQUIV),rtl,ref.v,synth.v,hints: ['stages'])
	test "$$(cat $(MBIST_TOP_EQUIV)/routed.status)" = 0 || { echo "equiv-top-mbist: FAIL, see $(MBIST_TOP_EQUIV)/routed.log"; exit 1; }
	test "$$(cat $(MBIST_TOP_EQUIV)/rtl.status)" = 0 || { echo "equiv-top-mbist: FAIL, see $(MBIST_TOP_EQUIV)/rtl.log"; exit 1; }
	@echo "equiv-top-mbist: PASS"
