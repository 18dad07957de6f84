# Own checks of the memory test ECO levels

MBIST_CHECK_LOGS := $(BUILD)/checks-su2-mbist
MBIST_CONSTRAINTS := $(MBIST_SRC)/constraints
MBIST_LANE_ECO_DB := $(MBIST_RESULTS)/$(FINAL).odb
MBIST_TOP_ECO_DB := $(MBIST_TOP_RESULTS)/$(FINAL).odb

# The checks read the routed ECO levels as they stand. Their databases have
# rules that start the ECO again whenever a patched source is rewritten, so
# a sub-make takes them as up to date with -o, and a missing one fails.
# Nothing made from them can then follow them by date, so the flat check
# writes its netlists again on every run.
MBIST_KEEP_LEVELS := -o $(MBIST_LANE_ECO_DB) -o $(MBIST_TOP_ECO_DB)
MBIST_CHECK_FLAGS = --no-print-directory -f $(PROJECT_DIR)/Makefile STAGE_UNITS=2 MEMORY_TABLE=$(MBIST_MEMORY_TABLE) $(MBIST_KEEP_LEVELS)

.PHONY: check-flat-timing-mbist

# Flat timing of the ECO'd block, set beside the start's
MBIST_FLAT := $(BUILD)/flat-su2-mbist
# Run 36
MBIST_FLAT_START := setup_ns=0.026 hold_ns=0.065 skew_slow_ns=0.316 skew_typ_ns=0.204 skew_fast_ns=0.148 \
    insertion_slow_ns=2.034
check-flat-timing-mbist:
	$(call need_files,$(MBIST_LANE_ECO_DB) $(MBIST_TOP_ECO_DB) $(MBIST_RESULTS)/$(FINAL).spef \
	    $(MBIST_TOP_RESULTS)/$(FINAL).spef $(MBIST_CONSTRAINTS)/mawenzi_icf_func.sdc)
	rm -f $(MBIST_FLAT)/summary.txt $(MBIST_FLAT)/netlist/icf_lane.v $(MBIST_FLAT)/netlist/mawenzi_icf.v
	status=0; \
	$(MAKE) $(MBIST_CHECK_FLAGS) check-flat-timing FLAT=$(MBIST_FLAT) FLAT_CONSTRAINTS=$(MBIST_CONSTRAINTS) \
	    FLAT_LANE_RESULTS=$(MBIST_RESULTS) FLAT_TOP_RESULTS=$(MBIST_TOP_RESULTS) || status=1; \
	awk -v start="$(MBIST_FLAT_START)" 'NR == 1 { setup = ""; hold = ""; next } \
	    { if (setup == "" || $$3 < setup) setup = $$3; if (hold == "" || $$4 < hold) hold = $$4; \
	      eco["skew_" $$1 "_ns"] = $$7; eco["insertion_" $$1 "_ns"] = $$8 } \
	    END { eco["setup_ns"] = setup; eco["hold_ns"] = hold; n = split(start, pairs, " "); \
	        printf "%-18s %8s %8s\n", "figure", "run 36", "ECO"; \
	        for (i = 1; i <= n; i++) { split(pairs[i], pair, "="); printf "%-18s %8.3f %8.3f\n", pair[1], pair[2], eco[pair[1]] } }' \
	    $(MBIST_FLAT)/summary.txt | tee $(MBIST_FLAT)/against_start.txt; \
	exit $$status

# Hold cells by class
# Both ECO levels and their start layouts are classified alike, the start
# with the frozen constraints. The ECO changes no register at a macro pin,
# so the cells of the memory pin class must be the start's, name for name.
MBIST_HOLD := $(BUILD)/hold-cells-su2-mbist
MBIST_START_TOP_BASE := $(BUILD)/flow-top-su2/results/ihp-sg13g2/mawenzi_icf/base
MBIST_START_LANE_VIEWS := $(BUILD)/icf_lane_su2/views
# Run 36
MBIST_START_HOLD_CELLS := icf_lane=419 mawenzi_icf=357
MBIST_START_MEMORY_HOLD_CELLS := icf_lane=415

.PHONY: check-hold-cells-mbist hold-cells-start-mbist hold-cells-eco-mbist

