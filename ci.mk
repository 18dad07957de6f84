# Landing checks

CI_BUILD := $(BUILD)/ci
CI_COMMA := ,
CI_FUNCTION_ONLY := lock,design,bench,coverage,mutants
CI_FUNCTION_VERDICT := lock=PASS design=PASS bench=PASS coverage=PASS mutants=PASS
# The kit needs no taps, so an early run reads placement as N/A on a DEF too
CI_EARLY_VERDICT := lock=PASS sdc=PASS constrained=PASS exceptions=PASS placement=PASS|N/A

# Sub-makes
# Each runs one job at a time: the layout flow's makefile is not written for
# parallel jobs, and with tokens of the steps' job server one of its stages
# missed the constraints file that the stage before writes. Each also names
# its stage units and memory table, because this make exports the release's
# table and a command line may carry another STAGE_UNITS.
CI_MAKE := $(MAKE) --no-print-directory -j 1
CI_RELEASE := $(CI_MAKE) -f $(PROJECT_DIR)/flow.mk STAGE_UNITS=1 MEMORY_TABLE=$(PROJECT_DIR)/flow/memories.tsv
CI_DERIVATIVE := $(CI_MAKE) -f $(PROJECT_DIR)/flow.mk STAGE_UNITS=2 MEMORY_TABLE=$(PROJECT_DIR)/flow/memories_su2.tsv
CI_ECO := $(CI_MAKE) -f $(PROJECT_DIR)/Makefile STAGE_UNITS=2 MEMORY_TABLE=$(PROJECT_DIR)/flow/memories_su2.tsv

# Lane views for the tops
# No lane is routed here. Each top is synthesized and judged early against
# its lane's committed views, copied to where the routed lane's own would
# stand unless a build already has them. The tops' sub-makes take that
# Liberty as up to date with -o, since its rule would route the lane.
CI_LANE_VIEWS := icf_lane icf_lane_su2 icf_lane_su2_mbist
ci_lane_lib = $(BUILD)/$(1)/views/icf_lane_slow.lib

# Verdict of a sign-off run, read from its output: every check listed must
# read as given (one of several after |), none may fail, a line that must
# be there is there, and the last line is the partial verdict of the level.
# A missing output, check or line fails.
#   $(call ci_verdict,output,level,check=VERDICT ...,line that must begin a line)
ci_verdict = awk -v level=$(2) -v want='$(3)' -v line='$(4)' ' \
    /^[A-Z][A-Z\/]* +[a-z_]+( |$$)/ && $$1 != "SIGNOFF" { seen[$$2] = $$1 } \
    line != "" && index($$0, line) == 1 { found = 1 } \
    { last = $$0 } \
    END { count = split(want, items, " "); \
        for (i = 1; i <= count; i++) { split(items[i], pair, "="); listed[pair[1]] = 1; \
            got = (pair[1] in seen) ? seen[pair[1]] : "missing"; \
            if (index("|" pair[2] "|", "|" got "|") == 0) bad = bad " " pair[1] "=" got } \
        for (check in seen) if (seen[check] == "FAIL" && !(check in listed)) bad = bad " " check "=FAIL"; \
        if (line != "" && !found) bad = bad " no line \"" line "\""; \
        if (index(last, "SIGNOFF PARTIAL " level " ") != 1) bad = bad " verdict"; \
        if (bad != "") { print "ci: " level ": not as required:" bad; exit 1 } \
        print "ci: " level ": " want }' $(1)

# One sign-off run, its output kept beside the step's log
#   $(call ci_signoff,step,level,options,verdict,line that must begin a line)
define ci_signoff
cd $(PROJECT_DIR) && signoff run signoff/$(2).toml $(3) -j $(SIGNOFF_JOBS) > $(CI_BUILD)/$(1).out 2>&1; \
    status=$$?; cat $(CI_BUILD)/$(1).out; \
    $(call ci_verdict,$(CI_BUILD)/$(1).out,$(2),$(4),$(5)) && test $$status = 0
endef

