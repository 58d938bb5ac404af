# ============================================================================
# config.mk : ORFS settings for berneray_mme
# ============================================================================

export DESIGN_NAME     = berneray_mme
export DESIGN_NICKNAME = berneray_mme
export PLATFORM        = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PDK_ROOT    ?= /opt/pdk

# ---------------------------------------------------------------- sources
export LANES ?= 1

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/berneray_mme.sdc

# Every flow step reads the functional constraints with scan_en and
# test_mode free, so that shift paths are repaired too.
export FLOW_SCAN_FREE = 1

# ORFS drops SDC_FILE after synthesis. The placed timing report reads the
# functional constraints again, so the path is passed under a name of its
# own.
export MODE_SDC_FILE = $(SDC_FILE)

# ---------------------------------------------------------------- SRAM macros
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Pins come from the floorplan's own script, so no pad views are loaded.
export LOAD_ADDITIONAL_FILES = 0

# ---------------------------------------------------------------- corners
export CORNERS   = slow fast
# The standard cells are read from run-time copies of the kit's files in
# which the antenna diode counts as capacitance and not as fanout, as at
# sign-off (flow/flow_liberty.py, made by flow/flow.mk).
FLOW_LIBERTY_DIR      = $(PROJECT_DIR)/build/liberty
export SLOW_LIB_FILES = $(FLOW_LIBERTY_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(FLOW_LIBERTY_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------- synthesis
# Hierarchical, with constants carried across the boundaries, and a flat
# netlist once OpenROAD links it. Flat synthesis rebuilt the RTL's prefix
# and carry-select adders into ripple chains (74 levels and 8.1 ns into a
# correlator sum, against 29 levels and 3.3 ns kept apart). ABC's area
# script maps for delay. The RTL holds its own clock gates, so no gating
# pass runs.
export SYNTH_HIERARCHICAL = 1
export SYNTH_OPT_HIER     = 1
export ABC_AREA           = 1

# ABC times gates alone, so it gets the cycle less the setup time,
# uncertainty, derate and wire that the placed paths carry.
export ABC_CLOCK_PERIOD_IN_PS = 5000
export REMOVE_ABC_BUFFERS     = 1

# ---------------------------------------------------------------- floorplan
export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT_TARGET      = 1.6
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS             = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL           = $(FLOW_DIR)/routing_layers.tcl
export FOOTPRINT_TCL           = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL             = $(FLOW_DIR)/rows.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# Wire and via parasitics of every stage's estimates, by corner
# (flow/parasitics.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1

# ---------------------------------------------------------------- placement
export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export SCAN_CHAINS           = 8

# ---------------------------------------------------------------- repair
# No buffer move in setup repair: it strings dozens of rebuffer cells on a
# side path, one of which cost the solver 5 ns in the first placed run.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone
export HOLD_SLACK_MARGIN   = 0.05
export SETUP_SLACK_MARGIN  = 0.0
export TNS_END_PERCENT     = 100

# ---------------------------------------------------------------- clock tree
# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# ---------------------------------------------------------------- detailed route
# A route that has not converged after 40 passes stops there and goes on to
# sign-off with its violations listed. In run signoff_third 21 violations
# were left after 20 passes, falling by about one a pass.
export DETAILED_ROUTE_END_ITERATION = 40
