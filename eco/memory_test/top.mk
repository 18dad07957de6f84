# Memory test ECO of the derivative top

# Inputs by content
# The patched sources and the lane's ECO level are named here by checksum
# files, rewritten only when a checksum changes. A plain dependency on them
# would remake the lane's whole ECO whenever the patched copy's dates move.
#   $(call content_stamp,stamp,files)
define content_stamp
	mkdir -p $(dir $(1))
	sha256sum $(2) > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef
MBIST_TOP_WORK := $(BUILD)/flow-top-su2-mbist
MBIST_LANE_SDC_STAMP := $(MBIST_TOP_WORK)/inputs/lane_sdc.sha256
MBIST_LANE_STAMP := $(MBIST_TOP_WORK)/inputs/lane.sha256
MBIST_TOP_SOURCES_STAMP := $(MBIST_TOP_WORK)/inputs/top_sources.sha256
.PHONY: mbist-inputs
mbist-inputs:
$(MBIST_LANE_SDC_STAMP): mbist-inputs
	$(MAKE) -f $(PROJECT_DIR)/Makefile eco-sources
	$(call content_stamp,$@,$(MBIST_SDC))
$(MBIST_TOP_SOURCES_STAMP): mbist-inputs
	$(MAKE) -f $(PROJECT_DIR)/Makefile eco-sources
	$(call content_stamp,$@,$(MBIST_RTL) $(MBIST_SRC)/constraints/mawenzi_icf_func.sdc)
# The lane is named by its database and DEF, not its GDS, whose header
# carries the date of each write.
$(MBIST_LANE_STAMP): mbist-inputs
	test -s $(MBIST_RESULTS)/6_final.odb -a -s $(MBIST_HANDOFF)/final.gds || $(MAKE) -f $(PROJECT_DIR)/Makefile eco-lane-mbist
	$(call content_stamp,$@,$(MBIST_RESULTS)/6_final.odb $(MBIST_HANDOFF)/final.def)

# Views of the ECO'd lane
# Each corner is written in a session of its own from the routed ECO level,
# with the patched lane constraints less their driving cells, as for the
# released lane.
MBIST_LANE_VIEWS := $(MBIST_HANDOFF)/views
MBIST_LANE_VIEW_FILES := $(addprefix $(MBIST_LANE_VIEWS)/,icf_lane.lef icf_lane_slow.lib icf_lane_fast.lib icf_lane_typ.lib)

.PHONY: views-lane-mbist check-views-lane-mbist

views-lane-mbist: $(MBIST_LANE_VIEWS)/icf_lane.lef
$(MBIST_LANE_VIEW_FILES) &: $(MBIST_LANE_STAMP) $(MBIST_LANE_SDC_STAMP)
	mkdir -p $(MBIST_LANE_VIEWS)
	rm -f $(MBIST_LANE_VIEWS)/icf_lane*
	grep -v '^set_driving_cell' $(MBIST_SDC) > $(MBIST_LANE_VIEWS)/view.sdc
	$(call level_view,icf_lane,fast,$(FAST_LIBS),$(MBIST_RESULTS)/6_final.odb,$(MBIST_LANE_VIEWS)/view.sdc,$(MBIST_WORK),$(MBIST_LANE_VIEWS))
	$(call level_view,icf_lane,typ,$(TYP_LIBS),$(MBIST_RESULTS)/6_final.odb,$(MBIST_LANE_VIEWS)/view.sdc,$(MBIST_WORK),$(MBIST_LANE_VIEWS))
	$(call level_view,icf_lane,slow,$(SLOW_LIBS),$(MBIST_RESULTS)/6_final.odb,$(MBIST_LANE_VIEWS)/view.sdc,$(MBIST_WORK),$(MBIST_LANE_VIEWS))
	for view in $(notdir $(MBIST_LANE_VIEW_FILES)); do test -s $(MBIST_LANE_VIEWS)/$$view || exit 1; done
	cp $(MBIST_LANE_STAMP) $(MBIST_LANE_VIEWS)/source.sha256