# Steps
# Each runs into its own log and prints its result, time and, once done,
# its verdict lines. A step writes its pass mark only when it passed.
#   $(call ci_step,name,prerequisites)
CI_SHOW := ^(PASS|FAIL|N/A|SIGNOFF|figures:|ci:)|note: survivor|^[a-z_-]+: .*(pass|PASS|FAIL|fail|wrote|up to date)|[0-9]+ passed, [0-9]+ failed
define ci_step
.PHONY: ci-$(1)
ci-$(1): $(2)
	@mkdir -p $(CI_BUILD); rm -f $(CI_BUILD)/$(1).pass; \
	echo "ci: $(1) started"; start=$$$$(date +%s); \
	( $$(CI_RUN_$(1)) ) > $(CI_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	if [ $$$$status = 0 ]; then \
	    grep -E '$$(CI_SHOW)' $(CI_BUILD)/$(1).log | sed 's/^/    $(1): /'; \
	    echo $$$$seconds > $(CI_BUILD)/$(1).pass; echo "ci: $(1) passed in $$$$seconds s"; \
	else \
	    tail -n 40 $(CI_BUILD)/$(1).log | sed 's/^/    $(1): /'; \
	    echo "ci: $(1) FAILED in $$$$seconds s (exit $$$$status), log $(CI_BUILD)/$(1).log"; exit 1; \
	fi
endef

# Preparation: the macro views and the lanes' committed views
CI_RUN_prepare = $(CI_RELEASE) macros && \
    for level in $(CI_LANE_VIEWS); do \
        if [ -s $(BUILD)/$$level/views/icf_lane_slow.lib ]; then \
            echo "ci: $$level: views of the build kept"; \
        else \
            mkdir -p $(BUILD)/$$level/views && \
            cp $(PROJECT_DIR)/tools/views/$$level/icf_lane.lef $(PROJECT_DIR)/tools/views/$$level/icf_lane_*.lib \
                $(BUILD)/$$level/views/ && \
            echo "ci: $$level: committed views copied to $(BUILD)/$$level/views" || exit 1; \
        fi; \
    done

# Memory test patches on a copy of the sources, each of which must apply
CI_RUN_eco-sources = $(CI_MAKE) eco-sources

# Function checks, the ECO levels' on the patched copy
$(foreach level,$(CI_LEVELS),$(eval CI_RUN_function-$(level) = \
    $$(call ci_signoff,function-$(level),$(level),--only $$(CI_FUNCTION_ONLY),$$(CI_FUNCTION_VERDICT))))

# The frozen bench and the patched one, every run of each, with the frozen
# runs' figures compared. The patched copy is already made, and a second
# copy written beside the ECO levels' function checks would pull their
# sources away under them.
CI_RUN_eco-bench = $(CI_MAKE) -o eco-sources eco-bench ECO_BENCH_THREADS=$(THREADS)
CI_RUN_units = $(CI_MAKE) units

# Layout and synthesis of every level
CI_RUN_flow-lane = $(CI_RELEASE) flow-lane
CI_RUN_equiv-lane = $(CI_RELEASE) -f $(PROJECT_DIR)/tools/equiv.mk equiv-lane
CI_RUN_synth-top = $(CI_RELEASE) -o $(call ci_lane_lib,icf_lane) synth-top check-memories-top
CI_RUN_synth-su2 = $(CI_DERIVATIVE) -o $(call ci_lane_lib,icf_lane_su2) \
    synth-lane check-memories-lane synth-top check-memories-top
CI_RUN_synth-mbist = $(CI_ECO) -o $(call ci_lane_lib,icf_lane_su2_mbist) eco-synth-lane-mbist synth-top-mbist

# Early checks, each on the input that the Makefile names. The output must
# name that input, so that no other file stands in for it.
$(foreach level,$(CI_LEVELS),$(eval CI_RUN_early-$(level) = $$(call ci_signoff,early-$(level),$(level),\
    --early $$(CI_EARLY_$(level)),$$(CI_EARLY_VERDICT),note: an early run on $$(CI_EARLY_$(level))$$(CI_COMMA))))

# Order and prerequisites of the steps
$(eval $(call ci_step,prepare,))
$(eval $(call ci_step,eco-sources,))
$(foreach level,$(filter-out %_mbist,$(CI_LEVELS)),$(eval $(call ci_step,function-$(level),)))
$(foreach level,$(filter %_mbist,$(CI_LEVELS)),$(eval $(call ci_step,function-$(level),ci-eco-sources)))
$(eval $(call ci_step,eco-bench,ci-eco-sources))
$(eval $(call ci_step,units,))
$(eval $(call ci_step,flow-lane,ci-prepare))
$(eval $(call ci_step,equiv-lane,ci-flow-lane))
$(eval $(call ci_step,synth-top,ci-prepare))
$(eval $(call ci_step,synth-su2,ci-prepare))
$(eval $(call ci_step,synth-mbist,ci-synth-su2 ci-eco-sources))
$(eval $(call ci_step,early-icf_lane,ci-flow-lane))
$(eval $(call ci_step,early-mawenzi_icf,ci-synth-top))
$(eval $(call ci_step,early-icf_lane_su2,ci-synth-su2))
$(eval $(call ci_step,early-mawenzi_icf_su2,ci-synth-su2))
$(eval $(call ci_step,early-icf_lane_su2_mbist,ci-synth-mbist))
$(eval $(call ci_step,early-mawenzi_icf_su2_mbist,ci-synth-mbist))
