# Equivalence of the lane

$(if $(LANE_RESULTS),,$(error equiv.mk needs flow.mk: make -f flow.mk -f tools/equiv.mk equiv-lane))

EQUIV_WORK := $(BUILD)/equiv$(BUILD_SUFFIX)
EQUIV_SCRIPTS := $(PROJECT_DIR)/tools/equiv
EQUIV_PLACED := $(LANE_RESULTS)/$(PLACED)
EQUIV_ROUTED := $(LANE_RESULTS)/$(FINAL)
EQUIV_LANE := $(EQUIV_WORK)/lane
EQUIV_FAULT := $(EQUIV_WORK)/lane-fault
EQUIV_BUDGET ?= 600

.PHONY: equiv-lane equiv-lane-routed equiv-lane-fault equiv-lane-routed-fault

# Reference from the RTL, read with the define of the configuration
# The RTL ties scan_out low and the stitched netlist drives it from the
# chains, so the port is left out of both designs.
$(EQUIV_LANE)/inputs/ref.v: $(RTL) $(BUILD)/macros/macros.mk $(PROJECT_DIR)/tools/equiv.mk
	mkdir -p $(dir $@)
	rm -f $@ $@.boxes
	@echo "equiv-lane: reference from the RTL$(if $(RTL_DEFINES), with $(RTL_DEFINES))"
	$(SYNTH_EXE) ref --top icf_lane $(addprefix -D ,$(RTL_DEFINES)) --lib $(SYNTH_CELL_LIB) --lib $(MACRO_SLOW) \
	    --remove-port scan_out --findings $(EQUIV_LANE)/ref.findings -o $@ $(RTL) > $(EQUIV_LANE)/ref.log 2>&1 \
	    || { cat $(EQUIV_LANE)/ref.log; exit 1; }
	test -s $@ && test -f $@.boxes
	grep -v '^\(wire\|memory\|module\|file\) ' $(EQUIV_LANE)/ref.findings | sed 's/^/equiv-lane: reference finding: /'

# Synthesized netlist without the scan outputs, and the synthesis stages
# that guide the first step
$(EQUIV_LANE)/inputs/synth.v: $(LANE_NETLIST) $(EQUIV_SCRIPTS)/remove_ports.tcl
	mkdir -p $(dir $@)
	tclsh $(EQUIV_SCRIPTS)/remove_ports.tcl $< $@ icf_lane scan_out
	rm -rf $(EQUIV_LANE)/stages
	cp -r $(dir $(LANE_NETLIST))stages $(EQUIV_LANE)/stages

# Placed and routed netlists without the scan outputs
#   $(call equiv_netlist,layout netlist without .v,copy)
define equiv_netlist
	test $(1).v -nt $(1).odb || { echo "equiv-lane: $(1).v is missing or older than its database"; exit 1; }
	mkdir -p $(dir $(2))
	tclsh $(EQUIV_SCRIPTS)/remove_ports.tcl $(1).v $(2) icf_lane scan_out
endef
$(EQUIV_LANE)/inputs/net.v: $(EQUIV_PLACED).def $(EQUIV_SCRIPTS)/remove_ports.tcl
	$(call equiv_netlist,$(EQUIV_PLACED),$@)
$(EQUIV_LANE)/inputs/routed.v: $(EQUIV_ROUTED).odb $(EQUIV_SCRIPTS)/remove_ports.tcl
	$(call equiv_netlist,$(EQUIV_ROUTED),$@)

# Job file and run of one step
# The checker refuses a path through the build link, so it runs in the
# real folder. Its exit code is kept, since only 0 is a proof.
#   $(call equiv_run,folder,step,golden,candidate,hints line)
comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(foreach lib,$(SYNTH_CELL_LIB) $(MACRO_SLOW),'$(realpath $(lib))'))
define equiv_run
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@GOLDEN@|$(3)|" -e "s|@CANDIDATE@|$(4)|" \
	    -e "s|@STEP@|$(2)|" -e "s|@HINTS@|$(5)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" $(EQUIV_SCRIPTS)/icf_lane.yaml > $(1)/$(2).yaml
	grep -qx "budget_wall_s: $(EQUIV_BUDGET)" $(1)/$(2).yaml
	rm -f $(1)/$(2).json $(1)/$(2).log $(1)/$(2).status
	cd -P $(1) && start=$$(date +%s) && { { $(EQUIV_EXE) --config $(2).yaml 2>&1; echo $$? > $(2).status; } | tee $(2).run.log; } \
	    && echo "$(2): checker finished in $$(( $$(date +%s) - start )) s with exit $$(cat $(2).status)"
endef

# Verdict of one step: folder, step, exit code wanted, target
define equiv_verdict
	test "$$(cat $(1)/$(2).status)" = $(3) || { echo "$(4): FAIL, $(2) ended with exit $$(cat $(1)/$(2).status) where $(3) was wanted, see $(1)/$(2).log"; exit 1; }
endef

# The RTL against the synthesized netlist, guided by the synthesis stages,
# then the synthesized netlist against the placed one. Without the stages
# the products of the one stage unit stayed open after 600 s.
equiv-lane: $(EQUIV_LANE)/inputs/ref.v $(EQUIV_LANE)/inputs/synth.v $(EQUIV_LANE)/inputs/net.v $(EQUIV_SCRIPTS)/icf_lane.yaml
	@echo "equiv-lane: synthesized $(LANE_LEVEL) against the RTL"
	$(call equiv_run,$(EQUIV_LANE),rtl,ref.v,synth.v,hints: ['stages'])
	$(call equiv_verdict,$(EQUIV_LANE),rtl,0,equiv-lane)
	@echo "equiv-lane: $(PLACED) of $(LANE_LEVEL) against the synthesized netlist"
	$(call equiv_run,$(EQUIV_LANE),placed,synth.v,net.v,)
	$(call equiv_verdict,$(EQUIV_LANE),placed,0,equiv-lane)
	@echo "equiv-lane: PASS"

