# SLICE ECO
# Port buffers and slew repair on the filled slice, with the touched nets routed again. The slice's
# views, GDS, netlist, parasitics, routed report and hand-off files then come from this stage. The
# layout rules expand each level's final stage (FINAL_LEVEL) as they are read, so this file is read
# ahead of flow/physical.mk.
ifdef ROUTE_SETTINGS
$(error flow/eco.mk is read after flow/physical.mk, whose rules would then miss FINAL_arq_slice)
endif

FINAL_arq_slice := 17_eco
ROUTED_DEF_arq_slice := $(BUILD)/arq_slice/17_eco.def
ECO_THREADS := 6
ECO_SCRIPTS := flow/eco_slice.tcl flow/route_settings.tcl flow/route_layers.tcl flow/wire_rc.tcl flow/metal5_rule.tcl
ECO_SETTINGS := RUN_PNR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES PNR_DONT_USE EXTRACTION_RULES SRAM_MACROS ECO_THREADS

$(BUILD)/arq_slice/17_eco.odb $(BUILD)/arq_slice/17_eco.def $(BUILD)/arq_slice/17_eco.v &: $(call content_stamp,arq_slice.17_eco,$(ECO_SCRIPTS) $(BUILD)/arq_slice/14_fill.odb $(BUILD)/arq_slice/1_synth.sdc $(SDC_FILES_arq_slice) $(BUILD)/padding_cells.txt,$(ECO_SETTINGS))
	LEVEL=arq_slice RESULTS=$(BUILD)/arq_slice ECO_TO=17_eco ROUTE_CORNERS="slow typ fast" ROUTE_THREADS=$(ECO_THREADS) \
	$(RUN_PNR) -log $(BUILD)/arq_slice/17_eco.log flow/eco_slice.tcl
