# ============================================================================
# views.mk : hand-off views of the final block
# ============================================================================

VIEWS_DIR     ?= build/views
VIEWS_WORK    ?= build/views-work
# The delivered layout, the table read ECO's; VIEWS_ODB and VIEWS_GDS in the
# frozen design's results folder make release 1.4's views.
VIEWS_ODB     ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(ECO_RESULTS)/6_final.gds
VIEWS_THREADS ?= 4

# extract on a routed database; estimate takes the placement estimate
# instead, for a trial on a database that has no routes yet.
VIEWS_PARASITICS ?= extract

VIEW_TOP      = berneray_mme
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_RULES    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_TECH_LEF = $(VIEW_PLATFORM)/lef/sg13g2_tech.lef
VIEW_RC       = $(VIEW_PLATFORM)/setRC.tcl

.PHONY: views views-check views-check-lef views-check-pins views-check-liberty views-check-parasitics \
        views-check-fault views-lef-fault views-pins-fault views-liberty-fault views-parasitics-fault views-sdc-fault

# Every rule that reads the database or writes into the views folders
# depends, directly or through the views that it reads, on the folders'
# stamp (below), and on the final stage of the flow or of the ECO when the
# views are made of their own results.
VIEW_STAMP  = $(VIEWS_WORK)/views.settings
VIEW_FINAL  = $(if $(filter $(FLOW_RESULTS)/%,$(VIEWS_ODB) $(VIEWS_GDS)),$(FLOW_STAMPS)/final.done) \
              $(if $(filter $(ECO_RESULTS)/%,$(VIEWS_ODB) $(VIEWS_GDS)),$(ECO_STAMPS)/final.done)
VIEW_SOURCE = $(VIEWS_ODB) $(VIEW_FINAL) $(VIEW_STAMP)

# ---------------------------------------------------------------- corners and modes
# The libraries that sign-off times with: the platform's cell Liberty and
# the kit's SRAM Liberty.
VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift

VIEW_CELL_slow = sg13g2_stdcell_slow_1p08V_125C
VIEW_CELL_typ  = sg13g2_stdcell_typ_1p20V_25C
VIEW_CELL_fast = sg13g2_stdcell_fast_1p32V_m40C
VIEW_SRAM_slow = slow_1p08V_125C
VIEW_SRAM_typ  = typ_1p20V_25C
VIEW_SRAM_fast = fast_1p32V_m55C
VIEW_SRAMS     = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

view_libs = $(VIEW_PLATFORM)/lib/$(VIEW_CELL_$(1)).lib \
            $(foreach m,$(VIEW_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_$(VIEW_SRAM_$(1)).lib)

VIEW_SDC_func  = constraints/berneray_mme.sdc
VIEW_SDC_shift = constraints/berneray_mme_shift.sdc

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, the typical one. Sign-off times
# its slow and fast corners on that extraction with every capacitance
# scaled by 1.12 and 0.88 and the resistance as extracted, by the unit line
# of the SPEF alone. The slow and fast parasitics are made the same way.
VIEW_SPEF_typ  = $(VIEWS_DIR)/$(VIEW_TOP)_typ.spef
VIEW_SPEF_slow = $(VIEWS_DIR)/$(VIEW_TOP)_slow.spef
VIEW_SPEF_fast = $(VIEWS_DIR)/$(VIEW_TOP)_fast.spef
VIEW_CAP_slow  = 1.12
VIEW_CAP_fast  = 0.88
VIEW_SPEFS     = $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_$(corner)))

ifeq ($(VIEWS_PARASITICS),extract)
view_spef = $(VIEW_SPEF_$(1))
else
view_spef =
endif

$(VIEW_SPEF_typ): $(VIEW_SOURCE) flow/extract.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	EXTRACT_ODB=$(VIEWS_ODB) EXTRACT_RULES=$(VIEW_RULES) EXTRACT_TECH_LEF=$(VIEW_TECH_LEF) EXTRACT_SPEF=$@ \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/extract.log; rm -f $@; exit 1; }
	grep "^extract:" $(VIEWS_WORK)/extract.log

$(VIEWS_DIR)/$(VIEW_TOP)_slow.spef $(VIEWS_DIR)/$(VIEW_TOP)_fast.spef: $(VIEWS_DIR)/$(VIEW_TOP)_%.spef: $(VIEW_SPEF_typ) $(VIEW_STAMP)
	sed '1,/^\*D_NET/s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAP_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(VIEW_CAP_$*) PF$$' $@ || { rm -f $@; exit 1; }

