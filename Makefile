# Mawenzi-ICF build

include flow.mk
include tools/gate.mk
include checks/targets.mk
include checks/flat_timing.mk
include checks/worst_paths.mk
include checks/antenna_strict.mk
include tools/equiv.mk
include eco/memory_test/eco.mk
include eco/memory_test/lane.mk
include eco/memory_test/top.mk
include eco/memory_test/bench.mk
include eco/memory_test/checks.mk eco/memory_test/handoff.mk

SIGNOFF_JOBS ?= 8
LANE_CONFIG := signoff/$(LANE_LEVEL).toml
TOP_CONFIG := signoff/$(TOP_LEVEL).toml

.PHONY: all bench units lint-units ci ci-function ci-layout ci-early ci-equiv signoff own-checks

all: layout

# Top-level testbench, every run at both stage unit counts, with the
# lane-port check that the sign-off bench cannot hold
bench:
	tb/run.sh

# Unit testbenches of the lane and the top, and the lane-level bench
units:
	tests/units/engine/run.sh
	tests/units/sched/run.sh
	tests/units/top/run.sh
	tests/lane/run.sh

# Checks on every landing
# Every level's function checks, the ECO levels' on the patched sources,
# with the frozen and the patched bench and the unit benches; the release
# lane through placement with its equivalence; every level synthesized;
# and the early check of every level. Each early check reads:
#   icf_lane               the lane placed here (3_6_place_repair_timing.def)
#   mawenzi_icf            the top's synthesized netlist
#   icf_lane_su2           the derivative lane's synthesized netlist
#   mawenzi_icf_su2        the derivative top's synthesized netlist
#   icf_lane_su2_mbist     the ECO's synthesized netlist, the frozen lane
#                          netlist with the change list applied, which needs
#                          no routed lane
#   mawenzi_icf_su2_mbist  the patched top's synthesized netlist
# No lane is routed here, so each top is synthesized and judged against its
# lane's committed views (tools/views). Steps run side by side, CI_JOBS at
# a time, and each reports on its own; make ci fails at the end if any step
# failed or could not run.
CI_LEVELS := icf_lane mawenzi_icf icf_lane_su2 mawenzi_icf_su2 icf_lane_su2_mbist mawenzi_icf_su2_mbist
CI_EARLY_icf_lane := build/flow-lane/results/ihp-sg13g2/icf_lane/base/$(PLACED).def
CI_EARLY_mawenzi_icf := build/synth-top/mawenzi_icf.v
CI_EARLY_icf_lane_su2 := build/synth-lane-su2/icf_lane.v
CI_EARLY_mawenzi_icf_su2 := build/synth-top-su2/mawenzi_icf.v
CI_EARLY_icf_lane_su2_mbist := build/flow-lane-su2-mbist/eco_synth.v
CI_EARLY_mawenzi_icf_su2_mbist := build/synth-top-su2-mbist/mawenzi_icf.v

# A function check keeps about half of its jobs busy
CI_JOBS ?= $(shell jobs=$$(( $$(nproc) * 2 / $(SIGNOFF_JOBS) )); echo $$(( jobs > 0 ? jobs : 1 )))

include ci.mk

# Longest first within each group, so that the function checks of the tops
# set the pace
CI_FUNCTION_STEPS := function-mawenzi_icf_su2_mbist function-mawenzi_icf function-mawenzi_icf_su2 \
    eco-bench function-icf_lane_su2_mbist function-icf_lane function-icf_lane_su2 units
CI_LAYOUT_STEPS := flow-lane synth-top synth-su2 synth-mbist
CI_EQUIV_STEPS := equiv-lane
CI_EARLY_STEPS := $(addprefix early-,$(CI_LEVELS))
CI_STEPS := prepare eco-sources $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS) $(CI_EQUIV_STEPS) $(CI_EARLY_STEPS)

ci-function: $(addprefix ci-,$(CI_FUNCTION_STEPS))
ci-layout: $(addprefix ci-,$(CI_LAYOUT_STEPS))
ci-equiv: $(addprefix ci-,$(CI_EQUIV_STEPS))
ci-early: $(addprefix ci-,$(CI_EARLY_STEPS))

