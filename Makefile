# Mawenzi-ICF build

include flow.mk

SIGNOFF_JOBS ?= 8
LANE_CONFIG := signoff/icf_lane.toml
TOP_CONFIG := signoff/mawenzi_icf.toml

.PHONY: all bench units lint-units ci ci-function ci-layout ci-early ci-equiv

all: layout

# Top-level testbench, every run
bench:
	tb/run.sh

# Unit testbenches of the lane and the top
units:
	tests/units/engine/run.sh
	tests/units/sched/run.sh
	tests/units/top/run.sh

# Checks on every landing: function, the lane through placement with its
# equivalence, and the early timing checks of both levels
ci: ci-function ci-layout ci-equiv ci-early

ci-function:
	signoff run $(LANE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

ci-layout:
	$(MAKE) -f flow.mk flow-lane
	$(MAKE) -f flow.mk synth-top check-memories-top

ci-equiv: ci-layout
	$(MAKE) -f flow.mk -f tools/equiv.mk equiv-lane

ci-early: ci-layout
	signoff run $(LANE_CONFIG) --early $(LANE_RESULTS)/$(PLACED).def -j $(SIGNOFF_JOBS)
	signoff run $(TOP_CONFIG) --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS)