# ---------------------------------------------------------------- constraints
# Each mode's SDC is delivered as signed off, except that the sign-off
# helper's clock references are resolved, so that the view reads without
# the helper. Its port delays name the register that the helper picks in a
# session with every corner. The models are written from a copy without its
# driving cells and loads, because write_timing_model counts a driving cell
# into every arc and a port's load into its clock-to-output table a second
# time. The Liberty check keeps the loads, so that it compares those tables
# at the signed-off load.
view_corner_files = VIEW_CORNERS="$(VIEW_CORNERS)" \
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call view_libs,$(corner))" VIEW_SPEF_$(corner)=$(call view_spef,$(corner)))

define view_mode
$(VIEWS_DIR)/$(VIEW_TOP)_$(1).sdc: $(VIEW_SDC_$(1)) $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner))) \
        $(VIEW_SOURCE) flow/sdc_view.tcl
	mkdir -p $$(@D) $(VIEWS_WORK)
	env -u FLOW_SCAN_FREE $(view_corner_files) VIEW_RC=$(VIEW_RC) VIEW_ODB=$(VIEWS_ODB) VIEW_SDC=$$< VIEW_OUT=$$@ \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/sdc_view.tcl > $(VIEWS_WORK)/sdc_$(1).log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/sdc_$(1).log; rm -f $$@; exit 1; }
	grep "^sdc_view:" $(VIEWS_WORK)/sdc_$(1).log

$(VIEWS_WORK)/model_$(1).sdc: $(VIEW_SDC_$(1)) $(VIEW_STAMP)
	mkdir -p $$(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $$< > $$@
	! grep -q -e 'set_driving_cell' -e 'set_load' $$@

$(VIEWS_WORK)/check_$(1).sdc: $(VIEW_SDC_$(1)) $(VIEW_STAMP)
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
	! grep -q 'set_driving_cell' $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))

# ---------------------------------------------------------------- timing models
# One OpenROAD session for each mode and corner, since with several
# corners loaded the fast model would take the slow corner's
# clock-to-output delays. A first session reads the pin limits with the
# signed-off driving cells and loads, and the second writes the late and
# the early model at those limits.
view_session = env -u FLOW_SCAN_FREE VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(call view_libs,$(2))" \
	VIEW_SPEF=$(call view_spef,$(2)) VIEW_RC=$(VIEW_RC) VIEW_ODB=$(VIEWS_ODB) VIEW_DIR=$(VIEWS_DIR) \
	VIEW_LIMITS=$(VIEWS_WORK)/limits_$(1)_$(2).tcl

define view_model
$(VIEWS_WORK)/limits_$(1)_$(2).tcl: $(VIEWS_DIR)/$(VIEW_TOP)_$(1).sdc $(call view_spef,$(2)) $(VIEW_SOURCE) flow/views.tcl
	mkdir -p $$(@D)
	$(call view_session,$(1),$(2)) VIEW_PART=limits VIEW_SDC=$$< \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/limits_$(1)_$(2).log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/limits_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep "^views:" $(VIEWS_WORK)/limits_$(1)_$(2).log

$(VIEWS_DIR)/$(VIEW_TOP)_$(1)_$(2)_late.lib $(VIEWS_DIR)/$(VIEW_TOP)_$(1)_$(2)_early.lib &: $(VIEWS_WORK)/model_$(1).sdc \
        $(VIEWS_WORK)/limits_$(1)_$(2).tcl $(call view_spef,$(2)) $(VIEW_SOURCE) flow/views.tcl
	mkdir -p $$(@D)
	$(call view_session,$(1),$(2)) VIEW_PART=timing VIEW_SDC=$$< \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/model_$(1)_$(2).log; rm -f $(VIEWS_DIR)/$(VIEW_TOP)_$(1)_$(2)_*.lib; exit 1; }
	grep "^views:" $(VIEWS_WORK)/model_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,late early,\
              $(VIEWS_DIR)/$(VIEW_TOP)_$(mode)_$(corner)_$(side).lib)))

# ---------------------------------------------------------------- layout views
# One session writes the abstract, both netlists and the pin order. The
# abstract then gets the antenna areas of its pins.
VIEW_LAYOUT = $(VIEWS_DIR)/$(VIEW_TOP).v $(VIEWS_DIR)/$(VIEW_TOP)_physical.v $(VIEWS_DIR)/$(VIEW_TOP).pins

