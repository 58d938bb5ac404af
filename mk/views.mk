# ============================================================================
# views.mk : hand-off views of the final block
# ============================================================================

VIEWS_DIR     ?= build/views
VIEWS_WORK    ?= build/views-work
VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_THREADS ?= 4

# extract on a routed database; estimate takes the placement estimate
# instead, for a trial on a database that has no routes yet.
VIEWS_PARASITICS ?= extract

VIEW_TOP      = berneray_mme
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_RULES    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_TECH_LEF = $(VIEW_PLATFORM)/lef/sg13g2_tech.lef
VIEW_RC       = $(VIEW_PLATFORM)/setRC.tcl

.PHONY: views views-files views-check views-check-lef views-check-pins views-check-liberty \
        views-check-fault views-lef-fault views-pins-fault views-liberty-fault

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
# The kit has one set of extraction rules, the typical one, and that
# extraction is delivered once. Sign-off times the slow and fast corners on
# it with every capacitance scaled by 1.12 and 0.88, the spread of the
# kit's other rule sets, so the models do the same from scaled copies that
# stay in the work folder.
VIEW_SPEF      = $(VIEWS_DIR)/$(VIEW_TOP)_typical_rc.spef
VIEW_CAP_slow  = 1.12
VIEW_CAP_fast  = 0.88

ifeq ($(VIEWS_PARASITICS),extract)
view_spef = $(if $(filter typ,$(1)),$(VIEW_SPEF),$(VIEWS_WORK)/$(VIEW_TOP)_$(1)_rc.spef)
else
view_spef =
endif

$(VIEW_SPEF): $(VIEWS_ODB) flow/extract.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	EXTRACT_ODB=$(VIEWS_ODB) EXTRACT_RULES=$(VIEW_RULES) EXTRACT_TECH_LEF=$(VIEW_TECH_LEF) EXTRACT_SPEF=$@ \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/extract.log; rm -f $@; exit 1; }
	grep "^extract:" $(VIEWS_WORK)/extract.log

$(VIEWS_WORK)/$(VIEW_TOP)_%_rc.spef: $(VIEW_SPEF)
	mkdir -p $(@D)
	sed '1,/^\*D_NET/s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAP_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(VIEW_CAP_$*) PF$$' $@

# ---------------------------------------------------------------- constraints
# Each mode's SDC as signed off is delivered. The models are written from a
# copy without its driving cells and loads, because write_timing_model
# counts a driving cell into every arc and a port's load into its
# clock-to-output table a second time. The Liberty check keeps the loads,
# so that it compares those tables at the signed-off load.
define view_mode
$(VIEWS_DIR)/$(VIEW_TOP)_$(1).sdc: $(VIEW_SDC_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_WORK)/model_$(1).sdc: $(VIEW_SDC_$(1))
	mkdir -p $$(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $$< > $$@
	! grep -q -e 'set_driving_cell' -e 'set_load' $$@

$(VIEWS_WORK)/check_$(1).sdc: $(VIEW_SDC_$(1))
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
	! grep -q 'set_driving_cell' $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))

# ---------------------------------------------------------------- timing models
# One OpenROAD session for each mode and corner, since with several
# corners loaded the fast model would take the slow corner's
# clock-to-output delays.
define view_model
$(VIEWS_DIR)/$(VIEW_TOP)_$(1)_$(2).lib: $(VIEWS_WORK)/model_$(1).sdc $(call view_spef,$(2)) $(VIEWS_ODB) flow/views.tcl
	mkdir -p $$(@D)
	env -u FLOW_SCAN_FREE VIEW_PART=timing VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(call view_libs,$(2))" \
	    VIEW_SDC=$$< VIEW_SPEF=$(call view_spef,$(2)) VIEW_RC=$(VIEW_RC) VIEW_ODB=$(VIEWS_ODB) VIEW_DIR=$(VIEWS_DIR) \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/model_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep "^views:" $(VIEWS_WORK)/model_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_TOP)_$(mode)_$(corner).lib))

# ---------------------------------------------------------------- layout views
# One session writes the abstract, both netlists and the pin order. The
# abstract then gets the antenna areas of its pins.
VIEW_LAYOUT = $(VIEWS_DIR)/$(VIEW_TOP).v $(VIEWS_DIR)/$(VIEW_TOP)_physical.v $(VIEWS_DIR)/$(VIEW_TOP).pins

$(VIEWS_DIR)/$(VIEW_TOP).lef: $(VIEWS_ODB) flow/views.tcl scripts/lef_antenna.py
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEW_PART=layout VIEW_ODB=$(VIEWS_ODB) VIEW_DIR=$(VIEWS_DIR) VIEW_ABSTRACT=$(VIEWS_WORK)/abstract.lef \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/layout.log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/layout.log; exit 1; }
	grep "^views:" $(VIEWS_WORK)/layout.log
	ANTENNA_ODB=$(VIEWS_ODB) ANTENNA_IN=$(VIEWS_WORK)/abstract.lef ANTENNA_OUT=$@ \
	    openroad -python -no_splash scripts/lef_antenna.py > $(VIEWS_WORK)/antenna.log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/antenna.log; rm -f $@; exit 1; }
	grep "^lef_antenna:" $(VIEWS_WORK)/antenna.log

