# Flat timing of the top

$(if $(TOP_RESULTS),,$(error flat_timing.mk needs flow.mk ahead of it))

FLAT := $(BUILD)/flat$(BUILD_SUFFIX)
FLAT_SCRIPT := $(PROJECT_DIR)/checks/flat_timing.tcl
FLAT_CORNERS ?= slow fast typ
FLAT_MODES ?= func shift
FLAT_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3
FLAT_THREADS ?= 2
FLAT_SKEW_MAX ?= 0.5
FLAT_INSERTION_MAX ?= 3.0
FLAT_LIBS_slow = $(SLOW_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS)
FLAT_LIBS_typ = $(TYP_LIBS)

# Routed levels and constraints that the sessions read. Another build of
# the same block, such as an ECO level, can be named from the command line.
FLAT_LANE_RESULTS ?= $(LANE_RESULTS)
FLAT_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
FLAT_CONSTRAINTS ?= $(CONSTRAINTS)

# Wire capacitance of each corner against the nominal extraction. Sign-off
# scales its own extraction by these factors and keeps the resistance, so
# the flat corners are the same as its corners.
FLAT_CAP_slow ?= 1.12
FLAT_CAP_fast ?= 0.88
FLAT_CAP_typ ?= 1

FLAT_FIGURES := unannotated_drivers constraint_gaps setup_wns_ns setup_violations hold_wns_ns hold_violations \
    clk_registers clk_skew_ns clk_insertion_ns clk_lanes_minus_top_ns cap_clk_skew_ns cap_clk_insertion_ns

.PHONY: check-flat-timing

# Netlists of the routed levels with their antenna cells
$(FLAT)/netlist/icf_lane.v: $(FLAT_LANE_RESULTS)/$(FINAL).odb $(FLAT_SCRIPT)
	mkdir -p $(dir $@)
	FLAT_EXPORT_DB=$< FLAT_EXPORT_NETLIST=$@ $(PNR_EXE) -exit $(FLAT_SCRIPT) > $(FLAT)/netlist/icf_lane.log 2>&1 \
	    || { tail $(FLAT)/netlist/icf_lane.log; exit 1; }
	test -s $@
$(FLAT)/netlist/mawenzi_icf.v: $(FLAT_TOP_RESULTS)/$(FINAL).odb $(FLAT_SCRIPT)
	mkdir -p $(dir $@)
	FLAT_EXPORT_DB=$< FLAT_EXPORT_NETLIST=$@ $(PNR_EXE) -exit $(FLAT_SCRIPT) > $(FLAT)/netlist/mawenzi_icf.log 2>&1 \
	    || { tail $(FLAT)/netlist/mawenzi_icf.log; exit 1; }
	test -s $@

# Parasitics of each corner, scaled through the file's capacitance unit
define flat_spef
$(FLAT)/spef/$(1)_$(2).spef: $(3)/$(FINAL).spef
	mkdir -p $$(dir $$@)
	sed '1,40s/^\*C_UNIT 1 PF$$$$/*C_UNIT $(FLAT_CAP_$(2)) PF/' $$< > $$@.part
	head -n 40 $$@.part | grep -qx '\*C_UNIT $(FLAT_CAP_$(2)) PF' \
	    || { echo "check-flat-timing: $$< has no capacitance unit of 1 PF to scale"; exit 1; }
	mv $$@.part $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_spef,icf_lane,$(corner),$(FLAT_LANE_RESULTS))))
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_spef,mawenzi_icf,$(corner),$(FLAT_TOP_RESULTS))))

# Parasitics that each corner reads. Either level can be pointed at another
# extraction of the same layout, such as sign-off's, from the command line
# (FLAT_TOP_SPEF_slow=FILE).
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_LANE_SPEF_$(corner) ?= $(FLAT)/spef/icf_lane_$(corner).spef))
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) ?= $(FLAT)/spef/mawenzi_icf_$(corner).spef))

FLAT_INPUTS := $(FLAT)/netlist/icf_lane.v $(FLAT)/netlist/mawenzi_icf.v \
    $(foreach corner,$(FLAT_CORNERS),$(FLAT_LANE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner)))

# One session for each corner and mode. The test pins are held as the
# constraints say, so the flow's setting that frees them is taken away.
define flat_session
	rm -rf $(FLAT)/$(2)_$(1)
	mkdir -p $(FLAT)/$(2)_$(1)
	echo "check-flat-timing: $(2) mode, $(1) corner"
	env -u FLOW_FREE_TEST_PINS FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_LANES="$(FLAT_LANES)" \
	    FLAT_LANE_NETLIST=$(FLAT)/netlist/icf_lane.v FLAT_TOP_NETLIST=$(FLAT)/netlist/mawenzi_icf.v \
	    FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(1)) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) \
	    FLAT_TOP_SDC=$(FLAT_CONSTRAINTS)/mawenzi_icf_$(2).sdc FLAT_LANE_SDC=$(FLAT_CONSTRAINTS)/icf_lane_$(2).sdc \
	    $(if $(FLAT_GIVEN_SDC),FLAT_GIVEN_SDC=$(FLAT_GIVEN_SDC)) \
	    FLAT_SKEW_MAX=$(FLAT_SKEW_MAX) FLAT_INSERTION_MAX=$(FLAT_INSERTION_MAX) FLAT_THREADS=$(FLAT_THREADS) \
	    FLAT_OUT=$(FLAT)/$(2)_$(1) $(PNR_EXE) -exit $(FLAT_SCRIPT) > $(FLAT)/$(2)_$(1)/session.log 2>&1 \
	    || echo "session ended with exit code $$?" >> $(FLAT)/$(2)_$(1)/report.txt
	grep -h "^FAIL" $(FLAT)/$(2)_$(1)/report.txt || true

endef

# Every session runs before the verdict, so that one report shows them all
check-flat-timing: $(FLAT_INPUTS)
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode))))
	@failed=0; \
	printf '%-6s %-6s %10s %10s %8s %8s %8s %10s\n' corner mode setup_ns hold_ns setup_vi hold_vi skew_ns insertion > $(FLAT)/summary.txt; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    report=$(FLAT)/$${mode}_$${corner}/report.txt; \
	    for name in $(FLAT_FIGURES); do \
	        grep -q "^figure $$name " $$report || { echo "check-flat-timing: $$mode $$corner lacks figure $$name"; failed=1; }; \
	    done; \
	    tail -n 1 $$report | grep -qx "result pass" || { echo "check-flat-timing: $$mode $$corner fails, see $$report"; failed=1; }; \
	    awk -v corner=$$corner -v mode=$$mode '$$1 == "figure" { value[$$2] = $$3 } END { \
	        printf "%-6s %-6s %10s %10s %8s %8s %8s %10s\n", corner, mode, value["setup_wns_ns"], value["hold_wns_ns"], \
	            value["setup_violations"], value["hold_violations"], value["clk_skew_ns"], value["clk_insertion_ns"] }' \
	        $$report >> $(FLAT)/summary.txt; \
	done; done; \
	cat $(FLAT)/summary.txt; \
	test $$failed = 0 || { echo "check-flat-timing: FAIL"; exit 1; }; \
	echo "check-flat-timing: pass"
