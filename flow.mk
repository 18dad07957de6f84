# Layout flow

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR
BUILD := $(PROJECT_DIR)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS ?= 8
CONSTRAINTS ?= $(PROJECT_DIR)/constraints
RTL := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

# Configuration
# Release 1.0 builds one stage unit a lane. STAGE_UNITS=2 selects the
# derivative, whose levels, settings and build folders carry the suffix _su2
# and whose RTL is read with the define that sets two units.
STAGE_UNITS ?= 1
ifeq ($(STAGE_UNITS),1)
LEVEL_SUFFIX :=
RTL_DEFINES :=
TOP_ECO_BRANCHES := 1
TOP_ECO_GAP := 0.15
else ifeq ($(STAGE_UNITS),2)
LEVEL_SUFFIX := _su2
RTL_DEFINES := ICF_STAGE_UNITS=2
# The top's ECO may delay every branch that runs 0.1 ns ahead of the
# lanes, up to twelve, where the tree leaves strips apart once routed
TOP_ECO_BRANCHES := 12
TOP_ECO_GAP := 0.1
else
$(error STAGE_UNITS is 1 for the release or 2 for the derivative, not $(STAGE_UNITS))
endif
BUILD_SUFFIX := $(subst _,-,$(LEVEL_SUFFIX))
LANE_LEVEL := icf_lane$(LEVEL_SUFFIX)
TOP_LEVEL := mawenzi_icf$(LEVEL_SUFFIX)
LANE_FLOW_CONFIG := $(PROJECT_DIR)/flow/$(LANE_LEVEL)/config.mk
TOP_FLOW_CONFIG := $(PROJECT_DIR)/flow/$(TOP_LEVEL)/config.mk
export MEMORY_TABLE ?= $(PROJECT_DIR)/flow/memories$(LEVEL_SUFFIX).tsv

LANE_NETLIST := $(BUILD)/synth-lane$(BUILD_SUFFIX)/icf_lane.v
TOP_NETLIST := $(BUILD)/synth-top$(BUILD_SUFFIX)/mawenzi_icf.v
LANE_WORK := $(BUILD)/flow-lane$(BUILD_SUFFIX)
TOP_WORK := $(BUILD)/flow-top$(BUILD_SUFFIX)
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/icf_lane/base
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/mawenzi_icf/base
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/mawenzi_icf/eco
LANE_HANDOFF := $(BUILD)/$(LANE_LEVEL)
TOP_HANDOFF := $(BUILD)/$(TOP_LEVEL)
LANE_VIEWS := $(LANE_HANDOFF)/views

# Stages of the flow, in order
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
    3_place 3_6_place_repair_timing 4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final
PLACED := 3_6_place_repair_timing
FINAL := 6_final

-include $(BUILD)/macros/macros.mk
include $(PROJECT_DIR)/tools/tools.mk

.PHONY: routed route-lane handoff-lane picture-lane-routed route-top handoff-top picture-top-routed picture-block

.PHONY: eco-top views-top handoff handoff-lane-views handoff-top-views release-views
.PHONY: layout macros synth-lane synth-top check-memories check-memories-lane check-memories-top flow-lane flow-top check-lane check-top \
    floorplan-lane floorplan-top views-lane picture-lane picture-top

# Both levels through placement, lane first. The top reads the views of
# the routed lane, so the lane is routed on the way.
layout: flow-lane flow-top

# Both levels to GDS, with the files that sign-off reads
routed: route-lane flow-top route-top picture-block

# Macro list from the installed kit
macros: $(BUILD)/macros/macros.mk
$(BUILD)/macros/macros.mk $(BUILD)/macros/released.txt: $(MEMORY_TABLE) $(PROJECT_DIR)/scripts/kit_macros.tcl $(PROJECT_DIR)/scripts/memory_table.tcl
	tclsh $(PROJECT_DIR)/scripts/kit_macros.tcl $(KIT_SRAM) $(MEMORY_TABLE) $(BUILD)/macros

