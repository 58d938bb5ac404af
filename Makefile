# ============================================================================
# Makefile : Berneray-MME build, checks and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/berneray_mme.toml
PYTHON         ?= python3

.PHONY: all ci cases cases-check bench eco-bench early placed-checks own-checks eco-own-checks signoff lock compare-builds \
        compare-builds-fault clean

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# stall freeze on the RTL and on netlists
include mk/stall_freeze.mk

# scan flush, four-state reset and clock tree checks on a database
include mk/own_checks.mk
include mk/measure.mk

# ---------------------------------------------------------------- flow
-include flow/flow.mk

# patched sources, synthesis and layout of the table read ECO
include mk/eco.mk

# hand-off views of the final database
include mk/views.mk

# constraints and taps on the placed database
early: $(FLOW_STAMPS)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_6_place_repair_timing.odb --out build/signoff-early

# scan flush and reset checks on the placed database, each with its fault
placed-checks: $(FLOW_STAMPS)/place.done
	$(MAKE) --no-print-directory scan-flush scan-flush-fault reset-x reset-x-fault \
	    ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb

# ---------------------------------------------------------------- CI
ci: cases-check bench eco-bench stall-freeze stall-freeze-fault place early check-floorplan check-floorplan-fault \
    placed-checks

# ---------------------------------------------------------------- sign-off
# The project's own checks on the final database and netlist, the clock
# report and the hold delay cells on the flow's extracted parasitics, then
# every check of the sign-off command. A failing own check does not stop
# the sign-off run, but fails the target.
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

# Own checks of one layout: its results folder, a work folder and the RTL
# that the stall freeze test lists the registers from. Each check's exit
# goes into the work folder's exits.txt.
define own_checks
	mkdir -p $(2)
	: > $(2)/exits.txt
	for check in scan-flush scan-flush-fault reset-x reset-x-fault clock-report-fault dead-cells dead-cells-fault; do \
	    $(MAKE) --no-print-directory $$check ODB=$(1)/6_final.odb OWN_WORK=$(2); \
	    echo "$$check $$?" >> $(2)/exits.txt; \
	done
	for check in clock-report hold-cells hold-cells-fault; do \
	    $(MAKE) --no-print-directory $$check ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef OWN_WORK=$(2); \
	    echo "$$check $$?" >> $(2)/exits.txt; \
	done
	$(MAKE) --no-print-directory stall-freeze-netlist NETLIST=$(1)/6_final.v STALL_WORK=$(3) STALL_RTL=$(4); \
	echo "stall-freeze-netlist $$?" >> $(2)/exits.txt
	@echo "own check exits:"; sed 's/^/  /' $(2)/exits.txt
	@! grep -qv ' 0$$' $(2)/exits.txt
endef

own-checks: $(FLOW_STAMPS)/final.done
	$(call own_checks,$(FLOW_RESULTS),build/own-work,build/stall-work,rtl)

# the same checks on the ECO's layout, with the patched RTL
eco-own-checks: $(ECO_STAMPS)/final.done
	$(call own_checks,$(ECO_RESULTS),build/own-work-eco,build/stall-work-eco,$(ECO_SOURCE)/rtl)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
ECO_SIGNOFF_CONFIG := signoff/berneray_mme_eco.toml

# The delivered layout is the table read ECO on the frozen design's final
# database. The frozen design is signed off first, as the ECO's start; the
# ECO's layout step, its own checks and its own sign-off follow. A failing
# ECO layout step fails the target. The frozen design's own checks are
# make own-checks.
signoff: $(FLOW_STAMPS)/final.done
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	if $(MAKE) --no-print-directory eco-final; then \
	    $(MAKE) --no-print-directory eco-own-checks || status=1; \
	    signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	else \
	    echo "signoff: the ECO's layout step failed"; status=1; \
	fi; \
	exit $$status

# ---------------------------------------------------------------- repeat
# Two builds' stage databases, netlists, router passes, reports and
# sign-off figures compared (FIRST=... SECOND=...). The work folder holds
# cached DEFs and must lie outside both builds.
COMPARE_WORK ?= /tmp/berneray-compare
COMPARE_SKIP ?=

compare-builds:
	$(PYTHON) scripts/compare_builds.py $(FIRST) $(SECOND) $(COMPARE_WORK) $(COMPARE_SKIP:%=--skip %)

# one placed cell moved by a site must fail the comparison at its stage
compare-builds-fault:
	sh scripts/compare_builds_fault.sh $(FIRST) $(COMPARE_WORK)

clean:
	rm -rf build/*