$(VIEWS_DIR)/$(VIEW_TOP).lef $(VIEW_LAYOUT) &: $(VIEW_SOURCE) flow/views.tcl scripts/lef_antenna.py
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW_PART=layout VIEW_ODB=$(VIEWS_ODB) VIEW_DIR=$(VIEWS_DIR) VIEW_ABSTRACT=$(VIEWS_WORK)/abstract.lef \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/layout.log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/layout.log; exit 1; }
	grep "^views:" $(VIEWS_WORK)/layout.log
	for file in $(VIEW_LAYOUT); do test -s $$file || exit 1; done
	ANTENNA_ODB=$(VIEWS_ODB) ANTENNA_IN=$(VIEWS_WORK)/abstract.lef ANTENNA_OUT=$(VIEWS_DIR)/$(VIEW_TOP).lef \
	    openroad -python -no_splash scripts/lef_antenna.py > $(VIEWS_WORK)/antenna.log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/antenna.log; rm -f $(VIEWS_DIR)/$(VIEW_TOP).lef; exit 1; }
	grep "^lef_antenna:" $(VIEWS_WORK)/antenna.log

$(VIEWS_DIR)/$(VIEW_TOP).gds: $(VIEWS_GDS) $(VIEW_FINAL) $(VIEW_STAMP) scripts/gds_top.py
	mkdir -p $(@D)
	klayout -b -r scripts/gds_top.py -rd gds=$< -rd top=$(VIEW_TOP)
	cp $< $@

# ---------------------------------------------------------------- all views
VIEW_FILES = $(VIEWS_DIR)/$(VIEW_TOP).gds $(VIEWS_DIR)/$(VIEW_TOP).lef $(VIEW_LAYOUT) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_TOP)_$(mode).sdc) $(VIEW_MODELS) \
             $(if $(filter extract,$(VIEWS_PARASITICS)),$(VIEW_SPEFS))

# Both folders are emptied when the settings or the list of views differ
# from those in the stamp, and every view is then made again. The stamp is
# compared as the makefile is read, so that a dry run of views made with
# the same settings shows nothing to do.
VIEW_SETTINGS = $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_PARASITICS) $(VIEW_CAP_slow) $(VIEW_CAP_fast) $(VIEW_RULES) \
                $(foreach corner,$(VIEW_CORNERS),$(call view_libs,$(corner))) $(VIEW_FILES)

ifneq ($(strip $(file < $(VIEW_STAMP))),$(strip $(VIEW_SETTINGS)))
$(VIEW_STAMP): FORCE
endif

$(VIEW_STAMP):
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(@D)
	echo "$(strip $(VIEW_SETTINGS))" > $@

views: $(VIEW_FILES)
	for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	ls -l $(VIEWS_DIR)

# ---------------------------------------------------------------- checks
# The abstract against the database, the pin order against the abstract
# and the database, each pair of models against the block's own derated
# timing in a session with the same database, parasitics and corner, and
# the netlist, parasitics and SDC views as a top level reads them.
CHECK_LOGS = $(VIEWS_WORK)/checks

views-check: views-check-lef views-check-pins views-check-liberty views-check-parasitics views-check-sdc

views-check-lef: $(VIEWS_DIR)/$(VIEW_TOP).lef
	mkdir -p $(CHECK_LOGS)
	CHECK_ODB=$(VIEWS_ODB) CHECK_LEF=$< openroad -python -no_splash scripts/check_lef.py > $(CHECK_LOGS)/lef.log 2>&1; \
	    status=$$?; grep -v -e "memory leak" -e "ORD-0039" $(CHECK_LOGS)/lef.log; exit $$status

views-check-pins: $(VIEWS_DIR)/$(VIEW_TOP).pins $(VIEWS_DIR)/$(VIEW_TOP).lef
	mkdir -p $(CHECK_LOGS)
	CHECK_ODB=$(VIEWS_ODB) CHECK_LEF=$(VIEWS_DIR)/$(VIEW_TOP).lef CHECK_PINS=$< \
	    openroad -python -no_splash scripts/check_pin_order.py > $(CHECK_LOGS)/pins.log 2>&1; \
	    status=$$?; grep -v -e "memory leak" -e "ORD-0039" $(CHECK_LOGS)/pins.log; exit $$status

# CHECK_LATE and CHECK_EARLY name other model files, for the planted faults.
view_check_inputs = $(VIEWS_DIR)/$(VIEW_TOP)_$(1)_$(2)_late.lib $(VIEWS_DIR)/$(VIEW_TOP)_$(1)_$(2)_early.lib \
                    $(VIEWS_WORK)/check_$(1).sdc $(VIEWS_DIR)/$(VIEW_TOP)_$(1).sdc $(call view_spef,$(2))