# Synthesis and the memory table
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)
check-memories: check-memories-lane check-memories-top
check-memories-lane: $(LANE_NETLIST) $(BUILD)/macros/released.txt
	tclsh $(PROJECT_DIR)/scripts/check_memories.tcl $(BUILD)/macros/released.txt $(MEMORY_TABLE) icf_lane $<
check-memories-top: $(TOP_NETLIST) $(BUILD)/macros/released.txt
	tclsh $(PROJECT_DIR)/scripts/check_memories.tcl $(BUILD)/macros/released.txt $(MEMORY_TABLE) mawenzi_icf $<

# Hand a netlist and its constraints to the flow. A new netlist or SDC
# removes the flow's first database, so that every stage after it reruns.
define import_netlist
$(2)/1_2_yosys.v: $(1)
	mkdir -p $(2)
	cp $(1) $$@
	rm -f $(2)/1_synth.odb
$(2)/1_2_yosys.sdc: $(3)
	mkdir -p $(2)
	cp $(3) $$@
	rm -f $(2)/1_synth.odb
endef
$(eval $(call import_netlist,$(LANE_NETLIST),$(LANE_RESULTS),$(PROJECT_DIR)/constraints/icf_lane_func.sdc))
$(eval $(call import_netlist,$(TOP_NETLIST),$(TOP_RESULTS),$(PROJECT_DIR)/constraints/mawenzi_icf_func.sdc))

# Restart from a stage: make -f flow.mk flow-lane FROM=3_3_place_gp removes
# that stage's database and all later ones.
define restart
	$(if $(FROM),$(if $(filter $(FROM),$(STAGES)),,$(error FROM=$(FROM) is not one of $(STAGES))))
	$(if $(FROM),found=; for stage in $(STAGES); do \
	    test $$stage = $(FROM) && found=1; test -n "$$found" && rm -f $(1)/$$stage.odb; done; true)
endef

flow-lane: check-memories-lane $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc
	$(call restart,$(LANE_RESULTS))
	cd $(LANE_WORK) && $(LAYOUT_FLOW) DESIGN_CONFIG=$(LANE_FLOW_CONFIG) WORK_HOME=$(LANE_WORK) \
	    -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc place_repair_timing
	$(MAKE) -f $(PROJECT_DIR)/flow.mk check-lane floorplan-lane picture-lane unit-paths picture-units

# Clock tree, routing and finishing of the lane, from its placement, then
# the files that sign-off and the top read
LANE_ROUTE = cd $(LANE_WORK) && $(LAYOUT_FLOW) DESIGN_CONFIG=$(LANE_FLOW_CONFIG) WORK_HOME=$(LANE_WORK) \
    -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc finish
route-lane: $(LANE_RESULTS)/$(PLACED).odb
	$(call restart,$(LANE_RESULTS))
	$(LANE_ROUTE)
	grep -h "FLW-09[78]" $(LANE_WORK)/logs/ihp-sg13g2/icf_lane/base/6_report.log
	$(MAKE) -f $(PROJECT_DIR)/flow.mk handoff-lane picture-lane-routed

# A lane that was never routed, or placed again since, is routed first.
# The clock tree starts from 3_place, the flow's copy of 3_5_place_dp, which
# is made only on the way to the tree, so the route follows 3_5_place_dp.
$(LANE_RESULTS)/$(FINAL).odb: $(LANE_RESULTS)/3_5_place_dp.odb
	$(LANE_ROUTE)