hold-cells-start-mbist: HOLD_CELLS := $(MBIST_HOLD)/start
hold-cells-start-mbist:
	$(call need_files,$(MBIST_START_DB) $(MBIST_START)/4_1_cts.odb $(MBIST_TOP_START_DB) $(MBIST_START_TOP_BASE)/4_1_cts.odb \
	    $(MBIST_START_TOP_BASE)/$(FINAL).def $(MBIST_START_LANE_VIEWS)/icf_lane_fast.lib)
	$(call hold_cells,icf_lane,$(MBIST_START),$(MBIST_START),route,,$(FAST_LIBS),$(SLOW_LIBS))
	$(call hold_cells,mawenzi_icf,$(MBIST_TOP_START),$(MBIST_START_TOP_BASE),eco,route $(MBIST_START_TOP_BASE)/$(FINAL).def,\
	    $(FAST_LIBS) $(MBIST_START_LANE_VIEWS)/icf_lane_fast.lib,$(SLOW_LIBS) $(MBIST_START_LANE_VIEWS)/icf_lane_slow.lib)

hold-cells-eco-mbist: HOLD_CELLS := $(MBIST_HOLD)/eco
hold-cells-eco-mbist: CONSTRAINTS := $(MBIST_CONSTRAINTS)
hold-cells-eco-mbist:
	$(call need_files,$(MBIST_LANE_ECO_DB) $(MBIST_TOP_ECO_DB) $(MBIST_START_DEF) $(MBIST_TOP_START_DEF) \
	    $(MBIST_LANE_VIEWS)/icf_lane_fast.lib $(MBIST_CONSTRAINTS)/icf_lane_func.sdc)
	$(call hold_cells,icf_lane,$(MBIST_RESULTS),$(MBIST_START),mbist,route $(MBIST_START_DEF),$(FAST_LIBS),$(SLOW_LIBS))
	$(call hold_cells,mawenzi_icf,$(MBIST_TOP_RESULTS),$(MBIST_START_TOP_BASE),mbist,\
	    route $(MBIST_START_TOP_BASE)/$(FINAL).def eco $(MBIST_TOP_START_DEF),\
	    $(FAST_LIBS) $(MBIST_LANE_VIEWS)/icf_lane_fast.lib,$(SLOW_LIBS) $(MBIST_LANE_VIEWS)/icf_lane_slow.lib)

# Cells of each class at the start and the ECO level, with those kept,
# removed and added by name
check-hold-cells-mbist: hold-cells-start-mbist hold-cells-eco-mbist
	@failed=0; \
	for level in icf_lane mawenzi_icf; do \
	    start=$(MBIST_HOLD)/start/$$level.tsv; eco=$(MBIST_HOLD)/eco/$$level.tsv; \
	    for file in $$start $$eco; do test -s $$file || { echo "$@: missing $$file"; exit 1; }; done; \
	    awk -F '\t' -v level=$$level 'FNR == 1 { file++; next } \
	        { class[$$4] = 1; if (file == 1) { start[$$1] = $$4; count[$$4, 1]++ } else { eco[$$1] = $$4; count[$$4, 2]++ } } \
	        END { \
	            printf "%s hold cells by class\n%-6s %7s %7s %7s %7s %7s\n", level, "class", "start", "eco", "kept", "removed", "added"; \
	            for (name in start) { if (name in eco && eco[name] == start[name]) kept[start[name]]++; else removed[start[name]]++ } \
	            for (name in eco) if (!(name in start) || start[name] != eco[name]) added[eco[name]]++; \
	            for (c in class) { printf "%-6s %7d %7d %7d %7d %7d\n", c, count[c, 1], count[c, 2], kept[c], removed[c], added[c]; \
	                total1 += count[c, 1]; total2 += count[c, 2] } \
	            printf "%-6s %7d %7d\n", "all", total1, total2; \
	            printf "figure %s start %d eco %d memory_start %d memory_eco %d memory_kept %d\n", level, total1, total2, \
	                count["b", 1], count["b", 2], kept["b"] }' $$start $$eco | tee $(MBIST_HOLD)/$$level.txt; \
	    figures=$$(grep "^figure $$level " $(MBIST_HOLD)/$$level.txt); \
	    test -n "$$figures" || { echo "$@: $$level lacks its figures"; failed=1; continue; }; \
	    set -- $$figures; \
	    for pair in $(MBIST_START_HOLD_CELLS); do \
	        test "$${pair%%=*}" != $$level -o "$${pair#*=}" = "$$4" || { echo "$@: $$level start has $$4 hold cells, run 36 had $${pair#*=}"; failed=1; }; \
	    done; \
	    for pair in $(MBIST_START_MEMORY_HOLD_CELLS); do \
	        test "$${pair%%=*}" != $$level -o "$${pair#*=}" = "$$8" || { echo "$@: $$level start has $$8 memory pin hold cells, run 36 had $${pair#*=}"; failed=1; }; \
	    done; \
	    test "$$8" = "$${10}" -a "$$8" = "$${12}" \
	        || { echo "$@: $$level memory pin hold cells differ from the start's ($$8 at the start, $${10} now, $${12} kept)"; failed=1; }; \
	done; \
	test $$failed = 0 || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: pass"

