# FINAL ECO
# Port buffers, slew and clock-pin repair and hold on each filled level, with the touched nets routed
# again. The views, GDS, netlist, parasitics, routed report and hand-off files of both levels then come
# from this stage. The layout rules expand each level's final stage (FINAL_LEVEL) as they are read, so
# this file is read ahead of flow/physical.mk.
ifdef ROUTE_SETTINGS
$(error flow/eco.mk is read after flow/physical.mk, whose rules would then miss FINAL_arq_slice)
endif

FINAL_arq_slice := 17_eco
FINAL_arq_top := 17_eco
ROUTED_DEF_arq_slice := $(BUILD)/arq_slice/17_eco.def
ROUTED_DEF_arq_top := $(BUILD)/arq_top/17_eco.def
ECO_THREADS := 6
ECO_SCRIPTS := flow/eco_final.tcl flow/port_registers.tcl flow/route_settings.tcl flow/route_layers.tcl flow/wire_rc.tcl flow/metal5_rule.tcl $(ROUTE_HOOKS)
ECO_SETTINGS := RUN_PNR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES PNR_DONT_USE EXTRACTION_RULES SRAM_MACROS ECO_THREADS

# The top also reads the slice's timing view of each corner, and the latency of its port registers
# from the slow view, with which it aligns its own.
ECO_BLOCK_LIBS_arq_slice :=
ECO_BLOCK_LIBS_arq_top := $(foreach corner,slow typ fast,$(BUILD)/arq_slice/arq_slice_$(corner).lib)
ECO_BLOCK_LATENCY_arq_slice :=
ECO_BLOCK_LATENCY_arq_top := $(BUILD)/arq_slice/arq_slice_slow.latency

define eco_rule
$(BUILD)/$(1)/17_eco.odb $(BUILD)/$(1)/17_eco.def $(BUILD)/$(1)/17_eco.v &: $(call content_stamp,$(1).17_eco,$(ECO_SCRIPTS) $(BUILD)/$(1)/14_fill.odb $(BUILD)/$(1)/1_synth.sdc $(SDC_FILES_$(1)) $(BUILD)/padding_cells.txt $(ECO_BLOCK_LIBS_$(1)) $(ECO_BLOCK_LATENCY_$(1)),$(ECO_SETTINGS))
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) ECO_TO=17_eco ROUTE_CORNERS="slow typ fast" ROUTE_THREADS=$(ECO_THREADS) \
	BLOCK_LIBS_SLOW="$$(BLOCK_LIBS_SLOW_$(1))" BLOCK_LIBS_TYP="$$(BLOCK_LIBS_TYP_$(1))" BLOCK_LIBS_FAST="$$(BLOCK_LIBS_FAST_$(1))" \
	BLOCK_LATENCY="$(ECO_BLOCK_LATENCY_$(1))" $(RUN_PNR) -log $(BUILD)/$(1)/17_eco.log flow/eco_final.tcl
endef
$(eval $(call eco_rule,arq_slice))
$(eval $(call eco_rule,arq_top))