# Netlist, routed DEF and GDS of the lane under the names that sign-off reads
handoff-lane: $(LANE_HANDOFF)/synth.v $(LANE_HANDOFF)/final.def $(LANE_HANDOFF)/final.gds views-lane
$(LANE_HANDOFF)/synth.v: $(LANE_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(LANE_HANDOFF)/final.def $(LANE_HANDOFF)/final.gds &: $(LANE_RESULTS)/$(FINAL).odb
	mkdir -p $(dir $@)
	cp $(LANE_RESULTS)/$(FINAL).def $(LANE_HANDOFF)/final.def
	cp $(LANE_RESULTS)/$(FINAL).gds $(LANE_HANDOFF)/final.gds

# A level that was never placed is placed first. Make may have listed the
# results folder before the flow wrote into it, so the file is tested again.
$(LANE_RESULTS)/$(PLACED).odb $(LANE_RESULTS)/3_5_place_dp.odb:
	test -f $@ || $(MAKE) -f $(PROJECT_DIR)/flow.mk flow-lane
$(TOP_RESULTS)/$(PLACED).odb $(TOP_RESULTS)/3_5_place_dp.odb:
	test -f $@ || $(MAKE) -f $(PROJECT_DIR)/flow.mk flow-top

flow-top: check-memories-top $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(LANE_VIEWS)/icf_lane.lef
	$(call restart,$(TOP_RESULTS))
	mkdir -p $(TOP_WORK)
	cd $(TOP_WORK) && $(LAYOUT_FLOW) DESIGN_CONFIG=$(TOP_FLOW_CONFIG) WORK_HOME=$(TOP_WORK) \
	    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place_repair_timing
	$(MAKE) -f $(PROJECT_DIR)/flow.mk check-top floorplan-top picture-top

# Clock tree, routing and finishing of the top, from its placement
TOP_ROUTE = cd $(TOP_WORK) && $(LAYOUT_FLOW) DESIGN_CONFIG=$(TOP_FLOW_CONFIG) WORK_HOME=$(TOP_WORK) \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc finish
route-top: $(TOP_RESULTS)/$(PLACED).odb
	$(call restart,$(TOP_RESULTS))
	$(TOP_ROUTE)
	$(MAKE) -f $(PROJECT_DIR)/flow.mk handoff-top picture-top-routed
	grep -h "FLW-09[78]" $(TOP_WORK)/logs/ihp-sg13g2/mawenzi_icf/eco/6_report.log

# A top that was never routed, or placed again since, is routed first
$(TOP_RESULTS)/$(FINAL).odb: $(TOP_RESULTS)/3_5_place_dp.odb
	$(TOP_ROUTE)

# Clock skew ECO on the routed top, as a flow variant of its own whose
# final report and GDS the flow then makes. The lanes' registers are taken
# at their clock pin's arrival plus the lane's own tree, which the routed
# lane's slow timing view gives.
# The router repeats its result exactly only at a fixed thread count, so the
# ECO keeps the count that the signed-off layout was made with.
TOP_ECO_THREADS := 4
TOP_ECO_FLOW = cd $(TOP_WORK) && $(LAYOUT_FLOW) DESIGN_CONFIG=$(TOP_FLOW_CONFIG) WORK_HOME=$(TOP_WORK) \
    FLOW_VARIANT=eco -o $(TOP_ECO_RESULTS)/6_1_fill.odb -o $(TOP_ECO_RESULTS)/6_1_fill.sdc
eco-top: $(TOP_ECO_RESULTS)/$(FINAL).odb
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/$(FINAL).odb $(LANE_VIEWS)/icf_lane_slow.lib
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/ihp-sg13g2/mawenzi_icf/eco $(TOP_WORK)/reports/ihp-sg13g2/mawenzi_icf/eco
	rm -f $@
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	ECO_LIBS="$(SLOW_LIBS) $(LANE_VIEWS)/icf_lane_slow.lib" ECO_DB=$(TOP_RESULTS)/6_1_fill.odb ECO_SDC=$(CONSTRAINTS)/mawenzi_icf_func.sdc \
	    ECO_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_LANE_VIEW=$(LANE_VIEWS)/icf_lane_slow.lib ECO_SKEW_GAP=$(TOP_ECO_GAP) \
	    ECO_BUFFER=sg13g2_buf_4 ECO_MAX_BUFFERS=6 ECO_BRANCHES=$(TOP_ECO_BRANCHES) ECO_HOLD_MARGIN=0.1 ECO_THREADS=$(TOP_ECO_THREADS) ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    ECO_DRC=$(TOP_WORK)/reports/ihp-sg13g2/mawenzi_icf/eco/6_eco_drc.rpt ECO_SPEF=$(TOP_ECO_RESULTS)/6_eco.spef ECO_OUT=$@ \
	    $(PNR_ECO) > $(TOP_WORK)/logs/ihp-sg13g2/mawenzi_icf/eco/6_eco.log 2>&1 || { tail $(TOP_WORK)/logs/ihp-sg13g2/mawenzi_icf/eco/6_eco.log; exit 1; }
	grep "^eco:" $(TOP_WORK)/logs/ihp-sg13g2/mawenzi_icf/eco/6_eco.log
$(TOP_ECO_RESULTS)/$(FINAL).odb: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_FLOW) do-6_report do-gds

