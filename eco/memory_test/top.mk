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
$(MBIST_LANE_STAMP): mbist-inputs
	test -s $(MBIST_RESULTS)/6_final.odb -a -s $(MBIST_HANDOFF)/final.gds || $(MAKE) -f $(PROJECT_DIR)/Makefile eco-lane-mbist
	$(call content_stamp,$@,$(MBIST_RESULTS)/6_final.odb $(MBIST_HANDOFF)/final.gds)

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

# Patched synthesis of the top
include $(PROJECT_DIR)/tools/memory_test_top.mk
