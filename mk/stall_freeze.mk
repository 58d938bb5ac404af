# ============================================================================
# stall_freeze.mk : stall-freeze test on the RTL and on netlists
# ============================================================================

PYTHON   ?= python3
PDK_ROOT ?= /opt/pdk

STALL_WORK       ?= build/stall-work
STALL_RTL        ?= rtl
STALL_THREADS    ?= 2
STALL_CHANNELS   ?= 48
STALL_SEED       ?= 1
STALL_PLACED_ODB ?= build/flow/results/ihp-sg13g2/berneray_mme/base/3_6_place_repair_timing.odb
NETLIST          ?= $(STALL_WORK)/placed.v

STALL_DIR   = tests/stall_freeze
STALL_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
STALL_BENCH = $(STALL_DIR)/stall_freeze_tb.sv $(STALL_DIR)/clock_gate_model.v \
              $(STALL_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(STALL_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(STALL_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Registers without reset start from random values drawn from the seed.
STALL_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(STALL_THREADS) \
                  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                  --x-assign unique --x-initial unique \
                  --top-module stall_freeze_tb -o stall_freeze
STALL_PLUSARGS  = +cases=tests/cases +seed=$(STALL_SEED) \
                  +verilator+rand+reset+2 +verilator+seed+$(STALL_SEED)

.PHONY: stall-freeze stall-freeze-fault stall-freeze-netlist

# ---------------------------------------------------------------- build and run
# $(1) folder, $(2) register list arguments, $(3) design sources
define stall_freeze_build
	rm -rf $(1)
	$(PYTHON) $(STALL_DIR)/register_list.py $(2) --out $(1)
	@echo "stall-freeze: building $(1)"
	@start=$$(date +%s); \
	$(STALL_VERILATOR) --Mdir $(1)/obj $(3) $(STALL_BENCH) $(1)/stall_freeze_check.sv \
	    > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }; \
	echo "stall-freeze: build took $$(( $$(date +%s) - start )) s"
endef

# $(1) folder, $(2) plusargs; the exit code goes to run.status
define stall_freeze_run
	@start=$$(date +%s); \
	$(1)/obj/stall_freeze $(STALL_PLUSARGS) $(2) > $(1)/run.log 2>&1; \
	echo $$? > $(1)/run.status; \
	grep -v "^- " $(1)/run.log; \
	echo "stall-freeze: run took $$(( $$(date +%s) - start )) s, exit code $$(cat $(1)/run.status)"
endef

# ---------------------------------------------------------------- RTL
stall-freeze:
	$(call stall_freeze_build,$(STALL_WORK)/rtl,--rtl $(STALL_RTL),$(STALL_RTL)/*.v)
	$(call stall_freeze_run,$(STALL_WORK)/rtl,+channels=$(STALL_CHANNELS))
	test "$$(cat $(STALL_WORK)/rtl/run.status)" = 0
	grep -q "^STALL FREEZE PASS" $(STALL_WORK)/rtl/run.log

# ---------------------------------------------------------------- planted faults
# The window's slot counter loses the stall in a copy of the RTL, so the
# test must fail and name that counter and nothing else. A copy in which
# the solver's module is renamed must stop the register list, because its
# registers then fall in no unit.
STALL_FAULT        = $(STALL_WORK)/fault
STALL_UNCLASSIFIED = $(STALL_WORK)/unclassified

stall-freeze-fault:
	tclsh $(STALL_DIR)/plant_fault.tcl window-slot rtl $(STALL_WORK)/fault_rtl
	$(call stall_freeze_build,$(STALL_FAULT),--rtl $(STALL_WORK)/fault_rtl,$(STALL_WORK)/fault_rtl/*.v)
	$(call stall_freeze_run,$(STALL_FAULT),+channels=$(STALL_CHANNELS))
	! test "$$(cat $(STALL_FAULT)/run.status)" = 0
	grep -q "^STALL FREEZE VIOLATION u_engine\.u_window\.slot " $(STALL_FAULT)/run.log
	! grep "^STALL FREEZE REGISTER" $(STALL_FAULT)/run.log | grep -v "REGISTER u_engine\.u_window\.slot\(_valid\)\? "
	tclsh $(STALL_DIR)/plant_fault.tcl unknown-unit rtl $(STALL_WORK)/unclassified_rtl
	rm -rf $(STALL_UNCLASSIFIED)
	! $(PYTHON) $(STALL_DIR)/register_list.py --rtl $(STALL_WORK)/unclassified_rtl --out $(STALL_UNCLASSIFIED) \
	    > $(STALL_WORK)/unclassified.log 2>&1
	cat $(STALL_WORK)/unclassified.log
	grep -q "u_solver\.[a-z_]* of module mme_solver_spare is in no unit" $(STALL_WORK)/unclassified.log
	@echo "stall-freeze-fault: the test failed on the planted fault and named the slot counter, and the register list stopped on the unknown module, as they must"

# ---------------------------------------------------------------- netlists
# The default netlist is written from the placed database. Any other, such
# as the final one, is given as NETLIST=path.
$(STALL_WORK)/placed.v: $(STALL_PLACED_ODB)
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -exit -no_splash -threads 1 $(STALL_DIR)/write_netlist.tcl

stall-freeze-netlist: $(NETLIST)
	$(call stall_freeze_build,$(STALL_WORK)/netlist,--rtl $(STALL_RTL) --netlist $(NETLIST),$(NETLIST) $(STALL_WORK)/netlist/cell_models.v)
	$(call stall_freeze_run,$(STALL_WORK)/netlist,+channels=$(STALL_CHANNELS))
	test "$$(cat $(STALL_WORK)/netlist/run.status)" = 0
	grep -q "^STALL FREEZE PASS" $(STALL_WORK)/netlist/run.log