# Netlist, routed DEF and GDS of the top under the names that sign-off reads
handoff-top: $(TOP_HANDOFF)/synth.v $(TOP_HANDOFF)/final.def $(TOP_HANDOFF)/final.gds
$(TOP_HANDOFF)/synth.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(TOP_HANDOFF)/final.def $(TOP_HANDOFF)/final.gds &: $(TOP_ECO_RESULTS)/$(FINAL).odb
	mkdir -p $(dir $@)
	cp $(TOP_ECO_RESULTS)/$(FINAL).def $(TOP_HANDOFF)/final.def
	cp $(TOP_ECO_RESULTS)/$(FINAL).gds $(TOP_HANDOFF)/final.gds

# The top's netlist follows the lane's timing view
$(TOP_NETLIST): $(LANE_VIEWS)/icf_lane_slow.lib

# DEF and netlist of a placed level, for the open tools
%/$(PLACED).def: %/$(PLACED).odb
	EXPORT_DB=$< EXPORT_DEF=$@ EXPORT_VERILOG=$*/$(PLACED).v $(PNR_TO_DEF)

# The placed design against its constraints in each mode. The report must
# exist and end in a pass.
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PYTHON_EXE ?= python3
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW)
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST)
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(MACRO_TYP)
define check_placed
	mkdir -p $(1)/checks
	for mode in func shift; do \
	    rm -f $(1)/checks/$$mode.rpt; \
	    CHECK_DB=$(2)/$(PLACED).odb CHECK_SDC=$(CONSTRAINTS)/$(3)_$$mode.sdc CHECK_REPORT=$(1)/checks/$$mode.rpt \
	    CHECK_SLOW_LIBS="$(SLOW_LIBS) $(4)" CHECK_FAST_LIBS="$(FAST_LIBS) $(5)" CHECK_RC=$(PROJECT_DIR)/flow/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(PNR_CHECK) > $(1)/checks/$$mode.log 2>&1; \
	    grep -h "^FAIL" $(1)/checks/$$mode.rpt; \
	    tail -n 1 $(1)/checks/$$mode.rpt | grep -qx "result pass" || { echo "$(3) $$mode: placed checks fail, see $(1)/checks/$$mode.log"; exit 1; }; \
	    grep -h "timing:" $(1)/checks/$$mode.rpt | sed "s/^ok /$(3) $$mode: /"; \
	done
endef

check-lane: $(LANE_RESULTS)/$(PLACED).odb
	$(call check_placed,$(LANE_WORK),$(LANE_RESULTS),icf_lane)

check-top: $(TOP_RESULTS)/$(PLACED).odb
	$(call check_placed,$(TOP_WORK),$(TOP_RESULTS),mawenzi_icf,$(LANE_VIEWS)/icf_lane_slow.lib,$(LANE_VIEWS)/icf_lane_fast.lib)