# The same first step, then the synthesized netlist against the routed
# one, which sign-off takes
equiv-lane-routed: $(EQUIV_LANE)/inputs/ref.v $(EQUIV_LANE)/inputs/synth.v $(EQUIV_LANE)/inputs/routed.v $(EQUIV_SCRIPTS)/icf_lane.yaml
	@echo "equiv-lane-routed: synthesized $(LANE_LEVEL) against the RTL"
	$(call equiv_run,$(EQUIV_LANE),rtl,ref.v,synth.v,hints: ['stages'])
	$(call equiv_verdict,$(EQUIV_LANE),rtl,0,equiv-lane-routed)
	@echo "equiv-lane-routed: $(FINAL) of $(LANE_LEVEL) against the synthesized netlist"
	$(call equiv_run,$(EQUIV_LANE),routed,synth.v,routed.v,)
	$(call equiv_verdict,$(EQUIV_LANE),routed,0,equiv-lane-routed)
	@echo "equiv-lane-routed: PASS"

# Fault checks
# A copy of a netlist with one cell swapped must come out not equivalent
# (exit 1). No answer fails here as well. The placed check makes an AND
# of the stage unit an OR. The routed check swaps a cell of the scheduler
# in the synthesized netlist for its first step and in the routed netlist
# for its second, on a slot owner that only the two-unit calendar has where
# STAGE_UNITS=2.
EQUIV_FAULT_CELL := sg13g2_and2_1
EQUIV_FAULT_NEW_CELL := sg13g2_or2_1
EQUIV_FAULT_PREFIX := \u_su0.
ifeq ($(STAGE_UNITS),2)
EQUIV_SCHED_FAULT_PREFIX := \u_sched.slot_owner[2]
else
EQUIV_SCHED_FAULT_PREFIX := \u_sched.slot_owner[0]
endif
EQUIV_SCHED_FAULT_CELL := sg13g2_nand2_1
EQUIV_SCHED_FAULT_NEW_CELL := sg13g2_nor2_1

equiv-lane-fault: $(EQUIV_LANE)/inputs/synth.v $(EQUIV_LANE)/inputs/net.v $(EQUIV_SCRIPTS)/swap_cell.tcl $(EQUIV_SCRIPTS)/icf_lane.yaml
	mkdir -p $(EQUIV_FAULT)/inputs
	cp $(EQUIV_LANE)/inputs/synth.v $(EQUIV_LANE)/inputs/ref.v.boxes $(EQUIV_FAULT)/inputs/
	tclsh $(EQUIV_SCRIPTS)/swap_cell.tcl $(EQUIV_LANE)/inputs/net.v $(EQUIV_FAULT)/inputs/net.v \
	    $(EQUIV_FAULT_CELL) $(EQUIV_FAULT_NEW_CELL) '$(EQUIV_FAULT_PREFIX)'
	$(call equiv_run,$(EQUIV_FAULT),fault,synth.v,net.v,)
	$(call equiv_verdict,$(EQUIV_FAULT),fault,1,equiv-lane-fault)
	@echo "equiv-lane-fault: PASS, the swapped cell was found"

equiv-lane-routed-fault: $(EQUIV_LANE)/inputs/ref.v $(EQUIV_LANE)/inputs/synth.v $(EQUIV_LANE)/inputs/routed.v \
    $(EQUIV_SCRIPTS)/swap_cell.tcl $(EQUIV_SCRIPTS)/icf_lane.yaml
	mkdir -p $(EQUIV_FAULT)/inputs
	rm -rf $(EQUIV_FAULT)/stages
	cp -r $(EQUIV_LANE)/stages $(EQUIV_FAULT)/stages
	cp $(EQUIV_LANE)/inputs/ref.v $(EQUIV_LANE)/inputs/ref.v.boxes $(EQUIV_LANE)/inputs/synth.v $(EQUIV_FAULT)/inputs/
	tclsh $(EQUIV_SCRIPTS)/swap_cell.tcl $(EQUIV_LANE)/inputs/synth.v $(EQUIV_FAULT)/inputs/synth-fault.v \
	    $(EQUIV_SCHED_FAULT_CELL) $(EQUIV_SCHED_FAULT_NEW_CELL) '$(EQUIV_SCHED_FAULT_PREFIX)'
	tclsh $(EQUIV_SCRIPTS)/swap_cell.tcl $(EQUIV_LANE)/inputs/routed.v $(EQUIV_FAULT)/inputs/routed-fault.v \
	    $(EQUIV_SCHED_FAULT_CELL) $(EQUIV_SCHED_FAULT_NEW_CELL) '$(EQUIV_SCHED_FAULT_PREFIX)'
	$(call equiv_run,$(EQUIV_FAULT),rtl-fault,ref.v,synth-fault.v,hints: ['stages'])
	$(call equiv_run,$(EQUIV_FAULT),routed-fault,synth.v,routed-fault.v,)
	$(call equiv_verdict,$(EQUIV_FAULT),rtl-fault,1,equiv-lane-routed-fault)
	$(call equiv_verdict,$(EQUIV_FAULT),routed-fault,1,equiv-lane-routed-fault)
	@echo "equiv-lane-routed-fault: PASS, the swapped cell was found in both steps"