$(VIEW_LAYOUT): $(VIEWS_DIR)/$(VIEW_TOP).lef
	test -s $@

$(VIEWS_DIR)/$(VIEW_TOP).gds: $(VIEWS_GDS) scripts/gds_top.py
	mkdir -p $(@D)
	klayout -b -r scripts/gds_top.py -rd gds=$< -rd top=$(VIEW_TOP)
	cp $< $@

# ---------------------------------------------------------------- all views
VIEW_FILES = $(VIEWS_DIR)/$(VIEW_TOP).gds $(VIEWS_DIR)/$(VIEW_TOP).lef $(VIEW_LAYOUT) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_TOP)_$(mode).sdc) $(VIEW_MODELS) \
             $(if $(filter extract,$(VIEWS_PARASITICS)),$(VIEW_SPEF))

views: $(FLOW_STAMPS)/final.done
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	$(MAKE) --no-print-directory views-files

views-files: $(VIEW_FILES)
	for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	ls -l $(VIEWS_DIR)

# ---------------------------------------------------------------- checks
# The abstract against the database, the pin order against the abstract
# and the database, and each model against the block's own timing in a
# session with the same database, parasitics and corner.
CHECK_LOGS = $(VIEWS_WORK)/checks

views-check: views-check-lef views-check-pins views-check-liberty

views-check-lef: $(VIEWS_DIR)/$(VIEW_TOP).lef
	mkdir -p $(CHECK_LOGS)
	CHECK_ODB=$(VIEWS_ODB) CHECK_LEF=$< openroad -python -no_splash scripts/check_lef.py > $(CHECK_LOGS)/lef.log 2>&1; \
	    status=$$?; grep -v -e "memory leak" -e "ORD-0039" $(CHECK_LOGS)/lef.log; exit $$status

views-check-pins: $(VIEWS_DIR)/$(VIEW_TOP).pins $(VIEWS_DIR)/$(VIEW_TOP).lef
	mkdir -p $(CHECK_LOGS)
	CHECK_ODB=$(VIEWS_ODB) CHECK_LEF=$(VIEWS_DIR)/$(VIEW_TOP).lef CHECK_PINS=$< \
	    openroad -python -no_splash scripts/check_pin_order.py > $(CHECK_LOGS)/pins.log 2>&1; \
	    status=$$?; grep -v -e "memory leak" -e "ORD-0039" $(CHECK_LOGS)/pins.log; exit $$status

# CHECK_MODEL names another model file, for the planted fault.
define view_check
views-check-$(1)-$(2): $(VIEWS_DIR)/$(VIEW_TOP)_$(1)_$(2).lib $(VIEWS_WORK)/check_$(1).sdc $(call view_spef,$(2))
	mkdir -p $(CHECK_LOGS)
	env -u FLOW_SCAN_FREE CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(call view_libs,$(2))" \
	    CHECK_SDC=$(VIEWS_WORK)/check_$(1).sdc CHECK_SPEF=$(call view_spef,$(2)) CHECK_RC=$(VIEW_RC) \
	    CHECK_ODB=$(VIEWS_ODB) CHECK_MODEL=$$(or $$(CHECK_MODEL),$$<) \
	    openroad -threads $(VIEWS_THREADS) -no_splash -exit scripts/check_liberty.tcl > $(CHECK_LOGS)/liberty_$(1)_$(2).log 2>&1; \
	    status=$$$$?; sed -n '/^check_liberty.tcl:/,$$$$p' $(CHECK_LOGS)/liberty_$(1)_$(2).log; exit $$$$status
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check,$(mode),$(corner)))))

VIEW_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-check-$(mode)-$(corner)))
.PHONY: $(VIEW_CHECKS)

views-check-liberty: $(VIEW_CHECKS)

# ---------------------------------------------------------------- planted faults
# Each check must fail on a copy of its view with known faults.
FAULT_LOGS = $(VIEWS_WORK)/faults

views-check-fault: views-lef-fault views-pins-fault views-liberty-fault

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

# The slow functional model with one setup arc of vec_data[0] 50 ps larger
views-liberty-fault: $(VIEWS_DIR)/$(VIEW_TOP)_func_slow.lib
	mkdir -p $(FAULT_LOGS)
	$(PYTHON) scripts/view_faults.py liberty $< $(FAULT_LOGS)/bad.lib
	! $(MAKE) --no-print-directory views-check-func-slow CHECK_MODEL=$(FAULT_LOGS)/bad.lib \
	    CHECK_LOGS=$(FAULT_LOGS) > $(FAULT_LOGS)/liberty.log 2>&1
	grep "^FAIL" $(FAULT_LOGS)/liberty.log
	grep -q "^FAIL  setup arc of vec_data\[0\] (rise) is" $(FAULT_LOGS)/liberty.log
	test $$(grep -c "^FAIL" $(FAULT_LOGS)/liberty.log) -eq 1
	@echo "views-liberty-fault: the check failed on the altered model, as it must"