# Floorplan and scan targets, held on the placed DEF by the open tools
floorplan-lane: $(LANE_RESULTS)/$(PLACED).def
	CHECK_LEVEL=icf_lane CHECK_DEF=$< CHECK_CONFIG=$(LANE_FLOW_CONFIG) \
	    CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEF)" openroad -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	    > $(LANE_WORK)/checks/floorplan.log 2>&1 || { grep FAIL $(LANE_WORK)/checks/floorplan.log; exit 1; }
	tail -n 1 $(LANE_WORK)/checks/floorplan.log

floorplan-top: $(TOP_RESULTS)/$(PLACED).def
	mkdir -p $(TOP_WORK)/checks
	CHECK_LEVEL=mawenzi_icf CHECK_DEF=$< CHECK_CONFIG=$(TOP_FLOW_CONFIG) \
	    CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEF) $(LANE_VIEWS)/icf_lane.lef" openroad -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	    > $(TOP_WORK)/checks/floorplan.log 2>&1 || { grep FAIL $(TOP_WORK)/checks/floorplan.log; exit 1; }
	tail -n 1 $(TOP_WORK)/checks/floorplan.log

# Timing views and abstract of a routed level, one corner a session, so
# that the fast view keeps the fast clock-to-output. The views come from a
# copy of the SDC without driving cells, which write_timing_model would count
# into every arc, and with the test pins free, so that the scan paths have
# arcs too.
#   $(call level_view,name,corner,libraries,database,constraints,work folder,views folder)
define level_view
	FLOW_FREE_TEST_PINS=1 VIEW_NAME=$(1) VIEW_LIBS="$(3)" VIEW_CORNER=$(2) VIEW_DB=$(4) VIEW_SDC=$(5) \
	    VIEW_RC=$(PLATFORM_DIR)/setRC.tcl VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_SPEF=$(6)/views_$(2).spef \
	    VIEW_DIR=$(7) $(PNR_VIEWS) > $(6)/views_$(2).log 2>&1 || { tail $(6)/views_$(2).log; exit 1; }
endef

views-lane: $(LANE_VIEWS)/icf_lane.lef
$(LANE_VIEWS)/icf_lane.lef $(LANE_VIEWS)/icf_lane_slow.lib $(LANE_VIEWS)/icf_lane_fast.lib $(LANE_VIEWS)/icf_lane_typ.lib &: \
    $(LANE_RESULTS)/$(FINAL).odb
	mkdir -p $(LANE_VIEWS)
	rm -f $(LANE_VIEWS)/icf_lane*
	grep -v '^set_driving_cell' $(PROJECT_DIR)/constraints/icf_lane_func.sdc > $(LANE_VIEWS)/view.sdc
	$(call level_view,icf_lane,fast,$(FAST_LIBS),$<,$(LANE_VIEWS)/view.sdc,$(LANE_WORK),$(LANE_VIEWS))
	$(call level_view,icf_lane,typ,$(TYP_LIBS),$<,$(LANE_VIEWS)/view.sdc,$(LANE_WORK),$(LANE_VIEWS))
	$(call level_view,icf_lane,slow,$(SLOW_LIBS),$<,$(LANE_VIEWS)/view.sdc,$(LANE_WORK),$(LANE_VIEWS))
	for view in icf_lane_fast.lib icf_lane_typ.lib icf_lane_slow.lib icf_lane.lef; do test -s $(LANE_VIEWS)/$$view || exit 1; done

