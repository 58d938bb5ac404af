# ============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
# Placement, repair and routing repeat exactly only at a fixed thread
# count, so the count is part of every stage's hash. The recorded runs
# use 7.
FLOW_CORES ?= 7
LANES      ?= 1
FLOW_WORK  ?= build/flow

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/berneray_mme/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/berneray_mme/base
FLOW_STAMPS  = $(FLOW_WORK)/stamps

# ORFS runs in a clean make of its own. TMPDIR stays short, because ABC
# hangs on a long one.
ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL TMPDIR=/tmp \
       $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_CORES)

.PHONY: FORCE synth floorplan place cts grt grt-judge route eco final cells check-floorplan check-floorplan-fault

# ---------------------------------------------------------------- stage inputs
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds a hash of the stage's inputs and of the stage before it,
# and is rewritten only when that hash changes.
SYNTH_INPUTS     = $(sort $(wildcard rtl/*.v)) constraints/berneray_mme.sdc flow/config.mk flow/flow_liberty.py
FLOORPLAN_INPUTS = flow/parasitics.tcl flow/outline.tcl flow/tracks.tcl flow/routing_layers.tcl flow/pins.tcl \
                   flow/scan_replace.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS     = flow/placement.tcl flow/memory_ports.tcl flow/after_global_place.tcl flow/scan_stitch.tcl \
                   flow/placed_repair.tcl flow/placed_timing.tcl flow/placed_picture.tcl flow/placed_picture.py
CTS_INPUTS       = flow/clock_tree.tcl flow/clock_leaves.tcl flow/clock_skew.tcl flow/hold_apart.tcl constraints/flow_test_ports.sdc
GRT_INPUTS       = flow/global_route.tcl flow/route_capacity.tcl flow/grt_antennas.tcl flow/grt_diodes.tcl \
                   flow/eco_antennas.tcl flow/grt_skew.tcl flow/grt_skew_step.tcl
ECO_INPUTS       = flow/routed_eco.tcl flow/eco_antennas.tcl flow/eco_skew.tcl flow/eco_electrical.tcl flow/eco_setup.tcl
FINAL_INPUTS     = flow/routed_picture.tcl flow/routed_picture.py

# Plain fill cells only, because the kit's decap cells break rule M1.b.
# The antenna repair after detailed routing is left out: its 475 diodes in
# the crowded macro channels left the router at about 200 violations after
# twelve more iterations of three minutes each.
ROUTE_FILL = FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' SKIP_ANTENNA_REPAIR_POST_DRT=1

# GRT_ANTENNAS = 1 repairs antennas on the global routes
# (flow/grt_antennas.tcl). Off by default: with its 299 jumpers and 211
# diodes the detailed router kept about 480 violations, mostly Metal4
# shorts with the supply at the memories' pin edges, after eight passes
# (runs/antenna_trial.rst).
GRT_ANTENNAS ?= 0

# Antenna diodes ahead of the detailed route (flow/global_route.tcl): each
# gate over GRT_DIODE_MARGIN of the kit's ratio on the guides gets one, for
# at most GRT_DIODE_ROUNDS rounds, each with a whole global route
# (specification, section 7.6). GRT_DIODE_NET_RATIO above 0 also puts one
# at each gate whose net's metal on the guides exceeds that many times its
# gate area (off: at 600, 2,035 diodes and setup -0.79 ns at global route
# in trial antenna_ports_b, runs/antenna_ports.rst).
GRT_DIODE_MARGIN    ?= 0.3
GRT_DIODE_ROUNDS    ?= 3
GRT_DIODE_NET_RATIO ?= 0

# GRT_SKEW_GOAL above 0 delays the earliest clk leaves on the global
# routes until every register lies within the goal of the latest
# (flow/grt_skew.tcl), in a step of its own ahead of the global route
# stage (flow/grt_skew_step.tcl).
GRT_SKEW_GOAL       ?= 0

# The repair on the routed database extracts with the kit's OpenRCX rules,
# as sign-off does. Setup repair is bounded, since with extracted
# parasitics it can only size gates.
#
# ECO_ANTENNA_MARGIN above 0 puts antenna diodes beside each gate over
# that fraction of the kit's ratio on the detailed route, ahead of the
# whole reroute (off by default: with 0.3 the diodes took setup after the
# repair to -0.39 ns in run sixth_c, runs/sixth_run.rst). After the
# reroute, for at most ECO_ANTENNA_ROUNDS rounds while at most
# ECO_ANTENNA_ROUND_NETS nets are left, each gate that the reroute left over
# the ratio gets one, and only those nets are routed again
# (flow/eco_antennas.tcl).
#
# ECO_SKEW_GOAL above 0 delays early clk branches on the extracted
# parasitics until every register lies within the goal of the latest, where
# the paths that they launch keep ECO_SKEW_SLACK of setup slack
# (flow/eco_skew.tcl). Off by default: in run sixth_b a goal of 0.33 ns
# (18 buffers) raised the hold repair from 113 endpoints and 7 buffers to
# 181 and 144, and its delay cells on shared launch nets left setup at
# -1.12 ns after the repair (runs/sixth_run.rst).
#
# ECO_ELECTRICAL_MARGIN: after repair_design, every pin within that
# fraction of its slew or capacitance limit on the extracted parasitics
# gets a stronger driver or a buffer (flow/eco_electrical.tcl); run
# signoff_sixth left 2 slew and 4 capacitance pins over at sign-off, all
# within 10% of the limits before the repair.
ECO_ELECTRICAL_MARGIN ?= 0.10
ECO_ANTENNA_MARGIN ?= 0
ECO_ANTENNA_ROUNDS ?= 2
ECO_ANTENNA_ROUND_NETS ?= 40
ECO_SKEW_GOAL      ?= 0
ECO_SKEW_SLACK     ?= 0.05
# Setup rounds on the extraction of the routed repair's own reroute
# (flow/eco_setup.tcl): in trial eco_fanout_b the reroute took setup from
# +0.074 ns on the repair's extraction to -0.021 ns at sign-off, and in
# trial eco_setup_b one round took it to +0.063 ns on the next extraction.
ECO_SETUP_GOAL     ?= 0.05
ECO_SETUP_ROUNDS   ?= 2
# Rounds of judgement and repair on the extraction after the last change
# (flow/eco_setup.tcl, eco_last_round): pins within ECO_ELECTRICAL_MARGIN
# of a limit, setup and hold misses and antenna gates, until an extraction
# finds none.
ECO_LAST_ROUNDS    ?= 3
ECO_SETTINGS = ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
               ECO_SETUP_ITERATIONS=600 ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) \
               ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_ANTENNA_ROUND_NETS=$(ECO_ANTENNA_ROUND_NETS) \
               ECO_SKEW_GOAL=$(ECO_SKEW_GOAL) \
               ECO_SKEW_SLACK=$(ECO_SKEW_SLACK) ECO_SKEW_VERBOSE=1 \
               ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) \
               ECO_SETUP_GOAL=$(ECO_SETUP_GOAL) ECO_SETUP_ROUNDS=$(ECO_SETUP_ROUNDS) \
               ECO_LAST_ROUNDS=$(ECO_LAST_ROUNDS)

# ROUTED_ECO = 1 (the default) takes the final stage from the repair on the
# routed database, 0 from the detailed route itself. On the floorplan of
# run signoff_fourth the repair's reroute ended with no router violation
# after eight passes in 30 minutes at 8 threads (trial eco_second,
# runs/routed_repair_trial.rst).
ROUTED_ECO ?= 1
ifeq ($(ROUTED_ECO),1)
FINAL_SOURCE = 5_4_eco
else
FINAL_SOURCE = 5_3_fillcell
endif

flow_hash = $(shell { echo "$(2)"; cat $(1); } | sha256sum | cut -c1-40)

define hash_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@echo "$(2)" | cmp -s - $$@ || echo "$(2)" > $$@
endef

SYNTH_HASH     := $(call flow_hash,$(SYNTH_INPUTS),lanes $(LANES) cores $(FLOW_CORES))
FLOORPLAN_HASH := $(call flow_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
PLACE_HASH     := $(call flow_hash,$(PLACE_INPUTS),$(FLOORPLAN_HASH))
CTS_HASH       := $(call flow_hash,$(CTS_INPUTS),$(PLACE_HASH))
GRT_HASH       := $(call flow_hash,$(GRT_INPUTS),$(CTS_HASH) antennas $(GRT_ANTENNAS) \
                  diodes $(GRT_DIODE_MARGIN) $(GRT_DIODE_ROUNDS) $(GRT_DIODE_NET_RATIO) skew $(GRT_SKEW_GOAL))
ROUTE_HASH     := $(call flow_hash,/dev/null,$(GRT_HASH) $(ROUTE_FILL))
ECO_HASH       := $(call flow_hash,$(ECO_INPUTS),$(ROUTE_HASH) $(ECO_SETTINGS))
ifeq ($(ROUTED_ECO),1)
FINAL_HASH     := $(call flow_hash,$(FINAL_INPUTS),$(ECO_HASH))
else
FINAL_HASH     := $(call flow_hash,$(FINAL_INPUTS),$(ROUTE_HASH) no routed repair)
endif

$(eval $(call hash_stamp,$(FLOW_STAMPS)/synth.hash,$(SYNTH_HASH)))
$(eval $(call hash_stamp,$(FLOW_STAMPS)/floorplan.hash,$(FLOORPLAN_HASH)))
$(eval $(call hash_stamp,$(FLOW_STAMPS)/place.hash,$(PLACE_HASH)))
$(eval $(call hash_stamp,$(FLOW_STAMPS)/cts.hash,$(CTS_HASH)))
$(eval $(call hash_stamp,$(FLOW_STAMPS)/grt.hash,$(GRT_HASH)))
$(eval $(call hash_stamp,$(FLOW_STAMPS)/route.hash,$(ROUTE_HASH)))
$(eval $(call hash_stamp,$(FLOW_STAMPS)/eco.hash,$(ECO_HASH)))
$(eval $(call hash_stamp,$(FLOW_STAMPS)/final.hash,$(FINAL_HASH)))

# ---------------------------------------------------------------- stages
FLOW_RUN = $(ORFS) WORK_HOME=$(CURDIR)/$(FLOW_WORK) LANES=$(LANES)

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done

# ---------------------------------------------------------------- Liberty
# Run-time copies of the kit's standard-cell Liberty (flow/config.mk).
KIT_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLOW_LIBERTY = build/liberty/sg13g2_stdcell_slow_1p08V_125C.lib build/liberty/sg13g2_stdcell_fast_1p32V_m40C.lib

build/liberty/%.lib: $(KIT_LIBERTY)/%.lib flow/flow_liberty.py
	@mkdir -p $(@D)
	python3 flow/flow_liberty.py $< $@

# Order-only: a stage is redone when the copies' content changes, which
# the synthesis hash follows through flow/flow_liberty.py, not their dates.
$(foreach stage,synth floorplan place cts grt route eco final,$(FLOW_STAMPS)/$(stage).done): | $(FLOW_LIBERTY)

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	$(FLOW_RUN) clean_synth
	$(FLOW_RUN) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	$(FLOW_RUN) clean_floorplan
	$(FLOW_RUN) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/floorplan.done
	$(FLOW_RUN) clean_place
	$(FLOW_RUN) do-place
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/placed_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing run
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_7_placed_timing run
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/placed_picture.tcl RUN_LOG_NAME_STEM=3_8_placed_picture run
	touch $@

# The clock tree is the flow's own step. It writes 4_1_cts.odb, which the
# flow copies to 4_cts.odb for global routing.
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
final: $(FLOW_STAMPS)/final.done

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/place.done
	$(FLOW_RUN) clean_cts
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts run
	cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_RESULTS)/4_1_cts.sdc $(FLOW_RESULTS)/4_cts.sdc
	touch $@

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.hash $(FLOW_STAMPS)/cts.done
	rm -f $(FLOW_RESULTS)/5_*
ifneq ($(GRT_SKEW_GOAL),0)
	$(FLOW_RUN) GRT_SKEW_GOAL=$(GRT_SKEW_GOAL) RUN_SCRIPT=$(CURDIR)/flow/grt_skew_step.tcl RUN_LOG_NAME_STEM=5_0_grt_skew run
endif
	$(FLOW_RUN) GRT_DIODE_MARGIN=$(GRT_DIODE_MARGIN) GRT_DIODE_ROUNDS=$(GRT_DIODE_ROUNDS) GRT_DIODE_NET_RATIO=$(GRT_DIODE_NET_RATIO) \
	    GRT_START=$(if $(filter 0,$(GRT_SKEW_GOAL)),4_cts,5_0_grt_skew) \
	    RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_1_grt_routed run
ifeq ($(GRT_ANTENNAS),1)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/grt_antennas.tcl RUN_LOG_NAME_STEM=5_1_grt run
else
	cp $(FLOW_RESULTS)/5_1_1_grt_routed.odb $(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/5_1_1_grt_routed.sdc $(FLOW_RESULTS)/5_1_grt.sdc
endif
	touch $@

# A trial's timing, clock pin slew, delay cells and antennas on its global
# routes (scripts/grt_judge.tcl), into the log 5_9_grt_judge.log.
grt-judge: $(FLOW_STAMPS)/grt.done
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/grt_judge.tcl RUN_LOG_NAME_STEM=5_9_grt_judge run

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/grt.done
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route*
	$(FLOW_RUN) $(ROUTE_FILL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The repair on the routed database reads 5_3_fillcell.odb and writes
# 5_4_eco.odb.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash $(FLOW_STAMPS)/route.done
	rm -f $(FLOW_RESULTS)/5_4_*
	$(FLOW_RUN) $(ROUTE_FILL) $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/routed_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	touch $@

# The final stage starts from 5_route.odb, which is the repaired database
# or the detailed route, as ROUTED_ECO says. No density fill in the block:
# the die's own fill covers it.
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(if $(filter 1,$(ROUTED_ECO)),$(FLOW_STAMPS)/eco.done,$(FLOW_STAMPS)/route.done)
	cp $(FLOW_RESULTS)/$(FINAL_SOURCE).odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/$(if $(filter 1,$(ROUTED_ECO)),5_4_eco.sdc,5_1_grt.sdc) $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_RUN) clean_finish
	$(FLOW_RUN) FILL_CONFIG= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_RUN) do-gds
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/routed_picture.tcl RUN_LOG_NAME_STEM=6_routed_picture run
	touch $@

# ---------------------------------------------------------------- cell counts
# The flow's own hierarchical synthesis at each legal LANES value, counted
# by unit before OpenROAD flattens it.
CELL_LANES = 1 2 3

$(foreach lanes,$(CELL_LANES),$(eval $(call hash_stamp,build/flow-lanes-$(lanes)/stamps/synth.hash,$\
    $(call flow_hash,$(SYNTH_INPUTS),lanes $(lanes)))))

build/flow-lanes-%/stamps/synth.done: build/flow-lanes-%/stamps/synth.hash | $(FLOW_LIBERTY)
	$(ORFS) WORK_HOME=$(CURDIR)/build/flow-lanes-$* LANES=$* clean_synth
	$(ORFS) WORK_HOME=$(CURDIR)/build/flow-lanes-$* LANES=$* do-yosys-canonicalize do-yosys
	touch $@

cells: runs/cell_counts.rst

runs/cell_counts.rst: $(foreach lanes,$(CELL_LANES),build/flow-lanes-$(lanes)/stamps/synth.done) scripts/cell_counts.tcl
	tclsh scripts/cell_counts.tcl $@ $(foreach lanes,$(CELL_LANES),$(lanes) \
	    build/flow-lanes-$(lanes)/reports/ihp-sg13g2/berneray_mme/base/synth_stat.txt)

# ---------------------------------------------------------------- floorplan check
CHECK_ENV = CHECK_CONFIG=flow/config.mk

# The memories' own registers as placement found them, on the floorplan's
# netlist
MEMBERS = $(FLOW_WORK)/memory_members.txt

$(MEMBERS): $(FLOW_STAMPS)/place.done scripts/memory_members.tcl
	MEMBERS_ODB=$(FLOW_RESULTS)/2_floorplan.odb MEMBERS_OUT=$@ \
	    openroad -no_splash -exit scripts/memory_members.tcl

check-floorplan: $(FLOW_STAMPS)/place.done $(MEMBERS)
	$(CHECK_ENV) CHECK_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb CHECK_MEMBERS=$(MEMBERS) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a placed database with a macro moved into the
# channel above it, two west pins swapped, a memory register moved away
# from its pins and a chain that ends on a synchronizer's first stage.
check-floorplan-fault: $(FLOW_STAMPS)/place.done $(MEMBERS)
	mkdir -p $(FLOW_WORK)/fault
	FAULT_IN=$(FLOW_RESULTS)/3_6_place_repair_timing.odb FAULT_OUT=$(FLOW_WORK)/fault/placed.odb \
	    FAULT_MEMBERS=$(MEMBERS) openroad -no_splash -exit scripts/floorplan_fault.tcl
	! $(CHECK_ENV) CHECK_ODB=$(FLOW_WORK)/fault/placed.odb CHECK_MEMBERS=$(MEMBERS) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_WORK)/fault/check.log 2>&1
	grep -q "channel below u_tap_bank_0" $(FLOW_WORK)/fault/check.log
	grep -q "west pins out of order" $(FLOW_WORK)/fault/check.log
	grep -q "u_tap_bank_2.*from its pins" $(FLOW_WORK)/fault/check.log
	grep -q "the first stage of a synchronizer" $(FLOW_WORK)/fault/check.log
	@echo "check-floorplan-fault: the check failed on the altered database, as it must"
