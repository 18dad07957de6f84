# Gate-level runs of the routed netlists

GATE_BUILD := $(BUILD)/gate$(BUILD_SUFFIX)
GATE_THREADS ?= 2
GATE_SEED ?= 1
GATE_TESTS := $(PROJECT_DIR)/tests/gate
GATE_LANE_NETLIST := $(LANE_RESULTS)/$(FINAL).v
GATE_TOP_NETLIST := $(TOP_ECO_RESULTS)/$(FINAL).v
GATE_LANE = $(abspath $(GATE_LANE_NETLIST))
GATE_TOP = $(abspath $(GATE_TOP_NETLIST))

# Kit models, read in place. FUNCTIONAL selects the SRAM's behavioural core.
GATE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Four-state, without delays. Specify blocks stay off, because no delays
# are annotated and the cells' zero-valued paths and checks only slow the
# runs (the top's scan run takes 3.3 s with them and 2.0 s without).
GATE_SIM = $(SIM_EXE) sim -nospecify -DFUNCTIONAL --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
    --seed $(GATE_SEED)

# One run: name, bench top, sources, pass line. The log keeps the
# simulator's messages, the console only the bench's lines.
define gate_run
	( mkdir -p $(GATE_BUILD)/$(1); \
	  for file in $(filter %.v %.sv %.args,$(3)); do test -s $$file || { echo "gate: $(1) FAIL, missing $$file"; exit 1; }; done; \
	  echo "gate: $(1), log $(GATE_BUILD)/$(1).log"; \
	  start=$$(date +%s%N); \
	  cd $(GATE_BUILD)/$(1) && $(GATE_SIM) --top $(2) $(GATE_CELLS) $(3) > $(GATE_BUILD)/$(1).log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep -v '^ *Time:' $(GATE_BUILD)/$(1).log | sed 's/^ERROR: [^ ]*: /ERROR: /' | sed 's/^/    /'; \
	  if [ $$status -eq 0 ] && grep -qx '$(4)' $(GATE_BUILD)/$(1).log; then \
	      echo "gate: $(1) passes in $$milliseconds ms"; \
	  else \
	      echo "gate: $(1) FAIL (exit $$status) in $$milliseconds ms"; exit 1; \
	  fi )
endef

# Chain lengths and inversions counted from the netlists
define gate_chains
	( mkdir -p $(GATE_BUILD); \
	  rm -f $(GATE_BUILD)/$(1)_chains.args; \
	  echo "gate: $(1) chains, log $(GATE_BUILD)/$(1)_chains.log"; \
	  start=$$(date +%s%N); \
	  python3 $(GATE_TESTS)/scan_chains.py $(2) --plusargs $(GATE_BUILD)/$(1)_chains.args \
	      > $(GATE_BUILD)/$(1)_chains.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  sed 's/^/    /' $(GATE_BUILD)/$(1)_chains.log; \
	  if [ $$status -eq 0 ] && [ -s $(GATE_BUILD)/$(1)_chains.args ]; then \
	      echo "gate: $(1) chains counted in $$milliseconds ms"; \
	  else \
	      echo "gate: $(1) chains FAIL in $$milliseconds ms"; exit 1; \
	  fi )
endef

.PHONY: check-scan-shift check-reset-x

check-scan-shift:
	@failed=0; \
	$(call gate_chains,lane,$(GATE_LANE) --top icf_lane --chains 4) \
	    && $(call gate_run,lane-scan,icf_lane_scan_tb,$(GATE_LANE) $(GATE_TESTS)/scan_chain_check.sv \
	        $(GATE_TESTS)/icf_lane_scan_tb.sv -f $(GATE_BUILD)/lane_chains.args,SCAN PASS) || failed=1; \
	$(call gate_chains,top,$(GATE_TOP) --top mawenzi_icf --chains 20 --block icf_lane=$(GATE_LANE):4) \
	    && $(call gate_run,top-scan,mawenzi_icf_scan_tb,$(GATE_LANE) $(GATE_TOP) $(GATE_TESTS)/scan_chain_check.sv \
	        $(GATE_TESTS)/mawenzi_icf_scan_tb.sv -f $(GATE_BUILD)/top_chains.args,SCAN PASS) || failed=1; \
	test $$failed -eq 0 || { echo "check-scan-shift: FAIL"; exit 1; }; \
	echo "check-scan-shift: every chain of both levels passes"

check-reset-x:
	@failed=0; \
	$(call gate_run,lane-reset,icf_lane_reset_tb,$(GATE_LANE) $(GATE_TESTS)/known_check.sv \
	    $(GATE_TESTS)/icf_lane_reset_tb.sv,RESET PASS) || failed=1; \
	$(call gate_run,top-reset,mawenzi_icf_reset_tb,$(GATE_LANE) $(GATE_TOP) $(GATE_TESTS)/known_check.sv \
	    $(GATE_TESTS)/mawenzi_icf_reset_tb.sv,RESET PASS) || failed=1; \
	test $$failed -eq 0 || { echo "check-reset-x: FAIL"; exit 1; }; \
	echo "check-reset-x: no control output of either level is unknown after reset"