# The top's own views, with the lane's views of each corner inside
TOP_VIEWS := $(TOP_HANDOFF)/views
views-top: $(TOP_VIEWS)/mawenzi_icf.lef
$(TOP_VIEWS)/mawenzi_icf.lef $(TOP_VIEWS)/mawenzi_icf_slow.lib $(TOP_VIEWS)/mawenzi_icf_fast.lib $(TOP_VIEWS)/mawenzi_icf_typ.lib &: \
    $(TOP_ECO_RESULTS)/$(FINAL).odb $(LANE_VIEWS)/icf_lane.lef
	mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/mawenzi_icf*
	grep -v '^set_driving_cell' $(PROJECT_DIR)/constraints/mawenzi_icf_func.sdc > $(TOP_VIEWS)/view.sdc
	$(call level_view,mawenzi_icf,fast,$(FAST_LIBS) $(LANE_VIEWS)/icf_lane_fast.lib,$<,$(TOP_VIEWS)/view.sdc,$(TOP_WORK),$(TOP_VIEWS))
	$(call level_view,mawenzi_icf,typ,$(TYP_LIBS) $(LANE_VIEWS)/icf_lane_typ.lib,$<,$(TOP_VIEWS)/view.sdc,$(TOP_WORK),$(TOP_VIEWS))
	$(call level_view,mawenzi_icf,slow,$(SLOW_LIBS) $(LANE_VIEWS)/icf_lane_slow.lib,$<,$(TOP_VIEWS)/view.sdc,$(TOP_WORK),$(TOP_VIEWS))
	for view in mawenzi_icf_fast.lib mawenzi_icf_typ.lib mawenzi_icf_slow.lib mawenzi_icf.lef; do test -s $(TOP_VIEWS)/$$view || exit 1; done

# Hand-off files of both levels: GDS, abstract, timing views by corner,
# routed netlist, parasitics by corner and constraints by mode. The
# constraints are written out resolved at the slow corner, so that they need
# none of the project's helper procedures. Each corner's parasitics are those
# of its timing view, the nominal extraction with the capacitance unit
# scaled to sign-off's wire model of that corner.
HANDOFF := $(BUILD)/handoff$(BUILD_SUFFIX)
#   $(call handoff_level,name,results,work folder,views folder,GDS,libraries of the slow corner)
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(5) $(HANDOFF)/$(1)/$(1).gds
	cp $(4)/$(1).lef $(4)/$(1)_slow.lib $(4)/$(1)_typ.lib $(4)/$(1)_fast.lib $(HANDOFF)/$(1)/
	cp $(2)/$(FINAL).v $(HANDOFF)/$(1)/$(1).v
	for corner in slow:1.12 typ:1 fast:0.88; do \
	    cp $(3)/views_$${corner%%:*}.spef $(HANDOFF)/$(1)/$(1)_$${corner%%:*}.spef; \
	    head -n 40 $(HANDOFF)/$(1)/$(1)_$${corner%%:*}.spef | grep -qx "\*C_UNIT $${corner#*:} PF" || exit 1; \
	done
	for mode in func shift; do \
	    CONSTRAINTS_LIBS="$(6)" CONSTRAINTS_DB=$(2)/$(FINAL).odb CONSTRAINTS_SPEF=$(3)/views_slow.spef \
	    CONSTRAINTS_SDC=$(CONSTRAINTS)/$(1)_$$mode.sdc CONSTRAINTS_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc \
	        $(PNR_CONSTRAINTS) > $(3)/constraints_$$mode.log 2>&1 || { tail $(3)/constraints_$$mode.log; exit 1; }; \
	    test -s $(HANDOFF)/$(1)/$(1)_$$mode.sdc || exit 1; \
	done
	ls -l $(HANDOFF)/$(1)
endef

handoff: handoff-lane-views handoff-top-views
	python3 $(PROJECT_DIR)/scripts/handoff_manifest.py $(HANDOFF) icf_lane mawenzi_icf

