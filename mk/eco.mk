# ============================================================================
# eco.mk : table read ECO on the frozen design's final database
# ============================================================================

ECO_WORK    = build/eco
ECO_SOURCE  = $(ECO_WORK)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FROZEN  = $(sort $(wildcard rtl/*.v)) tb/berneray_mme_tb.sv

.PHONY: eco-source

# ---------------------------------------------------------------- patched sources
# The frozen RTL and testbench are copied and every patch in eco/ is
# applied in name order. A hunk that does not apply exactly stops the
# build.
$(eval $(call hash_stamp,$(ECO_WORK)/source.hash,$(call flow_hash,$(ECO_PATCHES) $(ECO_FROZEN),eco source)))

eco-source: $(ECO_WORK)/source.done

$(ECO_WORK)/source.done: $(ECO_WORK)/source.hash
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl tb $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	    echo "eco-source: $$patch"; \
	    patch -p1 -d $(ECO_SOURCE).new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	touch $@

# the patched testbench on the patched RTL, and its planted fault
.PHONY: eco-bench
eco-bench: $(ECO_WORK)/source.done
	signoff run signoff/berneray_mme_eco.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff-eco-bench

# ---------------------------------------------------------------- synthesis
# The patched RTL goes through the frozen design's own synthesis step, in a
# work folder of its own. Its netlist is the ECO's synthesized netlist.
ECO_FLOW_WORK = build/eco-flow
ECO_RESULTS   = $(ECO_FLOW_WORK)/results/ihp-sg13g2/berneray_mme/base
ECO_REPORTS   = $(ECO_FLOW_WORK)/reports/ihp-sg13g2/berneray_mme/base
ECO_STAMPS    = $(ECO_FLOW_WORK)/stamps
ECO_RTL       = $(addprefix $(CURDIR)/$(ECO_SOURCE)/rtl/,$(notdir $(sort $(wildcard rtl/*.v))))
ECO_FLOW_RUN  = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_FLOW_WORK) LANES=$(LANES) VERILOG_FILES="$(ECO_RTL)"

# Only the patches that change the RTL take part in the synthesis hash.
ECO_RTL_PATCHES = $(if $(ECO_PATCHES),$(shell grep -l '^+++ b/rtl/' $(ECO_PATCHES)))
ECO_SYNTH_HASH := $(call flow_hash,$(ECO_RTL_PATCHES) $(SYNTH_INPUTS),lanes $(LANES) cores $(FLOW_CORES))
$(eval $(call hash_stamp,$(ECO_STAMPS)/synth.hash,$(ECO_SYNTH_HASH)))

.PHONY: eco-synth
eco-synth: $(ECO_STAMPS)/synth.done

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash | $(ECO_WORK)/source.done $(FLOW_LIBERTY)
	$(ECO_FLOW_RUN) clean_synth
	$(ECO_FLOW_RUN) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# ---------------------------------------------------------------- layout
# The ECO's script edits a copy of the frozen design's final database
# (eco/table_read_hold.tcl), and the flow's final stage then reports, fills
# and streams the result as for the frozen design.
ECO_LAYOUT_INPUTS = eco/table_read_hold.tcl

ECO_LAYOUT_HASH := $(call flow_hash,$(ECO_LAYOUT_INPUTS),$(FINAL_HASH) $(ECO_SYNTH_HASH) $(ROUTE_FILL) $(ECO_SETTINGS))
ECO_FINAL_HASH  := $(call flow_hash,$(FINAL_INPUTS),$(ECO_LAYOUT_HASH))
$(eval $(call hash_stamp,$(ECO_STAMPS)/layout.hash,$(ECO_LAYOUT_HASH)))
$(eval $(call hash_stamp,$(ECO_STAMPS)/final.hash,$(ECO_FINAL_HASH)))

.PHONY: eco-layout eco-final
eco-layout: $(ECO_STAMPS)/layout.done
eco-final: $(ECO_STAMPS)/final.done

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.hash $(ECO_STAMPS)/synth.done $(FLOW_STAMPS)/final.done
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_*
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_5_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_5_eco_start.sdc
	$(ECO_FLOW_RUN) $(ROUTE_FILL) $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/eco/table_read_hold.tcl \
	    RUN_LOG_NAME_STEM=5_5_table_read_hold run
	touch $@

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.hash $(ECO_STAMPS)/layout.done
	cp $(ECO_RESULTS)/5_5_table_read_hold.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_5_table_read_hold.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW_RUN) clean_finish
	$(ECO_FLOW_RUN) FILL_CONFIG= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_FLOW_RUN) do-gds
	$(ECO_FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/routed_picture.tcl RUN_LOG_NAME_STEM=6_routed_picture run
	touch $@

# the final stage's results, for the views and checks that read them
$(addprefix $(ECO_RESULTS)/6_final.,odb gds v spef): $(ECO_STAMPS)/final.done ;