# New pins in the abstract with antenna areas and in every timing view,
# the start's outline and pins unchanged, and the corners' clock-to-output
# in order
MBIST_START_LANE_LEF := $(BUILD)/icf_lane_su2/views/icf_lane.lef
check-views-lane-mbist: $(MBIST_LANE_VIEWS)/icf_lane.lef
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/check_views.py --lef $< --reference $(MBIST_START_LANE_LEF) \
	    --lib $(MBIST_LANE_VIEWS)/icf_lane_slow.lib $(MBIST_LANE_VIEWS)/icf_lane_typ.lib $(MBIST_LANE_VIEWS)/icf_lane_fast.lib \
	    --pins mbist_start mbist_done mbist_fail --arc in_ready --report $(MBIST_LANE_VIEWS)/check.txt

# Folders and settings of the top's ECO level
MBIST_TOP_VARIANT := mbist
MBIST_TOP_RESULTS := $(MBIST_TOP_WORK)/results/ihp-sg13g2/mawenzi_icf/$(MBIST_TOP_VARIANT)
MBIST_TOP_LOGS := $(MBIST_TOP_WORK)/logs/ihp-sg13g2/mawenzi_icf/$(MBIST_TOP_VARIANT)
MBIST_TOP_REPORTS := $(MBIST_TOP_WORK)/reports/ihp-sg13g2/mawenzi_icf/$(MBIST_TOP_VARIANT)
MBIST_TOP_HANDOFF := $(BUILD)/mawenzi_icf_su2_mbist
MBIST_TOP_FLOW_CONFIG := $(PROJECT_DIR)/flow/mawenzi_icf_su2_mbist/config.mk
MBIST_TOP_THREADS := 8
# The first chains of the top are the lanes' own, and chain 19 runs on the
# capture clock.
MBIST_TOP_SCAN_PORTS := scan_in[16] scan_in[17] scan_in[18]
# As the flow's own settings of the top
MBIST_TOP_DONT_USE := sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_buf_1
MBIST_TOP_LAYER_ADJUSTMENTS := Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15

# Patched synthesis of the top
include $(PROJECT_DIR)/tools/memory_test_top.mk

# Start database
# Release 1.1's routed top after its skew ECO, from which its final DEF and
# GDS come, as run 36 signs it off. It is only read here, so it is named by
# checksum rather than by its make rule, and the stage stops unless the
# database, its filled parent and the final DEF are run 36's.
MBIST_TOP_START := $(BUILD)/flow-top-su2/results/ihp-sg13g2/mawenzi_icf/eco
MBIST_TOP_START_DB := $(MBIST_TOP_START)/6_final.odb
MBIST_TOP_START_FILL := $(MBIST_TOP_START)/6_1_fill.odb
MBIST_TOP_START_DEF := $(BUILD)/mawenzi_icf_su2/final.def
# Run 36
MBIST_TOP_START_DB_SHA256 := ef0e1957f91958a958686d63c3560e22d64a91d85f032f4c7ed4cbde029f6ccb
MBIST_TOP_START_FILL_SHA256 := cf29a923c1f06cf612b48834e19ee242c532eac72b4c531e00c33539fbc6220a
MBIST_TOP_START_DEF_SHA256 := 68d2f6fc7235fff3ebceffea191d76d6e4bc4c1153e050c188e90dba99373a59

.PHONY: check-start-top-mbist changes-top-mbist
check-start-top-mbist:
	echo "$(MBIST_TOP_START_DB_SHA256)  $(MBIST_TOP_START_DB)" | sha256sum --check --strict
	echo "$(MBIST_TOP_START_FILL_SHA256)  $(MBIST_TOP_START_FILL)" | sha256sum --check --strict
	echo "$(MBIST_TOP_START_DEF_SHA256)  $(MBIST_TOP_START_DEF)" | sha256sum --check --strict

# Netlist of the start database, written into the ECO's own folder
$(MBIST_TOP_WORK)/start.v: | check-start-top-mbist
	mkdir -p $(MBIST_TOP_WORK)
	EXPORT_DB=$(MBIST_TOP_START_DB) EXPORT_DEF=$(MBIST_TOP_WORK)/start.def EXPORT_VERILOG=$@ $(PNR_TO_DEF) \
	    > $(MBIST_TOP_WORK)/start.log 2>&1 || { tail $(MBIST_TOP_WORK)/start.log; exit 1; }

# Changes from the frozen to the patched top, on the routed names, with the
# lanes as macros whose new pins take new nets
MBIST_TOP_UNITS := router=u_router. decoder=u_decoder. merge=u_merge. statistics=u_stats. capture=u_capture. \
    controller=u_mbist. reset=u_reset_sync.
