# Memory test ECO of the derivative lane

# Start database
# Release 1.1's routed lane as run 36 signs it off. Its folders are only
# read here, and the stage stops unless both files are run 36's.
MBIST_START := $(BUILD)/flow-lane-su2/results/ihp-sg13g2/icf_lane/base
MBIST_START_DB := $(MBIST_START)/6_final.odb
MBIST_START_DEF := $(BUILD)/icf_lane_su2/final.def
# Run 36
MBIST_START_DB_SHA256 := 49eba3467ba0ad7a12b2ee721c5746f254e9e59af2812e2b6eb0c6e53ac958d5
MBIST_START_DEF_SHA256 := 16383fbb2c5177a165827b6fbf5216297a23036ad4e86c2ac7c8e08097e236cb

# Folders of the ECO level
MBIST_WORK := $(BUILD)/flow-lane-su2-mbist
MBIST_VARIANT := mbist
MBIST_RESULTS := $(MBIST_WORK)/results/ihp-sg13g2/icf_lane/$(MBIST_VARIANT)
MBIST_LOGS := $(MBIST_WORK)/logs/ihp-sg13g2/icf_lane/$(MBIST_VARIANT)
MBIST_REPORTS := $(MBIST_WORK)/reports/ihp-sg13g2/icf_lane/$(MBIST_VARIANT)
MBIST_HANDOFF := $(BUILD)/icf_lane_su2_mbist
MBIST_FLOW_CONFIG := $(PROJECT_DIR)/flow/icf_lane_su2/config.mk
MBIST_MEMORY_TABLE := $(PROJECT_DIR)/flow/memories_su2.tsv

include $(PROJECT_DIR)/tools/memory_test.mk

# New ports and their edges, and the start's core, width and height in um
MBIST_PORT_EDGES := mbist_start=north mbist_done=south mbist_fail=south
MBIST_LANE_CORE := 1123.68 1840.86

# The router repeats its result only at a fixed thread count.
MBIST_THREADS := 8
MBIST_HOLD_MARGIN := 0.1

.PHONY: eco-lane-mbist check-start-lane-mbist changes-lane-mbist handoff-lane-mbist check-lane-mbist eco-synth-lane-mbist

eco-lane-mbist: handoff-lane-mbist

check-start-lane-mbist:
	echo "$(MBIST_START_DB_SHA256)  $(MBIST_START_DB)" | sha256sum --check --strict
	echo "$(MBIST_START_DEF_SHA256)  $(MBIST_START_DEF)" | sha256sum --check --strict

# Netlist of the start database, written into the ECO's own folder
$(MBIST_WORK)/start.v: $(MBIST_START_DB) | check-start-lane-mbist
	mkdir -p $(MBIST_WORK)
	EXPORT_DB=$< EXPORT_DEF=$(MBIST_WORK)/start.def EXPORT_VERILOG=$@ $(PNR_TO_DEF) > $(MBIST_WORK)/start.log 2>&1 \
	    || { tail $(MBIST_WORK)/start.log; exit 1; }

# Changes from the frozen to the patched netlist, on the routed names
changes-lane-mbist: $(MBIST_WORK)/changes.txt
$(MBIST_WORK)/changes.txt: $(MBIST_LANE_NETLIST) $(FROZEN_LANE_NETLIST) $(MBIST_WORK)/start.v \
    $(PROJECT_DIR)/eco/memory_test/netlist_changes.py $(PROJECT_DIR)/eco/memory_test/netlist.py
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/netlist_changes.py --frozen $(FROZEN_LANE_NETLIST) \
	    --patched $(MBIST_LANE_NETLIST) --routed $(MBIST_WORK)/start.v --lib $(SLOW_LIBS) \
	    --core $(MBIST_LANE_CORE) --port-edge $(MBIST_PORT_EDGES) --biased-words 64 --changes $@.new --report $(MBIST_WORK)/changes.rpt
	mv $@.new $@

# Synthesized netlist of the ECO: the frozen netlist with the change list
# taken against itself, so that every endpoint the patch leaves keeps its
# frozen cone and the routed lane pairs with it cone for cone. It must
# simulate as the patched synthesis at every endpoint and clock pin.
eco-synth-lane-mbist: $(MBIST_WORK)/eco_synth.v
$(MBIST_WORK)/eco_synth_changes.txt: $(MBIST_LANE_NETLIST) $(FROZEN_LANE_NETLIST) \
    $(PROJECT_DIR)/eco/memory_test/netlist_changes.py $(PROJECT_DIR)/eco/memory_test/netlist.py
	mkdir -p $(MBIST_WORK)
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/netlist_changes.py --frozen $(FROZEN_LANE_NETLIST) \
	    --patched $(MBIST_LANE_NETLIST) --routed $(FROZEN_LANE_NETLIST) --lib $(SLOW_LIBS) \
	    --core $(MBIST_LANE_CORE) --port-edge $(MBIST_PORT_EDGES) --biased-words 64 --changes $@.new --report $(MBIST_WORK)/eco_synth_changes.rpt
	mv $@.new $@