define view_check
views-check-$(1)-$(2): $(call view_check_inputs,$(1),$(2))
	mkdir -p $(CHECK_LOGS)
	env -u FLOW_SCAN_FREE CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(call view_libs,$(2))" \
	    CHECK_SDC=$(VIEWS_WORK)/check_$(1).sdc CHECK_SIGNED_SDC=$(VIEWS_DIR)/$(VIEW_TOP)_$(1).sdc \
	    CHECK_SPEF=$(call view_spef,$(2)) CHECK_RC=$(VIEW_RC) CHECK_ODB=$(VIEWS_ODB) \
	    CHECK_LATE=$$(or $$(CHECK_LATE),$$<) CHECK_EARLY=$$(or $$(CHECK_EARLY),$$(word 2,$$^)) \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit scripts/check_liberty.tcl > $(CHECK_LOGS)/liberty_$(1)_$(2).log 2>&1; \
	    status=$$$$?; sed -n '/^check_liberty.tcl:/,$$$$p' $(CHECK_LOGS)/liberty_$(1)_$(2).log; exit $$$$status
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check,$(mode),$(corner)))))

VIEW_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-check-$(mode)-$(corner)))
.PHONY: $(VIEW_CHECKS)

views-check-liberty: $(VIEW_CHECKS)

# The parasitics against each other and against sign-off's scaling, then the
# timing netlist and the typical SPEF in a plain OpenSTA session, as a top
# level reads them. CHECK_NETLIST and CHECK_SLOW name altered files.
CHECK_SCALES            = typ 1 $(foreach corner,slow fast,$(corner) $(VIEW_CAP_$(corner)))
CHECK_PARASITICS_INPUTS = $(VIEWS_DIR)/$(VIEW_TOP).v $(VIEW_SPEFS)

views-check-parasitics: $(CHECK_PARASITICS_INPUTS)
	mkdir -p $(CHECK_LOGS)
	CHECK_LIBS="$(call view_libs,typ)" CHECK_NETLIST=$(or $(CHECK_NETLIST),$<) CHECK_SCALES="$(CHECK_SCALES)" \
	    CHECK_SPEFS="typ $(VIEW_SPEF_typ) slow $(or $(CHECK_SLOW),$(VIEW_SPEF_slow)) fast $(VIEW_SPEF_fast)" \
	    sta -no_splash -exit scripts/check_parasitics.tcl > $(CHECK_LOGS)/parasitics.log 2>&1; \
	    status=$$?; sed -n '/^check_parasitics.tcl:/,$$p' $(CHECK_LOGS)/parasitics.log; exit $$status

# Each SDC view in a plain OpenSTA session with nothing but the delivered
# netlist and parasitics and the kit's Liberty, against the signed-off
# constraints timed with the helper on the database at the same corners.
# Every slack of the mode and of each port must agree. CHECK_SDC_VIEW names
# an altered view.
check_corner_files = CHECK_CORNERS="$(VIEW_CORNERS)" \
	$(foreach corner,$(VIEW_CORNERS),CHECK_LIBS_$(corner)="$(call view_libs,$(corner))" CHECK_SPEF_$(corner)=$(VIEW_SPEF_$(corner)))

view_sdc_check_inputs = $(VIEWS_DIR)/$(VIEW_TOP)_$(1).sdc $(VIEWS_WORK)/sdc_reference_$(1).tsv $(VIEWS_DIR)/$(VIEW_TOP).v \
                        $(VIEW_SPEFS)

define view_sdc_check
$(VIEWS_WORK)/sdc_reference_$(1).tsv: $(VIEW_SDC_$(1)) $(VIEW_SPEFS) $(VIEW_SOURCE) scripts/check_sdc.tcl
	mkdir -p $$(@D)
	env -u FLOW_SCAN_FREE $(check_corner_files) CHECK_PART=reference CHECK_MODE=$(1) CHECK_ODB=$(VIEWS_ODB) \
	    CHECK_SDC=$$< CHECK_FIGURES=$$@ \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit scripts/check_sdc.tcl > $(VIEWS_WORK)/sdc_reference_$(1).log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/sdc_reference_$(1).log; rm -f $$@; exit 1; }
	grep "^check_sdc.tcl:" $(VIEWS_WORK)/sdc_reference_$(1).log

