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

# Equivalence of the ECO level
# Three links, each its own step: the patched RTL against the patched
# synthesis, guided by its inner stages, the patched synthesis against the
# ECO's synthesized netlist, and that netlist against the routed ECO lane.
# Every netlist drives scan_out from the chains or ties it, so the port is
# left out everywhere, and scan_en and test_mode are held at 0.
MBIST_EQUIV := $(BUILD)/equiv-lane-su2-mbist
MBIST_EQUIV_FAULT := $(BUILD)/equiv-lane-su2-mbist-fault
MBIST_EQUIV_BUDGET ?= 600
MBIST_ECO_NETLIST := $(MBIST_RESULTS)/6_final.v
MBIST_EQUIV_LIBS = $(subst ' ','$(comma) ',$(foreach lib,$(SYNTH_CELL_LIB) $(MACRO_SLOW),'$(realpath $(lib))'))
comma := ,

.PHONY: equiv-lane-mbist equiv-lane-mbist-fault
$(MBIST_EQUIV)/inputs/ref.v: $(MBIST_RTL) $(BUILD)/macros/macros.mk
	mkdir -p $(dir $@)
	rm -f $@ $@.boxes
	$(SYNTH_EXE) ref --top icf_lane -D ICF_STAGE_UNITS=2 --lib $(SYNTH_CELL_LIB) --lib $(MACRO_SLOW) --remove-port scan_out \
	    --findings $(MBIST_EQUIV)/ref.findings -o $@ $(MBIST_RTL) > $(MBIST_EQUIV)/ref.log 2>&1 \
	    || { cat $(MBIST_EQUIV)/ref.log; exit 1; }
	test -s $@ && test -f $@.boxes
$(MBIST_EQUIV)/inputs/synth.v: $(MBIST_LANE_NETLIST) $(PROJECT_DIR)/tools/equiv/remove_ports.tcl
	mkdir -p $(dir $@)
	tclsh $(PROJECT_DIR)/tools/equiv/remove_ports.tcl $< $@ icf_lane scan_out
	rm -rf $(MBIST_EQUIV)/stages
	cp -r $(MBIST_SYNTH)/stages $(MBIST_EQUIV)/stages
$(MBIST_EQUIV)/inputs/eco.v: $(MBIST_WORK)/eco_synth.v $(PROJECT_DIR)/tools/equiv/remove_ports.tcl
	mkdir -p $(dir $@)
	tclsh $(PROJECT_DIR)/tools/equiv/remove_ports.tcl $< $@ icf_lane scan_out
$(MBIST_EQUIV)/inputs/net.v: $(MBIST_RESULTS)/6_final.odb $(PROJECT_DIR)/tools/equiv/remove_ports.tcl
	test $(MBIST_ECO_NETLIST) -nt $< || { echo "equiv-lane-mbist: $(MBIST_ECO_NETLIST) is missing or older than its database"; exit 1; }
	mkdir -p $(dir $@)
	tclsh $(PROJECT_DIR)/tools/equiv/remove_ports.tcl $(MBIST_ECO_NETLIST) $@ icf_lane scan_out

# One step: folder, name, reference, netlist, hints line. Only exit 0 is a
# proof, so the exit code is kept.
define mbist_equiv_run
	sed -e "s|@LIBS@|$(MBIST_EQUIV_LIBS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@GOLDEN@|$(3)|" -e "s|@CANDIDATE@|$(4)|" \
	    -e "s|@STEP@|$(2)|" -e "s|@HINTS@|$(5)|" -e "s|@BUDGET@|$(MBIST_EQUIV_BUDGET)|" \
	    $(PROJECT_DIR)/tools/equiv/icf_lane.yaml > $(1)/$(2).yaml
	grep -qx "budget_wall_s: $(MBIST_EQUIV_BUDGET)" $(1)/$(2).yaml
	rm -f $(1)/$(2).json $(1)/$(2).log $(1)/$(2).status
	cd -P $(1) && start=$$(date +%s) && { { $(EQUIV_EXE) --config $(2).yaml 2>&1; echo $$? > $(2).status; } > $(2).run.log; } \
	    && tail -n 1 $(2).run.log && echo "$(2): checker finished in $$(( $$(date +%s) - start )) s with exit $$(cat $(2).status)"