# Scan shift and reset of the routed ECO netlists
# The frozen gate benches leave the new input mbist_start open, which
# leaves in_ready unknown, so the benches come from the patched copy, where
# they tie it low and check the new outputs after reset.
MBIST_GATE := $(BUILD)/gate-su2-mbist
MBIST_GATE_TESTS ?= $(MBIST_SRC)/tests/gate
MBIST_GATE_SETTINGS = GATE_BUILD=$(MBIST_GATE) GATE_TESTS=$(MBIST_GATE_TESTS) \
    GATE_LANE_NETLIST=$(MBIST_RESULTS)/$(FINAL).v GATE_TOP_NETLIST=$(MBIST_TOP_RESULTS)/$(FINAL).v

.PHONY: check-scan-shift-mbist check-reset-x-mbist

check-scan-shift-mbist check-reset-x-mbist: eco-sources
	$(call need_files,$(MBIST_RESULTS)/$(FINAL).v $(MBIST_TOP_RESULTS)/$(FINAL).v)
	for bench in icf_lane_scan_tb icf_lane_reset_tb mawenzi_icf_scan_tb mawenzi_icf_reset_tb; do \
	    grep -q "\.mbist_start(1'b0)" $(MBIST_GATE_TESTS)/$$bench.sv || { echo "$@: $$bench leaves mbist_start open"; exit 1; }; \
	done
	$(MAKE) $(MBIST_CHECK_FLAGS) $(@:-mbist=) $(MBIST_GATE_SETTINGS)

# TopMetal2, supply feed, targets and memory table of the ECO levels
# The targets check holds each level's outline to its start and the added
# area to 1% of the lane core, because the frozen netlist set the lane's
# utilization band.
MBIST_TARGETS := $(BUILD)/targets-su2-mbist
MBIST_TARGET_SETTINGS = TARGETS_LOGS=$(MBIST_TARGETS) TARGETS_LANE_HANDOFF=$(MBIST_HANDOFF) \
    TARGETS_TOP_HANDOFF=$(MBIST_TOP_HANDOFF) TARGETS_LANE_VIEWS=$(MBIST_LANE_VIEWS) TARGETS_TOP_CONFIG=$(MBIST_TOP_FLOW_CONFIG) \
    TARGETS_LANE_START=$(MBIST_START_DEF) TARGETS_TOP_START=$(MBIST_TOP_START_DEF) TARGETS_ADDED_SHARE=1

.PHONY: check-tm2-spacing-mbist check-supply-feed-mbist check-targets-mbist check-memories-mbist

check-tm2-spacing-mbist check-supply-feed-mbist check-targets-mbist:
	$(MAKE) $(MBIST_CHECK_FLAGS) $(@:-mbist=) $(MBIST_TARGET_SETTINGS)

# The memory table on the patched synthesis of both levels
check-memories-mbist:
	$(call need_files,$(MBIST_HANDOFF)/synth.v $(MBIST_TOP_HANDOFF)/synth.v $(RELEASED_MACROS))
	tclsh $(PROJECT_DIR)/scripts/check_memories.tcl $(RELEASED_MACROS) $(MBIST_MEMORY_TABLE) icf_lane $(MBIST_HANDOFF)/synth.v
	tclsh $(PROJECT_DIR)/scripts/check_memories.tcl $(RELEASED_MACROS) $(MBIST_MEMORY_TABLE) mawenzi_icf $(MBIST_TOP_HANDOFF)/synth.v

# Block picture from the merged GDS with the added cells marked
MBIST_PICTURE := $(MBIST_TOP_HANDOFF)/mawenzi_icf_block.png
.PHONY: picture-block-mbist
picture-block-mbist:
	$(call need_files,$(MBIST_TOP_HANDOFF)/final.gds $(MBIST_TOP_HANDOFF)/final.def $(MBIST_HANDOFF)/final.def \
	    $(MBIST_TOP_START_DEF) $(MBIST_START_DEF))
	mkdir -p $(MBIST_CHECK_LOGS)
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/memory_test/new_cells.py --top-start $(MBIST_TOP_START_DEF) --top $(MBIST_TOP_HANDOFF)/final.def \
	    --lane-start $(MBIST_START_DEF) --lane $(MBIST_HANDOFF)/final.def --lef $(CELL_LEFS) $(MACRO_LEF) \
	    --out $(MBIST_CHECK_LOGS)/new_cells.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/picture_gds.py $(MBIST_TOP_HANDOFF)/final.gds $(MBIST_PICTURE) --width 1600 \
	    --mark $(MBIST_CHECK_LOGS)/new_cells.txt
	test -s $(MBIST_PICTURE)