views-check-sdc-$(1): $(call view_sdc_check_inputs,$(1))
	mkdir -p $(CHECK_LOGS)
	env -u FLOW_SCAN_FREE $(check_corner_files) CHECK_PART=view CHECK_MODE=$(1) CHECK_NETLIST=$(VIEWS_DIR)/$(VIEW_TOP).v \
	    CHECK_SDC=$$(or $$(CHECK_SDC_VIEW),$$<) CHECK_FIGURES=$(VIEWS_WORK)/sdc_reference_$(1).tsv \
	    sta -no_init -threads $(VIEWS_THREADS) -no_splash -exit scripts/check_sdc.tcl > $(CHECK_LOGS)/sdc_$(1).log 2>&1; \
	    status=$$$$?; sed -n '/^\(FAIL\|check_sdc.tcl:\)/,$$$$p' $(CHECK_LOGS)/sdc_$(1).log; exit $$$$status
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_check,$(mode))))

VIEW_SDC_CHECKS = $(foreach mode,$(VIEW_MODES),views-check-sdc-$(mode))
.PHONY: views-check-sdc $(VIEW_SDC_CHECKS)

views-check-sdc: $(VIEW_SDC_CHECKS)

# ---------------------------------------------------------------- planted faults
# Each check must fail on a copy of its view with known faults. A fault
# target runs its check in a make of its own and lists that check's inputs
# as its own prerequisites, so that the inner make finds them made and
# builds no view beside the outer one.
FAULT_LOGS = $(VIEWS_WORK)/faults

views-check-fault: views-lef-fault views-pins-fault views-liberty-fault views-parasitics-fault views-sdc-fault

# An input without its antenna areas, an obstruction on TopMetal2, no VDD
# pin and an output pin 2 um away from where it is placed
views-lef-fault: $(VIEWS_DIR)/$(VIEW_TOP).lef
	mkdir -p $(FAULT_LOGS)
	$(PYTHON) scripts/view_faults.py lef $< $(FAULT_LOGS)/bad.lef
	! CHECK_ODB=$(VIEWS_ODB) CHECK_LEF=$(FAULT_LOGS)/bad.lef \
	    openroad -python -no_splash scripts/check_lef.py > $(FAULT_LOGS)/lef.log 2>&1
	grep "^FAIL" $(FAULT_LOGS)/lef.log
	grep -q "^FAIL  no antenna gate area on vec_data\[7\]" $(FAULT_LOGS)/lef.log
	grep -q "^FAIL  obstruction on TopMetal2" $(FAULT_LOGS)/lef.log
	grep -q "^FAIL  no supply pin VDD" $(FAULT_LOGS)/lef.log
	grep -q "^FAIL  res_valid differs from its placed pin" $(FAULT_LOGS)/lef.log
	@echo "views-lef-fault: the check failed on the altered LEF, as it must"

# vec_data[5] and vec_data[6] swapped in the pin order file
views-pins-fault: $(VIEWS_DIR)/$(VIEW_TOP).pins $(VIEWS_DIR)/$(VIEW_TOP).lef
	mkdir -p $(FAULT_LOGS)
	$(PYTHON) scripts/view_faults.py pins $< $(FAULT_LOGS)/bad.pins
	! CHECK_ODB=$(VIEWS_ODB) CHECK_LEF=$(VIEWS_DIR)/$(VIEW_TOP).lef CHECK_PINS=$(FAULT_LOGS)/bad.pins \
	    openroad -python -no_splash scripts/check_pin_order.py > $(FAULT_LOGS)/pins.log 2>&1
	grep "^FAIL" $(FAULT_LOGS)/pins.log
	grep -q "^FAIL  west pins out of order in the pin file at position 5" $(FAULT_LOGS)/pins.log
	grep -q "^FAIL  vec_data\[5\]: the pin file has west Metal3 .*, the database" $(FAULT_LOGS)/pins.log
	@echo "views-pins-fault: the check failed on the altered pin order, as it must"