MBIST_TOP_PORT_EDGES := mbist_start=north mbist_done=south mbist_fail=south
MBIST_TOP_CORE := 4652.64 2309.58
MBIST_TOP_PLANNED := 300 300
# The statistics unit's datapath gate takes active into an OR of 16 terms,
# which even random patterns never tell apart from the frozen gate's.
MBIST_TOP_BIASED_WORDS := 64
changes-top-mbist: $(MBIST_TOP_WORK)/changes.txt
$(MBIST_TOP_WORK)/changes.txt: $(MBIST_TOP_NETLIST) $(MBIST_TOP_WORK)/start.v $(MBIST_LANE_VIEWS)/icf_lane_slow.lib \
    $(PROJECT_DIR)/eco/memory_test/netlist_changes.py $(PROJECT_DIR)/eco/memory_test/netlist.py
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/netlist_changes.py --frozen $(FROZEN_TOP_NETLIST) \
	    --patched $(MBIST_TOP_NETLIST) --routed $(MBIST_TOP_WORK)/start.v \
	    --lib $(SLOW_LIBS) $(MBIST_LANE_VIEWS)/icf_lane_slow.lib --macro icf_lane --level top --unit $(MBIST_TOP_UNITS) \
	    --core $(MBIST_TOP_CORE) --planned $(MBIST_TOP_PLANNED) --port-edge $(MBIST_TOP_PORT_EDGES) \
	    --biased-words $(MBIST_TOP_BIASED_WORDS) \
	    --changes $@.new --report $(MBIST_TOP_WORK)/changes.rpt
	mv $@.new $@

.PHONY: eco-top-mbist handoff-top-mbist check-top-mbist

eco-top-mbist: handoff-top-mbist

# ECO stage on the routed top, then the flow's report and GDS in a variant
# of its own. The ECO'd lane's abstract is read under a name of its own,
# because a library of the start's name is already in the database.
$(MBIST_TOP_RESULTS)/6_1_fill.odb: $(MBIST_TOP_WORK)/changes.txt $(MBIST_TOP_SOURCES_STAMP) $(MBIST_LANE_VIEWS)/icf_lane.lef \
    $(PROJECT_DIR)/eco/memory_test/top_eco.tcl | check-start-top-mbist
	mkdir -p $(MBIST_TOP_RESULTS) $(MBIST_TOP_LOGS) $(MBIST_TOP_REPORTS)
	rm -f $@
	cp $(MBIST_LANE_VIEWS)/icf_lane.lef $(MBIST_TOP_WORK)/icf_lane_mbist.lef
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_FREE_TEST_PINS=1 ECO_THREADS=$(MBIST_TOP_THREADS) ECO_DB=$(MBIST_TOP_START_DB) \
	    ECO_SLOW_LIBS="$(SLOW_LIBS) $(MBIST_LANE_VIEWS)/icf_lane_slow.lib" ECO_FAST_LIBS="$(FAST_LIBS) $(MBIST_LANE_VIEWS)/icf_lane_fast.lib" \
	    ECO_LANE_LEF=$(MBIST_TOP_WORK)/icf_lane_mbist.lef ECO_LANE_MASTER=icf_lane ECO_SDC=$(MBIST_TOP_SDC) \
	    ECO_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_LAYER_RC=$(PROJECT_DIR)/flow/layer_rc.tcl \
	    ECO_CHANGES=$(MBIST_TOP_WORK)/changes.txt ECO_CONTROLLER_MACRO=u_stats.u_stats_ram.u_macro \
	    ECO_BLOCK_KEEPOUT=10 ECO_PIN_KEEPOUT=10 ECO_SCAN_PORTS="$(MBIST_TOP_SCAN_PORTS)" \
	    ECO_DONT_USE="$(MBIST_TOP_DONT_USE)" ECO_LAYER_ADJUSTMENTS="$(MBIST_TOP_LAYER_ADJUSTMENTS)" \
	    ECO_CAP_MARGIN=20 ECO_SLEW_MARGIN=75 ECO_SETUP_MARGIN=0.2 ECO_HOLD_MARGIN=0.1 ECO_CLOCK_REACH=150 ECO_CLOCK_TOLERANCE=0.08 \
	    ECO_LEAF_BUFFER=sg13g2_buf_4 ECO_WEAK_LEAVES="sg13g2_buf_1 sg13g2_buf_2" \
	    ECO_CLOCK_BUFFER=sg13g2_buf_8 ECO_CLOCK_INVERTER=sg13g2_inv_8 \
	    ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" ECO_DRC=$(MBIST_TOP_REPORTS)/6_eco_drc.rpt \
	    ECO_SPEF=$(MBIST_TOP_RESULTS)/6_eco.spef ECO_REPORT=$(MBIST_TOP_WORK)/eco.rpt ECO_OUT=$@.new \
	    ECO_OUT_SDC=$(MBIST_TOP_RESULTS)/6_1_fill.sdc ECO_OUT_DEF=$(MBIST_TOP_RESULTS)/6_eco.def \
	    $(PNR_MBIST_TOP_ECO) > $(MBIST_TOP_LOGS)/6_eco.log 2>&1 || { tail -n 20 $(MBIST_TOP_LOGS)/6_eco.log; exit 1; }
	mv $@.new $@
	grep "^eco:" $(MBIST_TOP_LOGS)/6_eco.log
