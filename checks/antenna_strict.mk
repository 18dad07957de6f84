# Strict antenna reading of the top

$(if $(BUILD),,$(error antenna_strict.mk needs flow.mk ahead of it))

# The kit's antenna deck counts a diffusion that a gate reaches only through
# a higher metal, so the diodes beside the lanes' edges pass unread. The
# strict copy counts each layer only while no diffusion is joined up to it,
# and is written from the installed deck at every run.
ANTENNA_STRICT := $(BUILD)/antenna-strict$(BUILD_SUFFIX)
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_SCRIPT := $(PROJECT_DIR)/checks/antenna_strict.py
PYTHON_EXE ?= python3

# The GDS and top cell can be named on the command line, such as the ECO
# level's or a released top's. ANTENNA_STRICT_REUSE=1 reads the report of a
# finished run again when it is newer than the GDS and the deck.
ANTENNA_STRICT_GDS ?= $(TOP_HANDOFF)/final.gds
ANTENNA_STRICT_TOP ?= mawenzi_icf
ANTENNA_STRICT_TIMEOUT ?= 10800
ANTENNA_STRICT_REUSE ?= 0

.PHONY: check-antenna-strict check-antenna-strict-selftest

# The GDS is read as it stands, so that the check never starts a layout
check-antenna-strict:
	mkdir -p $(ANTENNA_STRICT)
	test -f $(ANTENNA_STRICT_GDS) || { echo "$@: missing $(ANTENNA_STRICT_GDS)"; exit 1; }
	python3 $(ANTENNA_SCRIPT) deck --kit $(ANTENNA_KIT_DECK) --out $(ANTENNA_STRICT)/antenna_strict.drc --rules $(ANTENNA_STRICT)/rules.json
	$(PYTHON_EXE) $(ANTENNA_SCRIPT) check --deck $(ANTENNA_STRICT)/antenna_strict.drc --rules $(ANTENNA_STRICT)/rules.json \
	    --gds $(ANTENNA_STRICT_GDS) --top $(ANTENNA_STRICT_TOP) --out $(ANTENNA_STRICT) \
	    --timeout $(ANTENNA_STRICT_TIMEOUT) $(if $(filter 1,$(ANTENNA_STRICT_REUSE)),--reuse) \
	    2>&1 | tee $(ANTENNA_STRICT)/check.log
	tail -n 1 $(ANTENNA_STRICT)/check.log | grep -q "^antenna_strict: PASS $(ANTENNA_STRICT_TOP),"

# A gate on long Metal2 without a diode, with a diode on Metal1, with a
# diode joined only through Metal3, at a standing ratio, and inside a block
# placed twice. The strict check must fail on it and name each net, and
# the kit's own deck must miss the diode joined on Metal3.
ANTENNA_SELFTEST := $(ANTENNA_STRICT)/selftest
ANTENNA_SELFTEST_SCRIPT := $(PROJECT_DIR)/checks/antenna_strict_selftest.py
check-antenna-strict-selftest:
	rm -rf $(ANTENNA_SELFTEST)
	mkdir -p $(ANTENNA_SELFTEST)
	$(PYTHON_EXE) $(ANTENNA_SELFTEST_SCRIPT) layout --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    --gds $(ANTENNA_SELFTEST)/selftest.gds --cases $(ANTENNA_SELFTEST)/cases.json
	python3 $(ANTENNA_SCRIPT) deck --kit $(ANTENNA_KIT_DECK) --out $(ANTENNA_SELFTEST)/antenna_strict.drc --rules $(ANTENNA_SELFTEST)/rules.json
	$(PYTHON_EXE) $(ANTENNA_SCRIPT) check --deck $(ANTENNA_SELFTEST)/antenna_strict.drc --rules $(ANTENNA_SELFTEST)/rules.json \
	    --gds $(ANTENNA_SELFTEST)/selftest.gds --top antenna_selftest --out $(ANTENNA_SELFTEST) --timeout 600 \
	    > $(ANTENNA_SELFTEST)/check.log 2>&1; echo $$? > $(ANTENNA_SELFTEST)/check.status
	cat $(ANTENNA_SELFTEST)/check.log
	test "$$(cat $(ANTENNA_SELFTEST)/check.status)" = 1 || { echo "$@: the check did not fail"; exit 1; }
	klayout -b -r $(ANTENNA_KIT_DECK) -rd input=$(ANTENNA_SELFTEST)/selftest.gds -rd topcell=antenna_selftest \
	    -rd report=$(ANTENNA_SELFTEST)/kit.lyrdb -rd threads=1 > $(ANTENNA_SELFTEST)/kit.log 2>&1
	$(PYTHON_EXE) $(ANTENNA_SELFTEST_SCRIPT) verify --cases $(ANTENNA_SELFTEST)/cases.json \
	    --summary $(ANTENNA_SELFTEST)/summary.json --kit-report $(ANTENNA_SELFTEST)/kit.lyrdb \
	    2>&1 | tee $(ANTENNA_SELFTEST)/verify.log
	tail -n 1 $(ANTENNA_SELFTEST)/verify.log | grep -q "^antenna_strict_selftest: PASS"
