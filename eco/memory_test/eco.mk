# Memory test ECO sources

ECO_TEST_DIR := eco/memory_test
ECO_TEST_BUILD := $(BUILD)/eco-memory-test
ECO_TEST_SRC := $(ECO_TEST_BUILD)/src
ECO_TEST_BENCH := $(ECO_TEST_BUILD)/bench-existing
ECO_TEST_FROZEN_BENCH := $(ECO_TEST_BUILD)/bench-frozen
ECO_TEST_MACROS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Frozen folders that the copy takes, and the patches in the order applied
ECO_TEST_TREES := rtl tb model constraints tests
ECO_TEST_PATCHES := $(ECO_TEST_DIR)/rtl.patch $(ECO_TEST_DIR)/constraints.patch $(ECO_TEST_DIR)/tests.patch \
    $(if $(wildcard $(PROJECT_DIR)/$(ECO_TEST_DIR)/tb.patch),$(ECO_TEST_DIR)/tb.patch)
ECO_TEST_MODEL := $(ECO_TEST_DIR)/sg13g2_mux2_1.sv

# A hunk must apply exactly where it was written
ECO_TEST_PATCH := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco-sources eco-lint eco-bench-existing

# Patched copy of the sources
# The copy is redone whenever the checksum of any input differs from the one
# kept in the copy, so a change of content counts and a change of date alone
# does not. It is built beside the old copy and moved in only once every
# patch has applied.
eco-sources:
	mkdir -p $(ECO_TEST_BUILD)
	cd $(PROJECT_DIR) && sha256sum $$(find $(ECO_TEST_TREES) -type f | sort) \
	    $(ECO_TEST_PATCHES) $(ECO_TEST_MODEL) > $(ECO_TEST_BUILD)/inputs.sha256
	if cmp -s $(ECO_TEST_BUILD)/inputs.sha256 $(ECO_TEST_SRC)/.inputs.sha256; then \
	    echo "eco-sources: $(ECO_TEST_SRC) is up to date"; \
	else \
	    rm -rf $(ECO_TEST_SRC).new && mkdir -p $(ECO_TEST_SRC).new && \
	    cd $(PROJECT_DIR) && cp -r $(ECO_TEST_TREES) $(ECO_TEST_SRC).new/ && \
	    cp $(ECO_TEST_MODEL) $(ECO_TEST_SRC).new/tb/ && \
	    for patch in $(ECO_TEST_PATCHES); do \
	        echo "eco-sources: applying $$patch"; \
	        $(ECO_TEST_PATCH) -d $(ECO_TEST_SRC).new -i $(PROJECT_DIR)/$$patch > $(ECO_TEST_BUILD)/patch.log 2>&1 \
	            && ! grep -q "offset\|fuzz" $(ECO_TEST_BUILD)/patch.log \
	            || { cat $(ECO_TEST_BUILD)/patch.log; echo "eco-sources: $$patch does not apply cleanly"; exit 1; }; \
	    done && \
	    cp $(ECO_TEST_BUILD)/inputs.sha256 $(ECO_TEST_SRC).new/.inputs.sha256 && \
	    rm -rf $(ECO_TEST_SRC) && mv $(ECO_TEST_SRC).new $(ECO_TEST_SRC) && \
	    echo "eco-sources: wrote $(ECO_TEST_SRC)"; \
	fi

# Lint of the patched RTL at both stage unit counts, with every warning on
eco-lint: eco-sources
	for define in "" "+define+ICF_STAGE_UNITS=2"; do \
	    for top in icf_lane mawenzi_icf; do \
	        echo "eco-lint: $$top $$define"; \
	        verilator --lint-only -Wall -DFUNCTIONAL $$define $(PROJECT_DIR)/tests/units/top/lint.vlt \
	            $(ECO_TEST_SRC)/rtl/*.sv $(ECO_TEST_SRC)/tb/sg13g2_slgcp_1.sv $(ECO_TEST_SRC)/tb/sg13g2_mux2_1.sv \
	            $(ECO_TEST_MACROS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	            $(ECO_TEST_MACROS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	            --top-module $$top || exit 1; \
	    done; \
	done
	@echo "eco-lint: the patched RTL passes at both stage unit counts"

# Runs and figures of a bench log, one line each and without times
ECO_TEST_FIGURES = awk '/^(PASS|FAIL) / { sub(/ +[0-9.]+ s(,.*)?$$/, ""); run = $$0; print; next } \
    /^ +(FIGURE|INFO) / { sub(/^ +/, ""); print run " | " $$0 }'

# Existing bench on the patched sources, against the frozen bench
# Without the testbench patch the old bench neither lists the new files nor
# connects mbist_start. Its copy then gets both, with mbist_start tied low,
# because Verilator gives an open input a random value in the runs that
# randomize the start state.
eco-bench-existing: eco-sources
	rm -rf $(ECO_TEST_BENCH)/src
	mkdir -p $(ECO_TEST_BENCH)
	cp -r $(ECO_TEST_SRC) $(ECO_TEST_BENCH)/src
	if [ ! -f $(PROJECT_DIR)/$(ECO_TEST_DIR)/tb.patch ]; then \
	    echo "eco-bench-existing: no testbench patch, so the new files are listed and mbist_start is tied low"; \
	    sed -i 's#^rtl/mawenzi_icf.sv$$#&\nrtl/icf_mbist.sv\nrtl/icf_test_mux.sv\ntb/sg13g2_mux2_1.sv#' \
	        $(ECO_TEST_BENCH)/src/tb/files.f && \
	    sed -i "s#^    .scan_en(1'b0),#    .mbist_start(1'b0),\n&#" $(ECO_TEST_BENCH)/src/tb/mawenzi_icf_tb.sv && \
	    grep -q "^rtl/icf_mbist.sv" $(ECO_TEST_BENCH)/src/tb/files.f && \
	    grep -q "mbist_start(1'b0)" $(ECO_TEST_BENCH)/src/tb/mawenzi_icf_tb.sv || exit 1; \
	fi
	echo "eco-bench-existing: frozen bench"
	cd $(PROJECT_DIR) && BENCH_BUILD=$(ECO_TEST_FROZEN_BENCH) tb/run.sh 2>&1 | tee $(ECO_TEST_BUILD)/bench-frozen.log
	tail -n 1 $(ECO_TEST_BUILD)/bench-frozen.log | grep -q " 0 failed$$"
	echo "eco-bench-existing: patched bench"
	cd $(ECO_TEST_BENCH)/src && BENCH_BUILD=$(ECO_TEST_BENCH)/build tb/run.sh 2>&1 | tee $(ECO_TEST_BUILD)/bench-patched.log
	tail -n 1 $(ECO_TEST_BUILD)/bench-patched.log | grep -q " 0 failed$$"
	$(ECO_TEST_FIGURES) $(ECO_TEST_BUILD)/bench-frozen.log > $(ECO_TEST_BUILD)/figures-frozen.txt
	$(ECO_TEST_FIGURES) $(ECO_TEST_BUILD)/bench-patched.log > $(ECO_TEST_BUILD)/figures-patched.txt
	if grep -Fxvf $(ECO_TEST_BUILD)/figures-patched.txt $(ECO_TEST_BUILD)/figures-frozen.txt; then \
	    echo "eco-bench-existing: the runs and figures above differ on the patched sources"; exit 1; \
	fi
	@echo "eco-bench-existing: every frozen run passes on the patched sources with the same figures"
