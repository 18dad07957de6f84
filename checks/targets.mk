# Own checks on the final layouts

TARGETS_LOGS := $(BUILD)/targets$(BUILD_SUFFIX)
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
RELEASED_MACROS := $(BUILD)/macros/released.txt
PYTHON_EXE ?= python3

# Levels that the checks read. Another build of the block, such as an ECO
# level, can be named from the command line.
TARGETS_LANE_HANDOFF ?= $(LANE_HANDOFF)
TARGETS_TOP_HANDOFF ?= $(TOP_HANDOFF)
TARGETS_LANE_VIEWS ?= $(LANE_VIEWS)
TARGETS_LANE_CONFIG ?= $(LANE_FLOW_CONFIG)
TARGETS_TOP_CONFIG ?= $(TOP_FLOW_CONFIG)

# An ECO level names the layout that it started from, which holds its
# outline and the area that it may add
TARGETS_LANE_START ?=
TARGETS_TOP_START ?=
TARGETS_ADDED_SHARE ?= 1
targets_start = $(if $(1), CHECK_START_DEF=$(1) CHECK_ADDED_SHARE=$(TARGETS_ADDED_SHARE))

.PHONY: check-tm2-spacing check-tm2-spacing-top check-tm2-spacing-lane check-supply-feed check-targets check-targets-lane check-targets-top

# Fail on a layout that is not there, rather than build one from a check
define need_files
	for file in $(1); do test -f $$file || { echo "$@: missing $$file"; exit 1; }; done
endef

# TopMetal2 spacing beside wide lines on the top. The lane must hold no
# TopMetal2 at all, because the chip supply on it belongs to the top.
check-tm2-spacing: check-tm2-spacing-top check-tm2-spacing-lane

check-tm2-spacing-top:
	mkdir -p $(TARGETS_LOGS)
	$(call need_files,$(TARGETS_TOP_HANDOFF)/final.gds $(KIT_LAYERS))
	$(PYTHON_EXE) $(PROJECT_DIR)/checks/tm2_spacing.py $(TARGETS_TOP_HANDOFF)/final.gds --top mawenzi_icf \
	    --layers $(KIT_LAYERS) 2>&1 | tee $(TARGETS_LOGS)/tm2_spacing_top.log
	tail -n 1 $(TARGETS_LOGS)/tm2_spacing_top.log | grep -qx "tm2_spacing: PASS mawenzi_icf"

check-tm2-spacing-lane:
	mkdir -p $(TARGETS_LOGS)
	$(call need_files,$(TARGETS_LANE_HANDOFF)/final.gds $(KIT_LAYERS))
	$(PYTHON_EXE) $(PROJECT_DIR)/checks/tm2_spacing.py $(TARGETS_LANE_HANDOFF)/final.gds --top icf_lane \
	    --layers $(KIT_LAYERS) --expect-none 2>&1 | tee $(TARGETS_LOGS)/tm2_spacing_lane.log
	tail -n 1 $(TARGETS_LOGS)/tm2_spacing_lane.log | grep -qx "tm2_spacing: PASS icf_lane"

# The top's TopMetal2 supply straps reach the TopMetal1 supply pins of every
# lane through a TopVia2 at each crossing, as the lane's signed-off drop
# assumes
check-supply-feed:
	mkdir -p $(TARGETS_LOGS)
	$(call need_files,$(TARGETS_TOP_HANDOFF)/final.def $(TARGETS_LANE_VIEWS)/icf_lane.lef $(KIT_TECH_LEF))
	$(PYTHON_EXE) $(PROJECT_DIR)/checks/supply_feed.py $(TARGETS_TOP_HANDOFF)/final.def --lef $(TARGETS_LANE_VIEWS)/icf_lane.lef \
	    --tech $(KIT_TECH_LEF) 2>&1 | tee $(TARGETS_LOGS)/supply_feed.log
	tail -n 1 $(TARGETS_LOGS)/supply_feed.log | grep -qx "supply_feed: PASS mawenzi_icf"

# Floorplan, macro and scan targets on the routed DEF of each level. The
# lane's utilization is judged from its synthesized netlist as the
# specification derives it, and the top counts the macros inside the lanes
# from the lane's own DEF.
check-targets: check-targets-lane check-targets-top

check-targets-lane:
	mkdir -p $(TARGETS_LOGS)
	$(call need_files,$(TARGETS_LANE_HANDOFF)/final.def $(TARGETS_LANE_HANDOFF)/synth.v $(RELEASED_MACROS))
	CHECK_STAGE=final CHECK_LEVEL=icf_lane CHECK_DEF=$(TARGETS_LANE_HANDOFF)/final.def \
	    CHECK_CONFIG=$(TARGETS_LANE_CONFIG) CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEF)" \
	    CHECK_NETLIST=$(TARGETS_LANE_HANDOFF)/synth.v CHECK_RELEASED=$(RELEASED_MACROS)$(call targets_start,$(TARGETS_LANE_START)) \
	    openroad -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl 2>&1 | tee $(TARGETS_LOGS)/targets_lane.log
	tail -n 1 $(TARGETS_LOGS)/targets_lane.log | grep -qx "check_floorplan: icf_lane passes"

check-targets-top:
	mkdir -p $(TARGETS_LOGS)
	$(call need_files,$(TARGETS_TOP_HANDOFF)/final.def $(TARGETS_LANE_HANDOFF)/final.def $(TARGETS_LANE_VIEWS)/icf_lane.lef $(RELEASED_MACROS))
	CHECK_STAGE=final CHECK_LEVEL=mawenzi_icf CHECK_DEF=$(TARGETS_TOP_HANDOFF)/final.def \
	    CHECK_CONFIG=$(TARGETS_TOP_CONFIG) CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEF) $(TARGETS_LANE_VIEWS)/icf_lane.lef" \
	    CHECK_LANE_DEF=$(TARGETS_LANE_HANDOFF)/final.def CHECK_RELEASED=$(RELEASED_MACROS)$(call targets_start,$(TARGETS_TOP_START)) \
	    openroad -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl 2>&1 | tee $(TARGETS_LOGS)/targets_top.log
	tail -n 1 $(TARGETS_LOGS)/targets_top.log | grep -qx "check_floorplan: mawenzi_icf passes"