# Worst paths of both ECO levels from their sign-off runs
MBIST_WORST_SETTINGS = WORST=$(BUILD)/worst-paths-su2-mbist \
    WORST_LANE_RUN=$(BUILD)/signoff/icf_lane_su2_mbist WORST_TOP_RUN=$(BUILD)/signoff/mawenzi_icf_su2_mbist
.PHONY: worst-paths-mbist
worst-paths-mbist:
	$(MAKE) $(MBIST_CHECK_FLAGS) worst-paths $(MBIST_WORST_SETTINGS)

# Levels built on one another
# The lane's views must come from the routed lane as it stands, and the
# top's ECO must have read those views, or the checks would mix two lanes.
.PHONY: check-levels-mbist
check-levels-mbist:
	$(call need_files,$(MBIST_LANE_ECO_DB) $(MBIST_HANDOFF)/final.def $(MBIST_LANE_VIEWS)/source.sha256 \
	    $(MBIST_LANE_VIEWS)/icf_lane.lef $(MBIST_TOP_WORK)/icf_lane_mbist.lef)
	mkdir -p $(MBIST_CHECK_LOGS)
	sha256sum $(MBIST_LANE_ECO_DB) $(MBIST_HANDOFF)/final.def > $(MBIST_CHECK_LOGS)/lane.sha256
	cmp -s $(MBIST_CHECK_LOGS)/lane.sha256 $(MBIST_LANE_VIEWS)/source.sha256 \
	    || { echo "$@: the lane's views were written from another lane layout"; diff $(MBIST_LANE_VIEWS)/source.sha256 $(MBIST_CHECK_LOGS)/lane.sha256; exit 1; }
	cmp -s $(MBIST_TOP_WORK)/icf_lane_mbist.lef $(MBIST_LANE_VIEWS)/icf_lane.lef \
	    || { echo "$@: the top's ECO read another lane abstract"; exit 1; }
	@echo "$@: the lane's views and the top's ECO follow the routed lane"

# Every own check of the ECO levels, each run after any has failed
MBIST_OWN_CHECKS := check-levels-mbist check-flat-timing-mbist check-scan-shift-mbist check-reset-x-mbist check-tm2-spacing-mbist \
    check-supply-feed-mbist check-targets-mbist check-memories-mbist check-hold-cells-mbist picture-block-mbist \
    equiv-lane-mbist
.PHONY: own-checks-mbist
own-checks-mbist:
	status=0; \
	for check in $(MBIST_OWN_CHECKS); do \
	    echo "own check: $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "own check: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Sign-off of the ECO levels
# Release 1.1's layouts that the ECO levels start from are named by file,
# so that release 1.1's rules remake them only when they are missing or
# older than their own inputs. Its routed and handoff targets would run its
# flow again, and the ECO stages stop on any start that is not run 36's.
# The sub-make is given the derivative's memory table, because this make
# exports the release's.
MBIST_START_FILES := $(MBIST_START_DB) $(MBIST_START_DEF) $(MBIST_START_LANE_VIEWS)/icf_lane.lef \
    $(MBIST_TOP_START_FILL) $(MBIST_TOP_START_DB) $(MBIST_TOP_START_DEF)
MBIST_SIGNOFF_LOGS := $(BUILD)/signoff-logs-mbist
MBIST_CONFIGS := signoff/icf_lane_su2_mbist.toml signoff/mawenzi_icf_su2_mbist.toml
.PHONY: signoff-mbist
signoff-mbist:
	mkdir -p $(MBIST_SIGNOFF_LOGS)
	rm -f $(MBIST_SIGNOFF_LOGS)/failed
	$(MAKE) -f flow.mk STAGE_UNITS=2 MEMORY_TABLE=$(MBIST_MEMORY_TABLE) $(MBIST_START_FILES)
	$(MAKE) eco-sources eco-lane-mbist views-lane-mbist eco-top-mbist handoff-mbist
	for config in $(MBIST_CONFIGS); do \
	    log=$(MBIST_SIGNOFF_LOGS)/$$(basename $$config .toml).log; \
	    signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $$log; \
	    tail -n 1 $$log | grep -q '^SIGNOFF PASS' || { echo "signoff-mbist: $$config is not signed off"; echo $$config >> $(MBIST_SIGNOFF_LOGS)/failed; }; \
	done
	$(MAKE) own-checks-mbist || echo own-checks-mbist >> $(MBIST_SIGNOFF_LOGS)/failed
	$(MAKE) worst-paths-mbist || echo worst-paths-mbist >> $(MBIST_SIGNOFF_LOGS)/failed
	test ! -s $(MBIST_SIGNOFF_LOGS)/failed || { echo "signoff-mbist: failed: $$(cat $(MBIST_SIGNOFF_LOGS)/failed)"; exit 1; }
