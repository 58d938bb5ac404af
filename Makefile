# ============================================================================
# Makefile : Berneray-MME build, checks and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/berneray_mme.toml
PYTHON         ?= python3

.PHONY: all ci cases cases-check bench early signoff lock clean

all: bench

# ---------------------------------------------------------------- tests
cases:
	$(PYTHON) tests/gen_cases.py

# the committed cases must equal what the generator writes now
cases-check: cases
	git diff --exit-code -- tests/cases

lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-bench

# stall freeze on the RTL and on netlists
include mk/stall_freeze.mk

# ---------------------------------------------------------------- flow
-include flow/flow.mk

# constraints and taps on the placed database
early: $(FLOW_STAMPS)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_6_place_repair_timing.odb --out build/signoff-early

# ---------------------------------------------------------------- CI
ci: cases-check bench stall-freeze stall-freeze-fault place early check-floorplan check-floorplan-fault

# ---------------------------------------------------------------- sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/*