# Preparation and the patches come first, because make starts a step that
# waits on another only after those behind it that are ready, which held
# back the longest function check. A first step that failed is run again,
# so that nothing behind it runs.
ci:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_BUILD)
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) side by side, THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)"
	+@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k ci-prepare ci-eco-sources; \
	done_first=""; \
	for step in prepare eco-sources; do test -f $(CI_BUILD)/$$step.pass && done_first="$$done_first -o ci-$$step"; done; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $$done_first ci-function ci-layout ci-equiv ci-early; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_BUILD)/$$step.pass ]; then \
	        passed=$$((passed + 1)); echo "ci: PASS $$step, $$(cat $(CI_BUILD)/$$step.pass) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        if [ -f $(CI_BUILD)/$$step.log ]; then echo "ci: FAIL $$step, log $(CI_BUILD)/$$step.log"; \
	        else echo "ci: FAIL $$step, not run after a step it needs failed"; fi; \
	    fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed = 0

# Sign-off: both levels from the RTL to GDS and hand-off files, the sign-off
# command's whole run on each level, the project's own checks, then the
# worst paths of both runs, which must be read before the lane's views change. Once
# both levels are built, every step runs even after one has failed, and the
# target fails at the end unless each level reads SIGNOFF PASS and every own
# check passes. The sign-off runs stand on a line of their own, without the
# sub-make, so that make -n only prints them: make runs every line that
# calls a sub-make even under -n.
# The lane's equivalence from the RTL to the routed netlist covers the
# scheduler registers that the sign-off rtl check leaves to its random runs.
OWN_CHECKS := check-flat-timing check-scan-shift check-reset-x check-tm2-spacing check-supply-feed check-targets \
    equiv-lane-routed
SIGNOFF_LOGS := $(BUILD)/signoff-logs$(BUILD_SUFFIX)
# SIGNOFF_FLAGS passes options to both runs, such as --record.
SIGNOFF_FLAGS ?=
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/failed
	$(MAKE) -f flow.mk routed handoff
	for config in $(LANE_CONFIG) $(TOP_CONFIG); do \
	    log=$(SIGNOFF_LOGS)/$$(basename $$config .toml).log; \
	    signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $$log; \
	    tail -n 1 $$log | grep -q '^SIGNOFF PASS' || { echo "signoff: $$config is not signed off"; echo $$config >> $(SIGNOFF_LOGS)/failed; }; \
	done
	$(MAKE) own-checks || echo own-checks >> $(SIGNOFF_LOGS)/failed
	$(MAKE) worst-paths || echo worst-paths >> $(SIGNOFF_LOGS)/failed
	test ! -s $(SIGNOFF_LOGS)/failed || { echo "signoff: failed: $$(cat $(SIGNOFF_LOGS)/failed)"; exit 1; }

# The project's own checks on the routed levels, every one run
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	    echo "own check: $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "own check: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# The top's DRC with the kit's extra rules, which its configuration leaves
# out, because two of their groups take hours. The run reads a copy of the top's
# configuration with the extra rules on and a raised patience, which
# multiplies every time-out of the sign-off command (an hour each). At 8 no
# group meets its time-out within a working session, which ends at the
# sixth hour; a group that has not ended by then is stopped and recorded.
# Each configuration has its own folder, so that one run does not empty
# the other's report.
EXTRA_DRC_PATIENCE ?= 8
EXTRA_DRC_JOBS ?= 4
EXTRA_DRC := $(BUILD)/extra-drc-top$(BUILD_SUFFIX)
.PHONY: extra-drc-top
extra-drc-top:
	mkdir -p $(EXTRA_DRC)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	    -e '1i patience = $(EXTRA_DRC_PATIENCE)' $(TOP_CONFIG) > $(EXTRA_DRC)/$(TOP_LEVEL).toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC)/$(TOP_LEVEL).toml
	signoff validate $(EXTRA_DRC)/$(TOP_LEVEL).toml
	signoff run $(EXTRA_DRC)/$(TOP_LEVEL).toml --only drc --out $(EXTRA_DRC)/report \
	    -j $(EXTRA_DRC_JOBS) 2>&1 | tee $(EXTRA_DRC)/drc.log
	tail -n 1 $(EXTRA_DRC)/drc.log | grep -q '^SIGNOFF PARTIAL' && \
	    grep -q '^PASS  drc' $(EXTRA_DRC)/drc.log