# Hold cells of both routed levels by cause, at the fast and slow corners,
# with sign-off's uncertainty at the memories' write clocks and no margin.
# Each cell is put down to the step that placed it: the tree's repair, the
# repair on global routes, or for the top the ECO.
HOLD_CELLS := $(BUILD)/hold-cells$(BUILD_SUFFIX)
#   $(call hold_cells,name,database,results,stage,stages,fast libraries,slow libraries)
define hold_cells
	mkdir -p $(HOLD_CELLS)
	EXPORT_DB=$(3)/4_1_cts.odb EXPORT_DEF=$(HOLD_CELLS)/$(1)_tree.def EXPORT_VERILOG=$(HOLD_CELLS)/$(1)_tree.v \
	    $(PNR_TO_DEF) > $(HOLD_CELLS)/$(1)_tree.log 2>&1 || { tail $(HOLD_CELLS)/$(1)_tree.log; exit 1; }
	FLOW_FREE_TEST_PINS=1 HOLD_CORNERS="fast slow" HOLD_FAST_LIBS="$(6)" HOLD_SLOW_LIBS="$(7)" \
	    HOLD_DB=$(2)/$(FINAL).odb HOLD_FAST_SPEF=$(2)/$(FINAL)_fast.spef HOLD_SLOW_SPEF=$(2)/$(FINAL)_slow.spef \
	    HOLD_SDC=$(CONSTRAINTS)/$(1)_func.sdc HOLD_EXTRA_SDC=$(PROJECT_DIR)/flow/hold_memories.sdc HOLD_MARGIN=0 \
	    HOLD_STAGES="tree $(HOLD_CELLS)/$(1)_tree.def $(5)" HOLD_STAGE=$(4) \
	    HOLD_REPORT=$(HOLD_CELLS)/$(1).rpt HOLD_LIST=$(HOLD_CELLS)/$(1).tsv \
	    $(PNR_HOLD_CELLS) > $(HOLD_CELLS)/$(1).log 2>&1 || { tail $(HOLD_CELLS)/$(1).log; exit 1; }
	cat $(HOLD_CELLS)/$(1).rpt
endef
.PHONY: hold-cells
hold-cells: $(LANE_RESULTS)/$(FINAL).odb $(TOP_ECO_RESULTS)/$(FINAL).odb
	$(call hold_cells,icf_lane,$(LANE_RESULTS),$(LANE_RESULTS),route,,$(FAST_LIBS),$(SLOW_LIBS))
	$(call hold_cells,mawenzi_icf,$(TOP_ECO_RESULTS),$(TOP_RESULTS),eco,route $(TOP_RESULTS)/$(FINAL).def,\
	    $(FAST_LIBS) $(LANE_VIEWS)/icf_lane_fast.lib,$(SLOW_LIBS) $(LANE_VIEWS)/icf_lane_slow.lib)

# Committed copies of the abstracts, timing views and constraints of both
# levels, which each level's sign-off holds equal to the built ones. The
# router stamps its name into their first lines, so they stand in tools/.
# Each configuration's level has a folder of its own, named as the level.
RELEASE_VIEWS := $(PROJECT_DIR)/tools/views
release-views: handoff
	for pair in icf_lane:$(LANE_LEVEL) mawenzi_icf:$(TOP_LEVEL); do \
	    module=$${pair%%:*}; level=$${pair#*:}; \
	    mkdir -p $(RELEASE_VIEWS)/$$level; \
	    rm -f $(RELEASE_VIEWS)/$$level/$$module*; \
	    cp $(HANDOFF)/$$module/$$module.lef $(HANDOFF)/$$module/$$module*.lib $(HANDOFF)/$$module/$$module*.sdc \
	        $(RELEASE_VIEWS)/$$level/; \
	done
	ls -l $(RELEASE_VIEWS)/$(LANE_LEVEL) $(RELEASE_VIEWS)/$(TOP_LEVEL)
handoff-lane-views: views-lane $(LANE_HANDOFF)/final.gds
	$(call handoff_level,icf_lane,$(LANE_RESULTS),$(LANE_WORK),$(LANE_VIEWS),$(LANE_HANDOFF)/final.gds,$(SLOW_LIBS))
handoff-top-views: views-top $(TOP_HANDOFF)/final.gds
	$(call handoff_level,mawenzi_icf,$(TOP_ECO_RESULTS),$(TOP_WORK),$(TOP_VIEWS),$(TOP_HANDOFF)/final.gds,$(SLOW_LIBS) $(LANE_VIEWS)/icf_lane_slow.lib)

# Placed paths between the lane's units at the slow corner: the hand-off
# between the stage units, the issue clock and the worst path into each unit
.PHONY: unit-paths picture-units
unit-paths: $(LANE_WORK)/checks/unit_paths.rpt
$(LANE_WORK)/checks/unit_paths.rpt: $(LANE_RESULTS)/$(PLACED).odb $(PROJECT_DIR)/flow/unit_paths.tcl
	mkdir -p $(dir $@)
	PATHS_DB=$< PATHS_SDC=$(CONSTRAINTS)/icf_lane_func.sdc PATHS_SLOW_LIBS="$(SLOW_LIBS)" PATHS_FAST_LIBS="$(FAST_LIBS)" \
	    PATHS_REPORT=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_UNIT_PATHS) > $(LANE_WORK)/checks/unit_paths.log 2>&1 \
	    || { rm -f $@; tail $(LANE_WORK)/checks/unit_paths.log; exit 1; }
	cat $@