$(MBIST_TOP_RESULTS)/6_final.odb: $(MBIST_TOP_RESULTS)/6_1_fill.odb
	cd $(MBIST_TOP_WORK) && $(LAYOUT_FLOW) DESIGN_CONFIG=$(MBIST_TOP_FLOW_CONFIG) WORK_HOME=$(MBIST_TOP_WORK) \
	    FLOW_VARIANT=$(MBIST_TOP_VARIANT) MEMORY_TABLE=$(MBIST_MEMORY_TABLE) \
	    -o $(MBIST_TOP_RESULTS)/6_1_fill.odb -o $(MBIST_TOP_RESULTS)/6_1_fill.sdc do-6_report do-gds
	grep -h "FLW-09[78]" $(MBIST_TOP_LOGS)/6_report.log

# Netlist, routed DEF and merged GDS of the ECO level under the names that
# sign-off reads. The patched synthesis is the equivalence reference.
handoff-top-mbist: $(MBIST_TOP_HANDOFF)/synth.v $(MBIST_TOP_HANDOFF)/final.def $(MBIST_TOP_HANDOFF)/final.gds
$(MBIST_TOP_HANDOFF)/synth.v: $(MBIST_TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(MBIST_TOP_HANDOFF)/final.def $(MBIST_TOP_HANDOFF)/final.gds &: $(MBIST_TOP_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(MBIST_TOP_RESULTS)/6_final.def $(MBIST_TOP_HANDOFF)/final.def
	cp $(MBIST_TOP_RESULTS)/6_final.gds $(MBIST_TOP_HANDOFF)/final.gds

# Outline, pins, placement, unplaced cells, open nets and routing
# violations of the ECO level against its start, the ECO'd lane in the
# merged GDS with its new pins, and every scan flop on one of the 20 chains
check-top-mbist: $(MBIST_TOP_HANDOFF)/final.def $(PROJECT_DIR)/eco/memory_test/check_routed.py \
    $(PROJECT_DIR)/eco/memory_test/check_merged.py | check-start-top-mbist
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/check_routed.py --start $(MBIST_TOP_START_DEF) --final $< \
	    --drc $(MBIST_TOP_REPORTS)/6_eco_drc.rpt --changes $(MBIST_TOP_WORK)/changes.txt --report $(MBIST_TOP_WORK)/check.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/check_merged.py --merged $(MBIST_TOP_HANDOFF)/final.gds \
	    --lane $(MBIST_HANDOFF)/final.gds --pins mbist_start mbist_done mbist_fail --report $(MBIST_TOP_WORK)/check_merged.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/tests/gate/scan_chains.py $(MBIST_TOP_RESULTS)/6_final.v --top mawenzi_icf --chains 20 \
	    --block icf_lane=$(MBIST_RESULTS)/6_final.v:4 --places 'u_mbist\.flag' --plusargs $(MBIST_TOP_WORK)/chains.args | tee $(MBIST_TOP_WORK)/chains.txt
	tail -n 1 $(MBIST_TOP_WORK)/chains.txt | grep -qx "scan_chains: mawenzi_icf passes"