# In the slow functional models: the rising setup arc of vec_data[0] 50 ps
# short in the late model, the rising delay to res_valid 50 ps long in the
# early model, and a transition limit 50 ps above the signed-off one at
# vec_valid. Every miss must be one of these or follow from them.
views-liberty-fault: $(call view_check_inputs,func,slow)
	mkdir -p $(FAULT_LOGS)
	$(PYTHON) scripts/view_faults.py late $< $(FAULT_LOGS)/bad_late.lib
	$(PYTHON) scripts/view_faults.py early $(word 2,$^) $(FAULT_LOGS)/bad_early.lib
	! $(MAKE) --no-print-directory views-check-func-slow CHECK_LATE=$(FAULT_LOGS)/bad_late.lib \
	    CHECK_EARLY=$(FAULT_LOGS)/bad_early.lib CHECK_LOGS=$(FAULT_LOGS) > $(FAULT_LOGS)/liberty.log 2>&1
	grep "^FAIL" $(FAULT_LOGS)/liberty.log
	grep -q "^FAIL  late setup arc of vec_data\[0\] (rise, clk) is optimistic" $(FAULT_LOGS)/liberty.log
	grep -q "^FAIL  early delay to res_valid (rise, clk) is optimistic" $(FAULT_LOGS)/liberty.log
	grep -q "^FAIL  late max_transition of vec_valid is" $(FAULT_LOGS)/liberty.log
	! grep "^FAIL" $(FAULT_LOGS)/liberty.log | grep -v -e 'vec_data\[0\]' -e 'res_valid' -e 'vec_valid'
	@echo "views-liberty-fault: the check failed on the altered models, as it must"

# A netlist without one instance that the parasitics name, preferably an
# antenna diode, and slow parasitics with the resistance scaled as well
views-parasitics-fault: $(CHECK_PARASITICS_INPUTS)
	mkdir -p $(FAULT_LOGS)
	$(PYTHON) scripts/view_faults.py netlist $< $(FAULT_LOGS)/bad.v > $(FAULT_LOGS)/netlist_fault.log
	cat $(FAULT_LOGS)/netlist_fault.log
	$(PYTHON) scripts/view_faults.py spef $(VIEW_SPEF_slow) $(FAULT_LOGS)/bad_slow.spef
	! $(MAKE) --no-print-directory views-check-parasitics CHECK_NETLIST=$(FAULT_LOGS)/bad.v \
	    CHECK_SLOW=$(FAULT_LOGS)/bad_slow.spef CHECK_LOGS=$(FAULT_LOGS) > $(FAULT_LOGS)/parasitics_check.log 2>&1
	grep "^FAIL" $(FAULT_LOGS)/parasitics_check.log
	grep -q "^FAIL  slow parasitics differ from the typical ones at line [0-9]*: \*R_UNIT" $(FAULT_LOGS)/parasitics_check.log
	grep -q "^FAIL  the netlist has no instance $$(sed -n 's/^view_faults.py: planted .* \(.*\) left out of the netlist$$/\1/p' \
	    $(FAULT_LOGS)/netlist_fault.log | sed 's/[][\\.]/\\&/g')" $(FAULT_LOGS)/parasitics_check.log
	@echo "views-parasitics-fault: the check failed on the altered netlist and parasitics, as it must"

# The functional SDC view with the helper's source line restored, which a
# receiver cannot read, and with the clk reference pin left out, which
# moves every clk port by the clock latency
views-sdc-fault: $(call view_sdc_check_inputs,func)
	mkdir -p $(FAULT_LOGS)
	$(PYTHON) scripts/view_faults.py sdc $< $(FAULT_LOGS)/bad_func.sdc
	! $(MAKE) --no-print-directory views-check-sdc-func CHECK_SDC_VIEW=$(FAULT_LOGS)/bad_func.sdc \
	    CHECK_LOGS=$(FAULT_LOGS) > $(FAULT_LOGS)/sdc.log 2>&1
	grep "^FAIL" $(FAULT_LOGS)/sdc.log
	grep -q "^FAIL  bad_func.sdc does not read alone: line [0-9]* sources /opt/signoff/sdc.tcl" $(FAULT_LOGS)/sdc.log
	test $$(grep -c "^FAIL" $(FAULT_LOGS)/sdc.log) -eq 1
	$(PYTHON) scripts/view_faults.py reference $< $(FAULT_LOGS)/bad_reference_func.sdc
	! $(MAKE) --no-print-directory views-check-sdc-func CHECK_SDC_VIEW=$(FAULT_LOGS)/bad_reference_func.sdc \
	    CHECK_LOGS=$(FAULT_LOGS) > $(FAULT_LOGS)/sdc_reference.log 2>&1
	grep "^FAIL" $(FAULT_LOGS)/sdc_reference.log | head -n 4
	grep -q "^FAIL  slow hold slack of the mode is" $(FAULT_LOGS)/sdc_reference.log
	! grep "^FAIL" $(FAULT_LOGS)/sdc_reference.log | grep -v -e " slack of " -e " more slacks differ"
	@echo "views-sdc-fault: the check failed on the altered SDC views, as it must"
