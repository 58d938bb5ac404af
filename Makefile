# ============================================================================
# Makefile : Berneray-MME build, checks and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/berneray_mme.toml
PYTHON         ?= python3

.PHONY: all ci cases cases-check bench signoff lock clean

all: bench

# ---------------------------------------------------------------- tests
cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

# the committed cases must equal what the generator writes now
cases-check:
	rm -rf build/cases-check
	$(PYTHON) tests/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# ---------------------------------------------------------------- flow
-include flow/flow.mk

# ---------------------------------------------------------------- CI
ci: cases-check bench

# ---------------------------------------------------------------- sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/*
