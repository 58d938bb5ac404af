# ============================================================================
# measure.mk : clock branches, hold cells and crossing margins
# ============================================================================

PDK_ROOT        ?= /opt/pdk
FLOW_HOME       ?= /opt/orfs/flow
MEASURE_WORK    ?= build/own-work
MEASURE_THREADS ?= 3

# Input: ODB, and for the clock branches SPEF with CAP_SCALE. The flow's
# typical extraction is read with CAP_SCALE=1.12 for the slow corner, and
# sign-off's slow extraction as written, with CAP_SCALE left empty.
ODB       ?=
SPEF      ?=
CAP_SCALE ?=

.PHONY: clock-branches hold-classes

# ---------------------------------------------------------------- kit views
MEASURE_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
MEASURE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEASURE_LIBS     = $(MEASURE_CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
                       $(MEASURE_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Runs a command into a log, shows the log, and keeps the command's status
define measure_logged
$(2) > $(1) 2>&1; status=$$?; cat $(1); exit $$status
endef

# ---------------------------------------------------------------- clock branches
CLOCK_BRANCHES_WORK ?= $(MEASURE_WORK)/clock-branches

clock-branches:
	@test -n "$(ODB)" || { echo "$@: give ODB=..."; exit 1; }
	mkdir -p $(CLOCK_BRANCHES_WORK)
	$(call measure_logged,$(CLOCK_BRANCHES_WORK)/clock_branches.log,env -u FLOW_SCAN_FREE \
	    BRANCH_ODB=$(ODB) BRANCH_SPEF=$(SPEF) BRANCH_CAP_SCALE=$(CAP_SCALE) BRANCH_LIBS="$(MEASURE_LIBS)" \
	    BRANCH_SDC=constraints/berneray_mme.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    BRANCH_RC=flow/parasitics.tcl BRANCH_REPORT=$(CLOCK_BRANCHES_WORK)/clock_branches.rpt \
	    openroad -threads $(MEASURE_THREADS) -no_splash -exit scripts/clock_branches.tcl)

# ---------------------------------------------------------------- hold delay cells
HOLD_CLASSES_WORK ?= $(MEASURE_WORK)/hold-classes

hold-classes:
	@test -n "$(ODB)" || { echo "$@: give ODB=..."; exit 1; }
	mkdir -p $(HOLD_CLASSES_WORK)
	$(call measure_logged,$(HOLD_CLASSES_WORK)/hold_classes.log, \
	    HOLD_ODB=$(ODB) HOLD_LIBS="$(MEASURE_LIBS)" HOLD_REPORT=$(HOLD_CLASSES_WORK)/hold_classes.rpt \
	    openroad -threads $(MEASURE_THREADS) -no_splash -exit scripts/hold_classes.tcl)

# ---------------------------------------------------------------- crossing margins
# Least setup and hold slack of the paths between clk and s_axi_aclk at
# each corner, each in a session of its own, on the flow's typical
# extraction scaled as sign-off scales it.
CROSSING_WORK ?= $(MEASURE_WORK)/crossing-margins

MEASURE_LIBS_typ  = $(MEASURE_CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
                        $(MEASURE_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
MEASURE_LIBS_fast = $(MEASURE_CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
                        $(MEASURE_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
MEASURE_LIBS_slow = $(MEASURE_LIBS)
MEASURE_CAP_slow  = 1.12
MEASURE_CAP_typ   = 1
MEASURE_CAP_fast  = 0.88

.PHONY: crossing-margins

define crossing_corner
	env -u FLOW_SCAN_FREE MARGIN_ODB=$(ODB) MARGIN_SPEF=$(SPEF) MARGIN_CORNER=$(1) \
	    MARGIN_CAP_SCALE=$(MEASURE_CAP_$(1)) MARGIN_LIBS="$(strip $(MEASURE_LIBS_$(1)))" \
	    MARGIN_SDC=constraints/berneray_mme.sdc MARGIN_REPORT=$(CROSSING_WORK)/crossing_$(1).rpt \
	    openroad -threads $(MEASURE_THREADS) -no_splash -exit scripts/crossing_margins.tcl \
	    > $(CROSSING_WORK)/crossing_$(1).log 2>&1 || { tail -20 $(CROSSING_WORK)/crossing_$(1).log; exit 1; }

endef

crossing-margins:
	@test -n "$(ODB)" -a -n "$(SPEF)" || { echo "$@: give ODB=... SPEF=..."; exit 1; }
	mkdir -p $(CROSSING_WORK)
	$(foreach corner,slow typ fast,$(call crossing_corner,$(corner)))
	cat $(CROSSING_WORK)/crossing_slow.rpt $(CROSSING_WORK)/crossing_typ.rpt $(CROSSING_WORK)/crossing_fast.rpt