endef

# Verdict of the steps: folder, exit code wanted, target, steps
define mbist_equiv_verdict
	status=0; for step in $(4); do \
	    code=$$(cat $(1)/$$step.status); \
	    test "$$code" = $(2) || { echo "$(3): $$step ended with exit $$code where $(2) was wanted, see $(1)/$$step.log"; status=1; }; \
	done; test $$status = 0 || { echo "$(3): FAIL"; exit 1; }
endef

# Every step runs, so that each link has its answer, and the target fails
# unless all three are proofs.
equiv-lane-mbist: $(MBIST_EQUIV)/inputs/ref.v $(MBIST_EQUIV)/inputs/synth.v $(MBIST_EQUIV)/inputs/eco.v $(MBIST_EQUIV)/inputs/net.v
	@echo "equiv-lane-mbist: patched synthesis against the patched RTL"
	$(call mbist_equiv_run,$(MBIST_EQUIV),rtl,ref.v,synth.v,hints: ['stages'])
	@echo "equiv-lane-mbist: ECO's synthesized netlist against the patched synthesis"
	$(call mbist_equiv_run,$(MBIST_EQUIV),synthesis,synth.v,eco.v,)
	@echo "equiv-lane-mbist: routed ECO netlist against the ECO's synthesized netlist"
	$(call mbist_equiv_run,$(MBIST_EQUIV),routed,eco.v,net.v,)
	$(call mbist_equiv_verdict,$(MBIST_EQUIV),0,equiv-lane-mbist,rtl synthesis routed)
	@echo "equiv-lane-mbist: PASS"

# Fault check
# Each link is run again with one NAND on slot owner 2 of the scheduler made
# a NOR in its netlist, and must come out not equivalent (exit 1).
MBIST_FAULT_CELL := sg13g2_nand2_1
MBIST_FAULT_NEW_CELL := sg13g2_nor2_1
MBIST_FAULT_PREFIX := \u_sched.slot_owner[2]
define mbist_fault_copy
	tclsh $(PROJECT_DIR)/tools/equiv/swap_cell.tcl $(MBIST_EQUIV)/inputs/$(1).v $(MBIST_EQUIV_FAULT)/inputs/$(1)-fault.v \
	    $(MBIST_FAULT_CELL) $(MBIST_FAULT_NEW_CELL) '$(MBIST_FAULT_PREFIX)'
endef
equiv-lane-mbist-fault: $(MBIST_EQUIV)/inputs/ref.v $(MBIST_EQUIV)/inputs/synth.v $(MBIST_EQUIV)/inputs/eco.v $(MBIST_EQUIV)/inputs/net.v \
    $(PROJECT_DIR)/tools/equiv/swap_cell.tcl
	mkdir -p $(MBIST_EQUIV_FAULT)/inputs
	rm -rf $(MBIST_EQUIV_FAULT)/stages
	cp -r $(MBIST_EQUIV)/stages $(MBIST_EQUIV_FAULT)/stages
	cp $(MBIST_EQUIV)/inputs/ref.v $(MBIST_EQUIV)/inputs/ref.v.boxes $(MBIST_EQUIV)/inputs/synth.v $(MBIST_EQUIV)/inputs/eco.v \
	    $(MBIST_EQUIV_FAULT)/inputs/
	$(call mbist_fault_copy,synth)
	$(call mbist_fault_copy,eco)
	$(call mbist_fault_copy,net)
	$(call mbist_equiv_run,$(MBIST_EQUIV_FAULT),rtl-fault,ref.v,synth-fault.v,hints: ['stages'])
	$(call mbist_equiv_run,$(MBIST_EQUIV_FAULT),synthesis-fault,synth.v,eco-fault.v,)
	$(call mbist_equiv_run,$(MBIST_EQUIV_FAULT),routed-fault,eco.v,net-fault.v,)
	$(call mbist_equiv_verdict,$(MBIST_EQUIV_FAULT),1,equiv-lane-mbist-fault,rtl-fault synthesis-fault routed-fault)
	@echo "equiv-lane-mbist-fault: PASS, the swapped cell was found in every link"
