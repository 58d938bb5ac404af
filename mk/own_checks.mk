# ============================================================================
# own_checks.mk : scan flush, reset X and clock tree checks
# ============================================================================

OWN_MAKEFILE := $(lastword $(MAKEFILE_LIST))

PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
OWN_WORK    ?= build/own-work
OWN_THREADS ?= 2
IVERILOG    ?= iverilog
VVP         ?= vvp

# Input of each check: ODB (a database) or NETLIST (a netlist written
# from one), and SPEF for the clock report if extracted parasitics exist.
ODB     ?=
NETLIST ?=
SPEF    ?=

.PHONY: scan-flush scan-flush-fault reset-x reset-x-rtl reset-x-fault clock-report clock-report-fault

# ---------------------------------------------------------------- kit views
# The flow's platform folder keeps an older revision of the cell Liberty.
# Its clock latencies differ from the kit's by about 30 ps.
CELL_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

OWN_LEFS      = $(CELL_DIR)/lef/sg13g2_tech.lef $(CELL_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
OWN_SLOW_LIBS = $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
OWN_RC        = flow/parasitics.tcl

# ---------------------------------------------------------------- simulation models
# The kit's flops and latches switch Q in the same time step as their clock.
# Behind a clock tree of zero-delay buffers, a flop whose clock comes a
# delta later then takes its neighbour's new Q and a shifted bit is lost.
# The run-time copy gives every flop and latch output 0.1 ns.
OWN_CELLS = $(OWN_WORK)/models/sg13g2_stdcell.v

SIM_MODELS = $(OWN_CELLS) $(CELL_DIR)/verilog/sg13g2_udp.v \
             $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/verilog/$(m).v) \
             $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit's timing blocks give "sorry: ifnone" notes in Icarus, which
# ignores them.
SIM_COMPILE = $(IVERILOG) -g2012 -DFUNCTIONAL

$(OWN_CELLS): $(CELL_DIR)/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*ihp_(dff|latch)\w*) \(int_fwire_IQ/\1 #0.1 (int_fwire_IQ/' $< > $@.tmp
	test $$(grep -cE '^\s*ihp_(dff|latch)\w* \(int_fwire_IQ' $<) -gt 0
	test $$(grep -cE '^\s*ihp_(dff|latch)\w* \(int_fwire_IQ' $<) -eq $$(grep -c '#0.1 (int_fwire_IQ' $@.tmp)
	mv $@.tmp $@

# Design input for the openroad scripts, and the netlist that is simulated
design_input = $(if $(ODB),$(1)_ODB=$(ODB),$(1)_NETLIST=$(NETLIST) $(1)_LEFS="$(OWN_LEFS)")
sim_netlist  = $(if $(ODB),$(1)/netlist.v,$(NETLIST))

# Runs a command into a log, shows the log, and keeps the command's status
define logged
$(2) > $(1) 2>&1; status=$$?; grep -v "sorry: ifnone" $(1); exit $$status
endef

check_input = @test -n "$(ODB)$(NETLIST)" || { echo "$@: give ODB=... or NETLIST=..."; exit 1; }

# ---------------------------------------------------------------- scan flush
SCAN_FLUSH_WORK ?= $(OWN_WORK)/scan-flush

scan-flush: $(OWN_CELLS)
	$(check_input)
	mkdir -p $(SCAN_FLUSH_WORK)
	$(call logged,$(SCAN_FLUSH_WORK)/chains.log,SCAN_WORK=$(SCAN_FLUSH_WORK) $(call design_input,SCAN) \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/scan_flush.tcl)
	$(call logged,$(SCAN_FLUSH_WORK)/compile.log,$(SIM_COMPILE) -I $(SCAN_FLUSH_WORK) -o $(SCAN_FLUSH_WORK)/scan_flush.vvp \
	    tests/gatelevel/scan_flush_tb.v $(call sim_netlist,$(SCAN_FLUSH_WORK)) $(SIM_MODELS))
	$(call logged,$(SCAN_FLUSH_WORK)/flush.log,$(VVP) -n $(SCAN_FLUSH_WORK)/scan_flush.vvp)
	grep -q "^scan flush: 8 passed, 0 failed" $(SCAN_FLUSH_WORK)/flush.log

# One flop dropped out of its chain must fail the trace, and one flop
# whose scan enable is tied low must fail the shift.
SCAN_FAULT_WORK = $(OWN_WORK)/scan-flush-fault

scan-flush-fault: $(OWN_CELLS)
	$(check_input)
	mkdir -p $(SCAN_FAULT_WORK)/skip $(SCAN_FAULT_WORK)/enable
	$(call design_input,FAULT) FAULT_KIND=skip FAULT_OUT=$(SCAN_FAULT_WORK)/skip/fault.v \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/scan_flush_fault.tcl
	! $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) scan-flush ODB= NETLIST=$(SCAN_FAULT_WORK)/skip/fault.v \
	    SCAN_FLUSH_WORK=$(SCAN_FAULT_WORK)/skip > $(SCAN_FAULT_WORK)/skip/check.log 2>&1
	grep "^FAIL" $(SCAN_FAULT_WORK)/skip/check.log
	grep -q "^FAIL  1 of [0-9]* scan flops are on no chain" $(SCAN_FAULT_WORK)/skip/check.log
	$(call design_input,FAULT) FAULT_KIND=enable FAULT_OUT=$(SCAN_FAULT_WORK)/enable/fault.v \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/scan_flush_fault.tcl
	! $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) scan-flush ODB= NETLIST=$(SCAN_FAULT_WORK)/enable/fault.v \
	    SCAN_FLUSH_WORK=$(SCAN_FAULT_WORK)/enable > $(SCAN_FAULT_WORK)/enable/check.log 2>&1
	grep "FAIL" $(SCAN_FAULT_WORK)/enable/check.log
	grep -q "^scan flush: 7 passed, 1 failed" $(SCAN_FAULT_WORK)/enable/check.log
	@echo "scan-flush-fault: the flush failed on both altered netlists, as it must"