$(MBIST_WORK)/eco_synth.v: $(MBIST_WORK)/eco_synth_changes.txt $(PROJECT_DIR)/eco/memory_test/eco_synthesis.py \
    $(PROJECT_DIR)/eco/memory_test/compare_netlists.py
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/eco_synthesis.py --frozen $(FROZEN_LANE_NETLIST) \
	    --patched $(MBIST_LANE_NETLIST) --changes $< --lib $(SLOW_LIBS) --out $@.new --report $(MBIST_WORK)/eco_synth.rpt
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/compare_netlists.py --reference $(MBIST_LANE_NETLIST) \
	    --netlist $@.new --lib $(SLOW_LIBS) --report $(MBIST_WORK)/eco_synth_compare.txt
	mv $@.new $@

# ECO stage on the routed lane, then the flow's report and GDS in a
# variant of its own
$(MBIST_RESULTS)/6_1_fill.odb: $(MBIST_WORK)/changes.txt $(MBIST_SDC) $(PROJECT_DIR)/eco/memory_test/lane_eco.tcl \
    | check-start-lane-mbist
	mkdir -p $(MBIST_RESULTS) $(MBIST_LOGS) $(MBIST_REPORTS)
	rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_FREE_TEST_PINS=1 ECO_THREADS=$(MBIST_THREADS) ECO_DB=$(MBIST_START_DB) \
	    ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" ECO_SDC=$(MBIST_SDC) \
	    ECO_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_LAYER_RC=$(PROJECT_DIR)/flow/layer_rc.tcl \
	    ECO_CHANGES=$(MBIST_WORK)/changes.txt ECO_CLOCK_REACH=150 ECO_CLOCK_TOLERANCE=0.08 ECO_CAP_MARGIN=20 ECO_SLEW_MARGIN=20 ECO_HOLD_MARGIN=$(MBIST_HOLD_MARGIN) \
	    ECO_LEAF_BUFFER=sg13g2_buf_4 ECO_WEAK_LEAVES="sg13g2_buf_1 sg13g2_buf_2" ECO_PORT_BUFFER=sg13g2_buf_2 \
	    ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" ECO_DRC=$(MBIST_REPORTS)/6_eco_drc.rpt \
	    ECO_SPEF=$(MBIST_RESULTS)/6_eco.spef ECO_REPORT=$(MBIST_WORK)/eco.rpt ECO_OUT=$@.new \
	    ECO_OUT_SDC=$(MBIST_RESULTS)/6_1_fill.sdc ECO_OUT_DEF=$(MBIST_RESULTS)/6_eco.def \
	    $(PNR_MBIST_ECO) > $(MBIST_LOGS)/6_eco.log 2>&1 || { tail -n 20 $(MBIST_LOGS)/6_eco.log; exit 1; }
	mv $@.new $@
	grep "^eco:" $(MBIST_LOGS)/6_eco.log
$(MBIST_RESULTS)/6_final.odb: $(MBIST_RESULTS)/6_1_fill.odb
	cd $(MBIST_WORK) && $(LAYOUT_FLOW) DESIGN_CONFIG=$(MBIST_FLOW_CONFIG) WORK_HOME=$(MBIST_WORK) \
	    FLOW_VARIANT=$(MBIST_VARIANT) MEMORY_TABLE=$(MBIST_MEMORY_TABLE) \
	    -o $(MBIST_RESULTS)/6_1_fill.odb -o $(MBIST_RESULTS)/6_1_fill.sdc do-6_report do-gds
	grep -h "FLW-09[78]" $(MBIST_LOGS)/6_report.log

# Netlist, routed DEF and GDS of the ECO level under the names that
# sign-off reads. The ECO's synthesized netlist is the equivalence
# reference, because the patched synthesis maps the unchanged products anew
# and no proof pairs two mappings of one product.
handoff-lane-mbist: $(MBIST_HANDOFF)/synth.v $(MBIST_HANDOFF)/final.def $(MBIST_HANDOFF)/final.gds
$(MBIST_HANDOFF)/synth.v: $(MBIST_WORK)/eco_synth.v
	mkdir -p $(dir $@)
	cp $< $@
$(MBIST_HANDOFF)/final.def $(MBIST_HANDOFF)/final.gds &: $(MBIST_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(MBIST_RESULTS)/6_final.def $(MBIST_HANDOFF)/final.def
	cp $(MBIST_RESULTS)/6_final.gds $(MBIST_HANDOFF)/final.gds

# Outline, pins, placement, unplaced cells, open nets and routing
# violations of the ECO level against its start, then its netlist against
# the patched synthesis at every endpoint and clock pin, on random values
# with scan_en and test_mode held low. The simulation is a quick guard and
# no proof, which equiv-lane-mbist gives.
check-lane-mbist: $(MBIST_HANDOFF)/final.def $(PROJECT_DIR)/eco/memory_test/check_routed.py \
    $(PROJECT_DIR)/eco/memory_test/compare_netlists.py | check-start-lane-mbist
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/check_routed.py --start $(MBIST_START_DEF) --final $< \
	    --drc $(MBIST_REPORTS)/6_eco_drc.rpt --changes $(MBIST_WORK)/changes.txt --report $(MBIST_WORK)/check.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/compare_netlists.py --reference $(MBIST_LANE_NETLIST) \
	    --netlist $(MBIST_RESULTS)/6_final.v --lib $(SLOW_LIBS) --report $(MBIST_WORK)/compare.txt
