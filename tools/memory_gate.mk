# Memory test runs on the patched netlists

# The routed ECO levels by default
MEMORY_GATE_BUILD := $(BUILD)/eco-memory-test/gate
MEMORY_GATE_LANE ?= $(MBIST_RESULTS)/$(FINAL).v
MEMORY_GATE_TOP ?= $(MBIST_TOP_RESULTS)/$(FINAL).v

# A netlist runs thousands of times slower than the RTL in Verilator, so
# each fault kind runs on one lane macro and the statistics macro.
MEMORY_GATE_MACROS := 6 16
MEMORY_GATE_KINDS := read_data write_data read_address write_address coupling
MEMORY_GATE_RUNS := memory_pass memory_traffic memory_starts memory_restart memory_resets wide_phases-first \
    $(foreach kind,$(MEMORY_GATE_KINDS),$(foreach macro,$(MEMORY_GATE_MACROS),faults-$(kind)-$(macro)))

memory_gate_args = $(if $(filter faults-%,$(1)),+test=memory_faults \
    +fault=$(word 2,$(subst -, ,$(1))) +macro=$(word 3,$(subst -, ,$(1)))) \
    $(if $(filter memory_%,$(1)),+test=$(1)) \
    $(if $(filter wide_phases-first,$(1)),+test=wide_phases +memory_first)

# Four states from a random start, as the sign-off command's gate runs start.
# From an unknown start the stage units' bank A write words stay unknown in
# the first background, although the RTL in four states knows them.
MEMORY_GATE_SIM = $(SIM_EXE) sim -nospecify -DFUNCTIONAL --threads 1 --build-threads 1 --seed $(GATE_SEED) \
    --two-state=random:$(GATE_SEED) --two-state-module mawenzi_icf

.PHONY: eco-bench-gate

# Every run, judged by its bench line; make -k -j 4 runs them all, four at a time
eco-bench-gate: $(foreach run,$(MEMORY_GATE_RUNS),$(MEMORY_GATE_BUILD)/$(run).pass)
	@echo "eco-bench-gate: $(words $(MEMORY_GATE_RUNS)) runs pass on $(MEMORY_GATE_LANE) and $(MEMORY_GATE_TOP)"

$(MEMORY_GATE_BUILD)/%.pass: eco-sources
	@test -s $(MEMORY_GATE_LANE) || { echo "eco-bench-gate: missing lane netlist $(MEMORY_GATE_LANE)"; exit 1; }
	@test -s $(MEMORY_GATE_TOP) || { echo "eco-bench-gate: missing top netlist $(MEMORY_GATE_TOP)"; exit 1; }
	@mkdir -p $(MEMORY_GATE_BUILD)/$*
	@rm -f $@
	@echo "eco-bench-gate: $*, log $(MEMORY_GATE_BUILD)/$*.log"
	@cd $(MEMORY_GATE_BUILD)/$* && $(MEMORY_GATE_SIM) --top mawenzi_icf_tb $(GATE_CELLS) \
	    $(abspath $(MEMORY_GATE_LANE)) $(abspath $(MEMORY_GATE_TOP)) -F $(ECO_TEST_SRC)/tb/memory_netlist.f \
	    $(call memory_gate_args,$*) +period_ns=7.2337 > $(MEMORY_GATE_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "^(INFO clock [-0-9]+: memory|ERROR|BENCH)" $(MEMORY_GATE_BUILD)/$*.log | head -40 | sed 's/^/    /'; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(MEMORY_GATE_BUILD)/$*.log; then \
	    echo "eco-bench-gate: $* passes"; touch $@; \
	else \
	    echo "eco-bench-gate: $* FAIL (exit $$status)"; exit 1; \
	fi
