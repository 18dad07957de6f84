# Equivalence of the placed lane

$(if $(LANE_RESULTS),,$(error equiv.mk needs flow.mk: make -f flow.mk -f tools/equiv.mk equiv-lane))

EQUIV_WORK := $(BUILD)/equiv$(BUILD_SUFFIX)
EQUIV_SCRIPTS := $(PROJECT_DIR)/tools/equiv
EQUIV_PLACED := $(LANE_RESULTS)/$(PLACED)
EQUIV_LANE := $(EQUIV_WORK)/lane
EQUIV_FAULT := $(EQUIV_WORK)/lane-fault

.PHONY: equiv-lane equiv-lane-fault

# Reference from the RTL
# The RTL ties scan_out low and the stitched netlist drives it from the
# chains, so the port is left out of both designs.
$(EQUIV_LANE)/inputs/ref.v: $(RTL) $(BUILD)/macros/macros.mk $(PROJECT_DIR)/tools/equiv.mk
	mkdir -p $(dir $@)
	rm -f $@ $@.boxes
	@echo "equiv-lane: reference from the RTL"
	$(SYNTH_EXE) ref --top icf_lane --lib $(SYNTH_CELL_LIB) --lib $(MACRO_SLOW) --remove-port scan_out \
	    --findings $(EQUIV_LANE)/ref.findings -o $@ $(RTL) > $(EQUIV_LANE)/ref.log 2>&1 \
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

# Placed netlist without the scan outputs
$(EQUIV_LANE)/inputs/net.v: $(EQUIV_PLACED).def $(EQUIV_SCRIPTS)/remove_ports.tcl
	test $(EQUIV_PLACED).v -nt $(EQUIV_PLACED).odb \
	    || { echo "equiv-lane: $(EQUIV_PLACED).v is missing or older than its database"; exit 1; }
	mkdir -p $(dir $@)
	tclsh $(EQUIV_SCRIPTS)/remove_ports.tcl $(EQUIV_PLACED).v $@ icf_lane scan_out

# Job file and run of one step
# The checker refuses a path through the build link, so it runs in the
# real folder. Its exit code is kept, since only 0 is a proof.
#   $(call equiv_run,folder,step,golden,candidate,hints line)
comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(foreach lib,$(SYNTH_CELL_LIB) $(MACRO_SLOW),'$(realpath $(lib))'))
define equiv_run
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@GOLDEN@|$(3)|" -e "s|@CANDIDATE@|$(4)|" \
	    -e "s|@STEP@|$(2)|" -e "s|@HINTS@|$(5)|" $(EQUIV_SCRIPTS)/icf_lane.yaml > $(1)/$(2).yaml
	rm -f $(1)/$(2).json $(1)/$(2).log $(1)/$(2).status
	cd -P $(1) && start=$$(date +%s) && { { $(EQUIV_EXE) --config $(2).yaml 2>&1; echo $$? > $(2).status; } | tee $(2).run.log; } \
	    && echo "$(2): checker finished in $$(( $$(date +%s) - start )) s with exit $$(cat $(2).status)"
endef

# The RTL against the synthesized netlist, guided by the synthesis stages,
# then the synthesized netlist against the placed one. Without the stages
# the products of the one stage unit stayed open after 600 s.
equiv-lane: $(EQUIV_LANE)/inputs/ref.v $(EQUIV_LANE)/inputs/synth.v $(EQUIV_LANE)/inputs/net.v $(EQUIV_SCRIPTS)/icf_lane.yaml
	@echo "equiv-lane: synthesized icf_lane against the RTL"
	$(call equiv_run,$(EQUIV_LANE),rtl,ref.v,synth.v,hints: ['stages'])
	test "$$(cat $(EQUIV_LANE)/rtl.status)" = 0 || { echo "equiv-lane: FAIL, see $(EQUIV_LANE)/rtl.log"; exit 1; }
	@echo "equiv-lane: $(PLACED) of icf_lane against the synthesized netlist"
	$(call equiv_run,$(EQUIV_LANE),placed,synth.v,net.v,)
	test "$$(cat $(EQUIV_LANE)/placed.status)" = 0 || { echo "equiv-lane: FAIL, see $(EQUIV_LANE)/placed.log"; exit 1; }
	@echo "equiv-lane: PASS"

# Fault check
# A copy of the placed netlist with one AND gate of the stage unit made an
# OR must come out not equivalent to the synthesized netlist (exit 1). No
# answer fails here as well.
EQUIV_FAULT_CELL := sg13g2_and2_1
EQUIV_FAULT_NEW_CELL := sg13g2_or2_1
EQUIV_FAULT_PREFIX := \u_su0.
equiv-lane-fault: $(EQUIV_LANE)/inputs/synth.v $(EQUIV_LANE)/inputs/net.v $(EQUIV_SCRIPTS)/swap_cell.tcl $(EQUIV_SCRIPTS)/icf_lane.yaml
	mkdir -p $(EQUIV_FAULT)/inputs
	cp $(EQUIV_LANE)/inputs/synth.v $(EQUIV_LANE)/inputs/ref.v.boxes $(EQUIV_FAULT)/inputs/
	tclsh $(EQUIV_SCRIPTS)/swap_cell.tcl $(EQUIV_LANE)/inputs/net.v $(EQUIV_FAULT)/inputs/net.v \
	    $(EQUIV_FAULT_CELL) $(EQUIV_FAULT_NEW_CELL) '$(EQUIV_FAULT_PREFIX)'
	$(call equiv_run,$(EQUIV_FAULT),fault,synth.v,net.v,)
	test "$$(cat $(EQUIV_FAULT)/fault.status)" = 1 || { echo "equiv-lane-fault: FAIL, the swapped cell was not found"; exit 1; }
	@echo "equiv-lane-fault: PASS, the swapped cell was found"