# Placed lane with each unit in a colour of its own
LANE_UNITS := "stage unit 0=u_su0." "stage unit 1=g_second.u_su1." "scheduler=u_sched." "accumulator=u_pred." "slicer=u_slicer."
picture-units: $(LANE_WORK)/icf_lane_units.png
$(LANE_WORK)/icf_lane_units.png: $(LANE_RESULTS)/$(PLACED).def $(PROJECT_DIR)/flow/picture_units.py
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/picture_units.py $< $@ --lef $(CELL_LEFS) $(MACRO_LEF) --unit $(LANE_UNITS) --width 600
	test $$(stat -c %s $@) -lt 200000

# Pictures of the placed levels
picture-lane: $(LANE_WORK)/icf_lane_placed.png
$(LANE_WORK)/icf_lane_placed.png: $(LANE_RESULTS)/$(PLACED).def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEF)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=2.0 openroad -exit $(PROJECT_DIR)/flow/picture.tcl > $(LANE_WORK)/picture.log 2>&1
	test -s $@

picture-lane-routed: $(LANE_WORK)/icf_lane_routed.png
$(LANE_WORK)/icf_lane_routed.png: $(LANE_RESULTS)/$(FINAL).odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEF)" PICTURE_DEF=$(LANE_RESULTS)/$(FINAL).def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=2.0 openroad -exit $(PROJECT_DIR)/flow/picture.tcl > $(LANE_WORK)/picture-routed.log 2>&1
	test -s $@

picture-top-routed: $(TOP_WORK)/mawenzi_icf_routed.png
$(TOP_WORK)/mawenzi_icf_routed.png: $(TOP_ECO_RESULTS)/$(FINAL).odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEF) $(LANE_VIEWS)/icf_lane.lef" PICTURE_DEF=$(TOP_ECO_RESULTS)/$(FINAL).def \
	    PICTURE_PNG=$@ PICTURE_RESOLUTION=4.0 openroad -exit $(PROJECT_DIR)/flow/picture.tcl > $(TOP_WORK)/picture-routed.log 2>&1
	test -s $@

picture-top: $(TOP_WORK)/mawenzi_icf_placed.png
$(TOP_WORK)/mawenzi_icf_placed.png: $(TOP_RESULTS)/$(PLACED).def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEF) $(LANE_VIEWS)/icf_lane.lef" PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=4.0 openroad -exit $(PROJECT_DIR)/flow/picture.tcl > $(TOP_WORK)/picture.log 2>&1
	test -s $@

# Picture of the whole block from its GDS, into which the flow merged the
# lanes' own
picture-block: $(TOP_HANDOFF)/mawenzi_icf.png
$(TOP_HANDOFF)/mawenzi_icf.png: $(TOP_HANDOFF)/final.gds $(PROJECT_DIR)/flow/picture_gds.py
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/picture_gds.py $< $@ --width 1600
	test $$(stat -c %s $@) -lt 300000
