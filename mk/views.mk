# ============================================================================
# views.mk : hand-off views of the final block
# ============================================================================

# ---------------------------------------------------------------- hand-off views
# GDS, netlist, abstract LEF, pin order, functional constraints, extracted
# parasitics, and a Liberty timing model for each corner written in a
# session of its own.
VIEWS_DIR      = build/views
VIEW_CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
VIEW_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEW_SRAMS     = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
VIEW_RULES     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# corner name, cell Liberty corner, SRAM Liberty corner
VIEW_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C \
               typ:typ_1p20V_25C:typ_1p20V_25C \
               fast:fast_1p32V_m40C:fast_1p32V_m55C

.PHONY: views
views: $(FLOW_STAMPS)/final.done flow/views.tcl flow/extract.tcl
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	EXTRACT_ODB=$(FLOW_RESULTS)/6_final.odb EXTRACT_RULES=$(VIEW_RULES) \
	    EXTRACT_SPEF=$(VIEWS_DIR)/berneray_mme.spef \
	    openroad -threads $(FLOW_CORES) -no_splash -exit flow/extract.tcl
	set -e; lef=1; for spec in $(VIEW_CORNERS); do \
	    corner=$${spec%%:*}; rest=$${spec#*:}; cell=$${rest%%:*}; sram=$${rest#*:}; \
	    VIEW_CORNER=$$corner VIEW_LEF=$$lef VIEW_DIR=$(VIEWS_DIR) \
	    VIEW_LIBS="$(VIEW_CELL_LIBS)/sg13g2_stdcell_$$cell.lib $(foreach m,$(VIEW_SRAMS),$(VIEW_SRAM_LIBS)/$(m)_$$sram.lib)" \
	    VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SDC=constraints/berneray_mme.sdc \
	    VIEW_SPEF=$(VIEWS_DIR)/berneray_mme.spef \
	    openroad -no_splash -exit flow/views.tcl; lef=0; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/berneray_mme.gds
	cp constraints/berneray_mme.sdc $(VIEWS_DIR)/berneray_mme.sdc
	for f in berneray_mme.gds berneray_mme.v berneray_mme.lef berneray_mme.pins berneray_mme.spef berneray_mme.sdc \
	    berneray_mme_slow.lib berneray_mme_typ.lib berneray_mme_fast.lib; do \
	    test -s $(VIEWS_DIR)/$$f || { echo "views: $$f missing"; exit 1; }; done
	ls -l $(VIEWS_DIR)
