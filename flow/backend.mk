# ------------------------------------------------------------------
# backend.mk
# Clock tree, routing, final database and GDS stages
# ------------------------------------------------------------------

# Detailed routing and repair give other results on another thread
# count, so these stages always run on the same number.
BACKEND_THREADS := 8
BACKEND_RUN      = THREADS=$(BACKEND_THREADS) BUILD=$(BUILD)

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
FINAL        = $(BUILD)/6_final

.PHONY: cts grt route final gds

# ================================================================== clock tree
CTS_INPUTS = $(BUILD)/placed.odb flow/scripts/load.tcl flow/scripts/cts.tcl flow/scripts/regions.tcl flow/scripts/reset_tree.tcl $(SDC_FILE)

$(STAMPS)/cts.hash: $(BUILD)/placed.odb FORCE
	@$(call hash_inputs,$(CTS_INPUTS),cts,THREADS=$(BACKEND_THREADS))

$(BUILD)/cts.odb: $(STAMPS)/cts.hash
	rm -f $@
	$(BACKEND_RUN) INPUT=$(BUILD)/placed.odb OUTPUT=$@ $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

cts: $(BUILD)/cts.odb

# ================================================================== global route
GRT_INPUTS = $(BUILD)/cts.odb flow/scripts/load.tcl flow/scripts/global_route.tcl $(SDC_FILE)

$(STAMPS)/grt.hash: $(BUILD)/cts.odb FORCE
	@$(call hash_inputs,$(GRT_INPUTS),grt,THREADS=$(BACKEND_THREADS))

$(BUILD)/grt.odb: $(STAMPS)/grt.hash
	rm -f $@
	$(BACKEND_RUN) INPUT=$(BUILD)/cts.odb OUTPUT=$@ $(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(BUILD)/logs/grt.log

grt: $(BUILD)/grt.odb

# ================================================================== detailed route
ROUTE_INPUTS = $(BUILD)/grt.odb flow/scripts/load.tcl flow/scripts/detail_route.tcl

$(STAMPS)/route.hash: $(BUILD)/grt.odb FORCE
	@$(call hash_inputs,$(ROUTE_INPUTS),route,THREADS=$(BACKEND_THREADS))

$(BUILD)/routed.odb: $(STAMPS)/route.hash
	rm -f $@
	$(BACKEND_RUN) INPUT=$(BUILD)/grt.odb OUTPUT=$@ $(OPENROAD) flow/scripts/detail_route.tcl 2>&1 | tee $(BUILD)/logs/route.log

route: $(BUILD)/routed.odb

# ================================================================== final views
FINAL_INPUTS = $(BUILD)/routed.odb flow/scripts/load.tcl flow/scripts/finish.tcl $(SDC_FILE)

$(STAMPS)/final.hash: $(BUILD)/routed.odb FORCE
	@$(call hash_inputs,$(FINAL_INPUTS),final,THREADS=$(BACKEND_THREADS))

$(FINAL).odb: $(STAMPS)/final.hash
	rm -f $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef
	$(BACKEND_RUN) INPUT=$(BUILD)/routed.odb $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(BUILD)/logs/final.log

$(FINAL).def: $(FINAL).odb

final: $(FINAL).odb

# ================================================================== GDS
# The technology file names every LEF by its absolute path. KLayout
# reads relative LEF paths from the DEF's folder, and a GDS streamed
# from elsewhere would lose its vias with only a warning.
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	sed -e 's#<lef-files></lef-files>#$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)#' \
	    -e 's#<map-file>sg13g2.map</map-file>#<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>#' $< >$@

# The kit's SRAM GDS holds a few empty edge and corner cells of the bit
# array, which the merge must accept.
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FINAL).gds: $(FINAL).def $(BUILD)/klayout.lyt
	rm -f $@
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' timeout $(TIMEOUT) klayout -zz -rd design_name=ztf_engine \
	    -rd in_def=$(FINAL).def \
	    -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log

gds: $(FINAL).gds
