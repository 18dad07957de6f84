# Hand-off of the memory test ECO levels

# Views of the ECO'd top
# Each corner is written in a session of its own from the top's ECO level,
# with the patched top constraints less their driving cells and the ECO'd
# lane's view of the same corner, as for the released top.
MBIST_TOP_VIEWS := $(MBIST_TOP_HANDOFF)/views
MBIST_TOP_VIEW_FILES := $(addprefix $(MBIST_TOP_VIEWS)/,mawenzi_icf.lef mawenzi_icf_slow.lib mawenzi_icf_fast.lib mawenzi_icf_typ.lib)

.PHONY: views-top-mbist handoff-mbist handoff-lane-views-mbist handoff-top-views-mbist release-views-mbist

views-top-mbist: $(MBIST_TOP_VIEWS)/mawenzi_icf.lef
$(MBIST_TOP_VIEW_FILES) &: $(MBIST_TOP_RESULTS)/$(FINAL).odb $(MBIST_LANE_VIEW_FILES)
	mkdir -p $(MBIST_TOP_VIEWS)
	rm -f $(MBIST_TOP_VIEWS)/mawenzi_icf*
	grep -v '^set_driving_cell' $(MBIST_TOP_SDC) > $(MBIST_TOP_VIEWS)/view.sdc
	@echo "views-top-mbist: fast corner"
	$(call level_view,mawenzi_icf,fast,$(FAST_LIBS) $(MBIST_LANE_VIEWS)/icf_lane_fast.lib,$<,$(MBIST_TOP_VIEWS)/view.sdc,$(MBIST_TOP_WORK),$(MBIST_TOP_VIEWS))
	@echo "views-top-mbist: typical corner"
	$(call level_view,mawenzi_icf,typ,$(TYP_LIBS) $(MBIST_LANE_VIEWS)/icf_lane_typ.lib,$<,$(MBIST_TOP_VIEWS)/view.sdc,$(MBIST_TOP_WORK),$(MBIST_TOP_VIEWS))
	@echo "views-top-mbist: slow corner and abstract"
	$(call level_view,mawenzi_icf,slow,$(SLOW_LIBS) $(MBIST_LANE_VIEWS)/icf_lane_slow.lib,$<,$(MBIST_TOP_VIEWS)/view.sdc,$(MBIST_TOP_WORK),$(MBIST_TOP_VIEWS))
	for view in $(notdir $(MBIST_TOP_VIEW_FILES)); do test -s $(MBIST_TOP_VIEWS)/$$view || exit 1; done

# Hand-off files of both ECO levels
# The released levels' recipe is reused with its folder and constraints
# set for these two targets. Both settings are private, so that nothing
# remade on the way reads them.
MBIST_HANDOFF_ROOT := $(BUILD)/handoff-su2-mbist
handoff-lane-views-mbist handoff-top-views-mbist: private HANDOFF := $(MBIST_HANDOFF_ROOT)
handoff-lane-views-mbist handoff-top-views-mbist: private CONSTRAINTS := $(MBIST_SRC)/constraints

handoff-mbist: handoff-lane-views-mbist handoff-top-views-mbist
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/handoff_manifest.py $(MBIST_HANDOFF_ROOT) icf_lane mawenzi_icf

handoff-lane-views-mbist: $(MBIST_LANE_VIEW_FILES) $(MBIST_HANDOFF)/final.gds
	$(call handoff_level,icf_lane,$(MBIST_RESULTS),$(MBIST_WORK),$(MBIST_LANE_VIEWS),$(MBIST_HANDOFF)/final.gds,$(SLOW_LIBS))

handoff-top-views-mbist: $(MBIST_TOP_VIEW_FILES) $(MBIST_TOP_HANDOFF)/final.gds
	$(call handoff_level,mawenzi_icf,$(MBIST_TOP_RESULTS),$(MBIST_TOP_WORK),$(MBIST_TOP_VIEWS),$(MBIST_TOP_HANDOFF)/final.gds,\
	    $(SLOW_LIBS) $(MBIST_LANE_VIEWS)/icf_lane_slow.lib)

# Committed views of the ECO levels, each in a folder named as its level
release-views-mbist: handoff-mbist
	for pair in icf_lane:icf_lane_su2_mbist mawenzi_icf:mawenzi_icf_su2_mbist; do \
	    module=$${pair%%:*}; level=$${pair#*:}; \
	    mkdir -p $(RELEASE_VIEWS)/$$level; \
	    rm -f $(RELEASE_VIEWS)/$$level/$$module*; \
	    cp $(MBIST_HANDOFF_ROOT)/$$module/$$module.lef $(MBIST_HANDOFF_ROOT)/$$module/$$module*.lib \
	        $(MBIST_HANDOFF_ROOT)/$$module/$$module*.sdc $(RELEASE_VIEWS)/$$level/; \
	done
	ls -l $(RELEASE_VIEWS)/icf_lane_su2_mbist $(RELEASE_VIEWS)/mawenzi_icf_su2_mbist