# ---------------------------------------------------------------- reset X
RESET_X_WORK ?= $(OWN_WORK)/reset-x

reset-x: $(OWN_CELLS)
	$(check_input)
	mkdir -p $(RESET_X_WORK)
	$(call logged,$(RESET_X_WORK)/registers.log,RESET_WORK=$(RESET_X_WORK) $(call design_input,RESET) \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/reset_x.tcl)
	$(call logged,$(RESET_X_WORK)/compile.log,$(SIM_COMPILE) -DGATE_LEVEL -I $(RESET_X_WORK) -o $(RESET_X_WORK)/reset_x.vvp \
	    tests/gatelevel/reset_x_tb.v $(call sim_netlist,$(RESET_X_WORK)) $(SIM_MODELS))
	$(call logged,$(RESET_X_WORK)/reset_x.log,$(VVP) -n $(RESET_X_WORK)/reset_x.vvp)
	grep -q "^reset x: [0-9]* passed, 0 failed" $(RESET_X_WORK)/reset_x.log

# The same testbench on the RTL, with the kit's clock gate and SRAM models
RESET_RTL_WORK = $(OWN_WORK)/reset-x-rtl

reset-x-rtl: $(OWN_CELLS)
	mkdir -p $(RESET_RTL_WORK)
	$(call logged,$(RESET_RTL_WORK)/compile.log,$(SIM_COMPILE) -o $(RESET_RTL_WORK)/reset_x.vvp \
	    tests/gatelevel/reset_x_tb.v $(sort $(wildcard rtl/*.v)) $(SIM_MODELS))
	$(call logged,$(RESET_RTL_WORK)/reset_x.log,$(VVP) -n $(RESET_RTL_WORK)/reset_x.vvp)
	grep -q "^reset x: [0-9]* passed, 0 failed" $(RESET_RTL_WORK)/reset_x.log

# The flop behind s_axi_bvalid without its reset must leave that output X.
RESET_FAULT_WORK = $(OWN_WORK)/reset-x-fault
RESET_FAULT_PORT = s_axi_bvalid

reset-x-fault: $(OWN_CELLS)
	$(check_input)
	mkdir -p $(RESET_FAULT_WORK)
	$(call design_input,FAULT) FAULT_PORT=$(RESET_FAULT_PORT) FAULT_OUT=$(RESET_FAULT_WORK)/fault.v \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/reset_x_fault.tcl
	! $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) reset-x ODB= NETLIST=$(RESET_FAULT_WORK)/fault.v \
	    RESET_X_WORK=$(RESET_FAULT_WORK) > $(RESET_FAULT_WORK)/check.log 2>&1
	grep "FAIL" $(RESET_FAULT_WORK)/check.log
	grep -q "^$(RESET_FAULT_PORT): X or Z at" $(RESET_FAULT_WORK)/check.log
	@echo "reset-x-fault: the check failed on the altered netlist, as it must"

# ---------------------------------------------------------------- clock report
CLOCK_REPORT_WORK ?= $(OWN_WORK)/clock-report

clock-report:
	@test -n "$(ODB)" || { echo "$@: give ODB=..."; exit 1; }
	mkdir -p $(CLOCK_REPORT_WORK)
	$(call logged,$(CLOCK_REPORT_WORK)/clock_report.log,env -u FLOW_SCAN_FREE \
	    CLOCK_ODB=$(ODB) CLOCK_SPEF=$(SPEF) CLOCK_CAP_SCALE=1.12 CLOCK_LIBS="$(OWN_SLOW_LIBS)" CLOCK_SDC=constraints/berneray_mme.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CLOCK_RC=$(OWN_RC) CLOCK_REPORT=$(CLOCK_REPORT_WORK)/clock_report.rpt \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/clock_report.tcl)

# A macro clock pin moved onto the fullest register leaf net must fail the
# report on that macro, and on that net's fanout once it passes 8. A
# register moved across a memory from its leaf buffer must fail it on that
# net's span. The report names the first memory it finds between the two
# pins, which can be another one of the same stack.
CLOCK_FAULT_WORK = $(OWN_WORK)/clock-report-fault

clock-report-fault:
	@test -n "$(ODB)" || { echo "$@: give ODB=..."; exit 1; }
	mkdir -p $(CLOCK_FAULT_WORK)/macro $(CLOCK_FAULT_WORK)/span
	FAULT_ODB=$(ODB) FAULT_KIND=macro FAULT_OUT=$(CLOCK_FAULT_WORK)/macro/fault.odb \
	    FAULT_PLANTED=$(CLOCK_FAULT_WORK)/macro/planted.txt \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/clock_report_fault.tcl || \
	    { echo "clock-report-fault: FAIL, the macro fault was not planted"; exit 1; }
	! $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) clock-report ODB=$(CLOCK_FAULT_WORK)/macro/fault.odb SPEF= \
	    CLOCK_REPORT_WORK=$(CLOCK_FAULT_WORK)/macro > $(CLOCK_FAULT_WORK)/macro/check.log 2>&1
	grep "FAIL" $(CLOCK_FAULT_WORK)/macro/check.log
	grep -qF "FAIL  macro clock $$(sed -n 1p $(CLOCK_FAULT_WORK)/macro/planted.txt) is" $(CLOCK_FAULT_WORK)/macro/check.log
	test $$(sed -n 3p $(CLOCK_FAULT_WORK)/macro/planted.txt) -le 8 || \
	    grep -qF "FAIL  clock net $$(sed -n 2p $(CLOCK_FAULT_WORK)/macro/planted.txt) (clk) drives" $(CLOCK_FAULT_WORK)/macro/check.log
	FAULT_ODB=$(ODB) FAULT_KIND=span FAULT_OUT=$(CLOCK_FAULT_WORK)/span/fault.odb \
	    FAULT_PLANTED=$(CLOCK_FAULT_WORK)/span/planted.txt \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/clock_report_fault.tcl || \
	    { echo "clock-report-fault: FAIL, the span fault was not planted"; exit 1; }
	! $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) clock-report ODB=$(CLOCK_FAULT_WORK)/span/fault.odb SPEF= \
	    CLOCK_REPORT_WORK=$(CLOCK_FAULT_WORK)/span > $(CLOCK_FAULT_WORK)/span/check.log 2>&1
	grep "FAIL" $(CLOCK_FAULT_WORK)/span/check.log
	grep -F "FAIL  clock leaf net $$(sed -n 2p $(CLOCK_FAULT_WORK)/span/planted.txt) spans memory " \
	    $(CLOCK_FAULT_WORK)/span/check.log | grep -qF "$$(sed -n 1p $(CLOCK_FAULT_WORK)/span/planted.txt)"
	@echo "clock-report-fault: the report failed on both altered databases, as it must"

# ---------------------------------------------------------------- dead cells
DEAD_CELLS_WORK ?= $(OWN_WORK)/dead-cells

.PHONY: dead-cells dead-cells-fault

dead-cells:
	@test -n "$(ODB)" || { echo "$@: give ODB=..."; exit 1; }
	mkdir -p $(DEAD_CELLS_WORK)
	$(call logged,$(DEAD_CELLS_WORK)/dead_cells.log,DEAD_ODB=$(ODB) DEAD_REPORT=$(DEAD_CELLS_WORK)/dead_cells.rpt \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/dead_cells.tcl)

# A signal buffer whose loads are moved onto its input net must fail the
# check under its own name.
DEAD_FAULT_WORK = $(OWN_WORK)/dead-cells-fault

dead-cells-fault:
	@test -n "$(ODB)" || { echo "$@: give ODB=..."; exit 1; }
	mkdir -p $(DEAD_FAULT_WORK)
	rm -f $(DEAD_FAULT_WORK)/fault.odb $(DEAD_FAULT_WORK)/planted.txt $(DEAD_FAULT_WORK)/dead_cells.rpt
	FAULT_ODB=$(ODB) FAULT_OUT=$(DEAD_FAULT_WORK)/fault.odb FAULT_PLANTED=$(DEAD_FAULT_WORK)/planted.txt \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/dead_cells_fault.tcl || \
	    { echo "dead-cells-fault: FAIL, the fault was not planted"; exit 1; }
	! $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) dead-cells ODB=$(DEAD_FAULT_WORK)/fault.odb \
	    DEAD_CELLS_WORK=$(DEAD_FAULT_WORK) > $(DEAD_FAULT_WORK)/check.log 2>&1
	grep "FAIL" $(DEAD_FAULT_WORK)/check.log
	grep -qF "FAIL  dead cell $$(sed -n 1p $(DEAD_FAULT_WORK)/planted.txt) (" $(DEAD_FAULT_WORK)/dead_cells.rpt
	@echo "dead-cells-fault: the check failed on the altered database, as it must"

# ---------------------------------------------------------------- hold delay cells
# No hold delay cell on a path with less than 0.5 ns of setup slack at the
# slow corner on the extracted parasitics (specification, section 7.5).
HOLD_CELLS_WORK = $(OWN_WORK)/hold-cells

.PHONY: hold-cells hold-cells-fault

hold-cells:
	@test -n "$(ODB)" -a -n "$(SPEF)" || { echo "$@: give ODB=... SPEF=..."; exit 1; }
	mkdir -p $(HOLD_CELLS_WORK)
	$(call logged,$(HOLD_CELLS_WORK)/hold_cells.log,env -u FLOW_SCAN_FREE \
	    HOLD_FAULT=$(HOLD_FAULT) HOLD_ODB=$(ODB) HOLD_SPEF=$(SPEF) HOLD_CAP_SCALE=1.12 HOLD_LIBS="$(OWN_SLOW_LIBS)" \
	    HOLD_SDC=constraints/berneray_mme.sdc HOLD_REPORT=$(HOLD_CELLS_WORK)/hold_cells.rpt \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/hold_cells.tcl)

# A delay cell planted before the worst setup endpoint must fail the check.
hold-cells-fault:
	@test -n "$(ODB)" -a -n "$(SPEF)" || { echo "$@: give ODB=... SPEF=..."; exit 1; }
	mkdir -p $(HOLD_CELLS_WORK)-fault
	! $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) hold-cells HOLD_FAULT=1 \
	    HOLD_CELLS_WORK=$(HOLD_CELLS_WORK)-fault > $(HOLD_CELLS_WORK)-fault/check.log 2>&1
	grep -qE "FAIL  (.*/)?hold_fault[0-9]* \(sg13g2_dlygate4sd3_1\)" $(HOLD_CELLS_WORK)-fault/check.log
	@echo "hold-cells-fault: the check failed on the planted delay cell, as it must"
