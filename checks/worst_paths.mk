# Worst sign-off paths of both levels

$(if $(BUILD),,$(error worst_paths.mk needs flow.mk ahead of it))

WORST := $(BUILD)/worst-paths$(BUILD_SUFFIX)
WORST_SCRIPT := $(PROJECT_DIR)/checks/worst_paths.py
WORST_LANE_RUN ?= $(BUILD)/signoff/$(LANE_LEVEL)
WORST_TOP_RUN ?= $(BUILD)/signoff/$(TOP_LEVEL)
WORST_MODES ?= func shift
WORST_SETUP_CORNER ?= slow_1p08V_125C
WORST_HOLD_CORNER ?= fast_1p32V_m40C
WORST_JOBS ?= 4

# One session per mode and corner, each on one thread. The test pins are
# held as sign-off holds them, so the flow's setting that frees them is
# taken away.
define worst_paths
	mkdir -p $(WORST)
	env -u FLOW_FREE_TEST_PINS python3 $(WORST_SCRIPT) --run $(1) --design $(2) --out $(WORST) \
	    --modes $(WORST_MODES) --setup-corner $(WORST_SETUP_CORNER) --hold-corner $(WORST_HOLD_CORNER) \
	    --jobs $(WORST_JOBS) 2>&1 | tee $(WORST)/$(2).log
	tail -n 1 $(WORST)/$(2).log | grep -q "^worst-paths: PASS $(2),"
endef

.PHONY: worst-paths worst-paths-lane worst-paths-top

# Both levels one after the other, to stay within four threads, and each
# one reported when the other fails
worst-paths:
	status=0; \
	$(MAKE) --no-print-directory worst-paths-lane || status=1; \
	$(MAKE) --no-print-directory worst-paths-top || status=1; \
	exit $$status

worst-paths-lane:
	$(call worst_paths,$(WORST_LANE_RUN),icf_lane)

worst-paths-top:
	$(call worst_paths,$(WORST_TOP_RUN),mawenzi_icf)
