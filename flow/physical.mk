# LAYOUT SETTINGS
# Repairs keep to plain logic, buffers and the scan flops: no clock gates, bus drivers, fill or decap.
PNR_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* \
    sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2
PADDING_CELLS := $(BUILD)/padding_cells.txt
export PNR_DONT_USE PADDING_CELLS

# A slice's cells fill a third of the room beside its SRAMs and are kept near their pins. The spine's rows
# end some 62% full; at 0.66 the placer drew the top's cells towards the slices' pins, and with the
# 285-row slice global route overflowed on vertical tracks in the spine (up to 193%), where the ingress,
# LPDU and window-state buses cross it. At 0.55 it left 5,488 routing cells over the adjusted capacity
# and no overflow.
PLACE_DENSITY_arq_slice := 0.60
PLACE_DENSITY_arq_top := 0.55

# The top places the slice by its abstract and slow timing view.
BLOCK_LEFS_arq_slice :=
BLOCK_LIBS_SLOW_arq_slice :=
BLOCK_LEFS_arq_top := $(BUILD)/arq_slice/arq_slice.lef
BLOCK_LIBS_SLOW_arq_top := $(BUILD)/arq_slice/arq_slice_slow.lib

LAYOUT_SETTINGS = RUN_PNR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES PNR_DONT_USE
PLACE_SCRIPTS := flow/stage_checks.tcl flow/place_settings.tcl flow/wire_rc.tcl

# PADDING LIST
$(PADDING_CELLS): $(call content_stamp,padding_cells,flow/padding_cells.tcl $(CELL_LIB_SLOW),RUN_PNR)
	PADDING_LIBERTY="$(CELL_LIB_SLOW)" $(RUN_PNR) -log $(BUILD)/padding_cells.log flow/padding_cells.tcl

# STAGES
# $(call stage_rule,LEVEL,STAGE,SCRIPT,FILES) builds build/LEVEL/STAGE.odb and .def with flow/SCRIPT.tcl,
# again whenever the script, FILES or the settings change.
define stage_rule
$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def &: $(call content_stamp,$(1).$(2),flow/$(3).tcl $(4),$(LAYOUT_SETTINGS) PLACE_DENSITY_$(1) BLOCK_LEFS_$(1) BLOCK_LIBS_SLOW_$(1))
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) PLACE_DENSITY=$(PLACE_DENSITY_$(1)) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
	BLOCK_LIBS_SLOW="$(BLOCK_LIBS_SLOW_$(1))" $(RUN_PNR) -log $(BUILD)/$(1)/$(2).log flow/$(3).tcl
endef

define level_rules
$(eval $(call stage_rule,$(1),3_grid,$(2),$(BUILD)/$(1)/2_floorplan.odb flow/metal5_rule.tcl))
$(eval $(call stage_rule,$(1),4_scan,scan_swap,$(BUILD)/$(1)/3_grid.odb $(BLOCK_LIBS_SLOW_$(1))))
$(eval $(call stage_rule,$(1),5_global,global_place,$(BUILD)/$(1)/4_scan.odb $(BUILD)/$(1)/1_synth.sdc $(SDC_FILES_$(1)) $(PADDING_CELLS) $(PLACE_SCRIPTS) $(BLOCK_LIBS_SLOW_$(1))))
$(eval $(call stage_rule,$(1),6_stitch,scan_stitch,$(BUILD)/$(1)/5_global.odb $(BUILD)/$(1)/1_synth.sdc $(SDC_FILES_$(1)) $(PADDING_CELLS) $(PLACE_SCRIPTS) flow/metal5_rule.tcl $(BLOCK_LIBS_SLOW_$(1))))
$(eval $(call stage_rule,$(1),7_repair,repair_design,$(BUILD)/$(1)/6_stitch.odb $(BUILD)/$(1)/1_synth.sdc $(SDC_FILES_$(1)) $(PADDING_CELLS) $(PLACE_SCRIPTS) $(BLOCK_LIBS_SLOW_$(1))))
$(eval $(call stage_rule,$(1),8_place,detail_place,$(BUILD)/$(1)/7_repair.odb $(BUILD)/$(1)/1_synth.sdc $(SDC_FILES_$(1)) $(PADDING_CELLS) $(PLACE_SCRIPTS) $(BLOCK_LIBS_SLOW_$(1))))
endef

$(eval $(call stage_rule,arq_slice,2_floorplan,floorplan_slice,$(BUILD)/arq_slice/1_synth.v flow/metal5_rule.tcl))
$(eval $(call level_rules,arq_slice,grid_slice))
$(eval $(call stage_rule,arq_top,2_floorplan,floorplan_top,$(BUILD)/arq_top/1_synth.v flow/metal5_rule.tcl $(BLOCK_LEFS_arq_top) $(BLOCK_LIBS_SLOW_arq_top)))
$(eval $(call level_rules,arq_top,grid_top))

# global placement also writes the netlist that equivalence proves
$(BUILD)/arq_slice/5_global.v: $(BUILD)/arq_slice/5_global.odb
$(eval $(call equivalence_rule,arq_slice,$(BUILD)/arq_slice/5_global.v,global))

# FLOORPLAN AND SCAN CHECK
# $(call check_rule,LEVEL,STAGE,PLACED) holds build/LEVEL/STAGE.odb to the floorplan and scan targets,
# and its legal cells and stitched scan chains too where PLACED is given.
define check_rule
$(BUILD)/$(1)/$(2).checked: $(call content_stamp,$(1).$(2).check,$(BUILD)/$(1)/$(2).odb flow/checks/floorplan_check.tcl flow/checks/slice_targets.tcl flow/checks/top_targets.tcl flow/metal5_rule.tcl signoff/pending,RUN_PNR)
	LEVEL=$(1) CHECK_DB=$(BUILD)/$(1)/$(2).odb $(if $(3),CHECK_PLACED=1) \
	$(RUN_PNR) -log $(BUILD)/$(1)/$(2).check.log flow/checks/floorplan_check.tcl
	touch $$@
endef
$(eval $(call check_rule,arq_slice,5_global,))
$(eval $(call check_rule,arq_slice,8_place,placed))
$(eval $(call check_rule,arq_top,8_place,placed))

# PLACEMENT TIMING
# RUN_TIMER times the placed DEF at the slow corner. The router's own estimates lead wires round whole
# routing cells that an SRAM's edge crosses, and read some channel nets several times too long: -24 ns on
# a slice that, routed and extracted with the kit's rules, met by 0.37 ns, where the open timer's estimate
# gave 0.35 ns.
define report_rule
$(BUILD)/$(1)/8_place.slack.rpt $(BUILD)/$(1)/8_place.paths.rpt $(BUILD)/$(1)/8_place.electrical.rpt &: $(call content_stamp,$(1).place_report,flow/place_report.tcl flow/wire_rc.tcl $(BUILD)/$(1)/8_place.def $(BUILD)/$(1)/1_synth.sdc $(SDC_FILES_$(1)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_SLOW_$(1)),RUN_TIMER TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES)
	@test -n "$(RUN_TIMER)" || { echo "tools/flow.mk gives no RUN_TIMER" >&2; exit 1; }
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS_SLOW="$(BLOCK_LIBS_SLOW_$(1))" \
	$(RUN_TIMER) flow/place_report.tcl >$(BUILD)/$(1)/8_place.report.log 2>&1
endef
$(eval $(call report_rule,arq_slice))
$(eval $(call report_rule,arq_top))

# FINAL STAGE
# Views, GDS, netlist, parasitics and the routed report of each level come from FINAL_LEVEL; an ECO make
# include read ahead of this file can name a later stage.
$(foreach level,$(LEVELS),$(eval FINAL_$(level) ?= 14_fill))

# VIEWS
# The abstract and the timing views of a routed level, one corner a session, from the functional
# constraints with the clock ports undriven (sdc_for_views), on the parasitics extracted for that corner.
$(BUILD)/%/views.sdc: $(call content_stamp,views_sdc,,VIEWS_SDC_LINES)
	$(file >$@,$(VIEWS_SDC_LINES))
VIEWS_SDC_LINES = set constraint_mode func$(newline)set sdc_for_views 1$(newline)source constraints/$*.sdc$(newline)

# The top's abstract, which goes to the chip, leaves the reserved Metal5 tracks open (ABSTRACT_OPEN_TRACKS).
ABSTRACT_OPEN_TRACKS_arq_slice := 0
ABSTRACT_OPEN_TRACKS_arq_top := 1

define view_rule
$(BUILD)/$(1)/$(1)_$(2).lib $(BUILD)/$(1)/$(1)_$(2).latency $(if $(filter slow,$(2)),$(BUILD)/$(1)/$(1).lef) &: $(call content_stamp,$(1).view_$(2),flow/views.tcl flow/metal5_rule.tcl $(BUILD)/$(1)/$(FINAL_$(1)).odb $(BUILD)/$(1)/$(FINAL_$(1))_$(2).spef $(BUILD)/$(1)/views.sdc $(SDC_FILES_$(1)) $(BLOCK_LIBS_$(3)_$(1)),RUN_PNR $(3)_LIB_FILES ABSTRACT_OPEN_TRACKS_$(1))
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) FINAL_STAGE=$(FINAL_$(1)) CORNER=$(2) VIEW_LIB_FILES="$($(3)_LIB_FILES) $(BLOCK_LIBS_$(3)_$(1))" \
	ABSTRACT_OPEN_TRACKS=$(ABSTRACT_OPEN_TRACKS_$(1)) $(RUN_PNR) -log $(BUILD)/$(1)/views_$(2).log flow/views.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level),slow,SLOW)))
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level),typ,TYP)))
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level),fast,FAST)))

# PICTURES
# RUN_VIEWER draws a DEF into a PNG, such as build/arq_slice/8_place.png, and flow/gds_picture.py a level's
# GDS, the slices' own layout included, into build/LEVEL/LEVEL_gds.png.
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	@test -n "$(RUN_VIEWER)" || { echo "tools/flow.mk gives no RUN_VIEWER" >&2; exit 1; }
	PICTURE_DEF=$< PICTURE_PNG=$@ BLOCK_LEFS="$(BLOCK_LEFS_$(firstword $(subst /, ,$*)))" $(RUN_VIEWER) flow/picture.tcl

GDS_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
$(BUILD)/%_gds.png: $(BUILD)/%.gds flow/gds_picture.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the klayout module" >&2; exit 1; }
	$(PYTHON_EXE) flow/gds_picture.py $< $@ $(GDS_LAYER_PROPERTIES)

# TARGETS
PLACE_arq_slice := $(BUILD)/arq_slice/8_place.odb $(BUILD)/arq_slice/8_place.checked \
    $(BUILD)/arq_slice/8_place.slack.rpt
PLACE_arq_top := $(BUILD)/arq_top/8_place.odb $(BUILD)/arq_top/8_place.checked $(BUILD)/arq_top/8_place.slack.rpt
ROUTE_arq_slice := $(BUILD)/arq_slice/14_fill.odb $(BUILD)/arq_slice/14_fill.def $(BUILD)/arq_slice/$(FINAL_arq_slice).timing.rpt \
    $(BUILD)/arq_slice/$(FINAL_arq_slice).func.rpt
ROUTE_arq_top := $(BUILD)/arq_top/14_fill.odb $(BUILD)/arq_top/14_fill.def $(BUILD)/arq_top/$(FINAL_arq_top).timing.rpt \
    $(BUILD)/arq_top/$(FINAL_arq_top).func.rpt
VIEWS_arq_slice := $(BUILD)/arq_slice/arq_slice.lef $(foreach corner,slow typ fast,$(BUILD)/arq_slice/arq_slice_$(corner).lib \
    $(BUILD)/arq_slice/$(FINAL_arq_slice)_$(corner).spef) $(BUILD)/arq_slice/$(FINAL_arq_slice).v
GDS_arq_slice := $(BUILD)/arq_slice/arq_slice.gds
GDS_arq_top := $(BUILD)/arq_top/arq_top.gds
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) := $(BUILD)/$(level)/$(FINAL_$(level)).v))
$(foreach level,$(LEVELS),$(foreach corner,slow typ fast,$(eval SPEF_$(level)_$(corner) := $(BUILD)/$(level)/$(FINAL_$(level))_$(corner).spef)))
CI_LAYOUT := $(BUILD)/arq_slice/5_global.odb $(BUILD)/arq_slice/5_global.checked \
    $(BUILD)/arq_slice/equivalence_global/passed $(BUILD)/arq_slice/8_place.odb $(BUILD)/arq_slice/8_place.checked

# CLOCK TREE AND ROUTING SETTINGS
# Routing stages run on six threads, so that a sign-off check fits beside them. Timing is judged on
# wires extracted with the kit's rules. The top reads the routed slice's views at both corners.
ROUTE_THREADS := 6
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
BLOCK_LIBS_FAST_arq_slice :=
BLOCK_LIBS_FAST_arq_top := $(BUILD)/arq_slice/arq_slice_fast.lib
BLOCK_LIBS_TYP_arq_slice :=
BLOCK_LIBS_TYP_arq_top := $(BUILD)/arq_slice/arq_slice_typ.lib
BLOCK_GDS_arq_slice :=
BLOCK_GDS_arq_top := $(BUILD)/arq_slice/arq_slice.gds
BLOCK_LATENCY_arq_slice :=
BLOCK_LATENCY_arq_top := $(BUILD)/arq_slice/arq_slice_slow.latency
ROUTE_SETTINGS = $(LAYOUT_SETTINGS) FAST_LIB_FILES ROUTE_THREADS EXTRACTION_RULES SRAM_MACROS RUN_OPENROAD
ROUTE_SCRIPTS := flow/route_settings.tcl $(ROUTE_HOOKS) flow/wire_rc.tcl flow/stage_checks.tcl flow/metal5_rule.tcl \
    flow/read_layout.tcl
export ROUTE_THREADS EXTRACTION_RULES SRAM_MACROS
# Stages that route read the layer settings and the router's commands.
ROUTE_LAYER_SCRIPTS := flow/route_layers.tcl $(ROUTE_HOOKS)

# ROUTING STAGES
# $(call route_stage_rule,LEVEL,STAGE,SCRIPT,FILES,RUNNER) builds build/LEVEL/STAGE.odb and .def like
# stage_rule, with both corners and the routing settings. The clock tree stage runs in OpenROAD (RUNNER
# RUN_OPENROAD), which takes the placed DEF and hands on its own.
define route_stage_rule
$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def &: $(call content_stamp,$(1).$(2),flow/$(3).tcl $(ROUTE_SCRIPTS) $(PADDING_CELLS) $(BUILD)/$(1)/1_synth.sdc $(SDC_FILES_$(1)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_SLOW_$(1)) $(BLOCK_LIBS_FAST_$(1)) $(4),$(ROUTE_SETTINGS))
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS_SLOW="$(BLOCK_LIBS_SLOW_$(1))" \
	BLOCK_LIBS_FAST="$(BLOCK_LIBS_FAST_$(1))" $(6) $$($(5)) -log $(BUILD)/$(1)/$(2).log flow/$(3).tcl
endef

define route_rules
$(eval $(call route_stage_rule,$(1),9_cts,cts,$(BUILD)/$(1)/8_place.def flow/scan_order.tcl flow/port_registers.tcl $(BLOCK_LATENCY_$(1)),RUN_OPENROAD,BLOCK_LATENCY="$(BLOCK_LATENCY_$(1))"))
$(eval $(call route_stage_rule,$(1),10_groute,route_global,$(BUILD)/$(1)/9_cts.def $(ROUTE_LAYER_SCRIPTS),RUN_PNR))
$(eval $(call route_stage_rule,$(1),11_route,route_detail,$(BUILD)/$(1)/10_groute.odb $(ROUTE_LAYER_SCRIPTS),RUN_PNR))
$(eval $(call route_stage_rule,$(1),12_eco,eco_timing,$(BUILD)/$(1)/11_route.def,RUN_OPENROAD,ECO_FROM=11_route ECO_TO=12_eco ROUTE_CORNERS=fast))
$(eval $(call route_stage_rule,$(1),13_reroute,route_eco,$(BUILD)/$(1)/12_eco.def $(ROUTE_LAYER_SCRIPTS),RUN_PNR,ECO_TO=12_eco ROUTE_TO=13_reroute))
$(eval $(call route_stage_rule,$(1),15_eco,eco_timing,$(BUILD)/$(1)/13_reroute.def,RUN_OPENROAD,ECO_FROM=13_reroute ECO_TO=15_eco ROUTE_CORNERS=fast))
$(eval $(call route_stage_rule,$(1),16_reroute,route_eco,$(BUILD)/$(1)/15_eco.def $(ROUTE_LAYER_SCRIPTS),RUN_PNR,ECO_TO=15_eco ROUTE_TO=16_reroute))
$(eval $(call route_stage_rule,$(1),14_fill,fill,$(BUILD)/$(1)/16_reroute.odb,RUN_PNR))
endef
$(eval $(call route_rules,arq_slice))
$(eval $(call route_rules,arq_top))

# ROUTED TIMING AND PARASITICS
# OpenROAD extracts the filled layout with the kit's rules, writes each corner's SPEF and reports setup
# at the slow corner, hold at the fast one, clock latency and the SRAMs' clock lead, slew and load.
define route_report_rule
$(BUILD)/$(1)/$(FINAL_$(1)).timing.rpt $(BUILD)/$(1)/$(FINAL_$(1))_slow.spef $(BUILD)/$(1)/$(FINAL_$(1))_typ.spef $(BUILD)/$(1)/$(FINAL_$(1))_fast.spef &: $(call content_stamp,$(1).route_report,flow/route_report.tcl flow/read_layout.tcl flow/metal5_rule.tcl $(BUILD)/$(1)/$(FINAL_$(1)).def $(BUILD)/$(1)/1_synth.sdc $(SDC_FILES_$(1)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_SLOW_$(1)) $(BLOCK_LIBS_TYP_$(1)) $(BLOCK_LIBS_FAST_$(1)),RUN_TIMER $(ROUTE_SETTINGS) TYP_LIB_FILES)
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) REPORT_DEF=$(BUILD)/$(1)/$(FINAL_$(1)).def REPORT_STEM=$(BUILD)/$(1)/$(FINAL_$(1)) \
	BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS_SLOW="$(BLOCK_LIBS_SLOW_$(1))" BLOCK_LIBS_TYP="$(BLOCK_LIBS_TYP_$(1))" \
	BLOCK_LIBS_FAST="$(BLOCK_LIBS_FAST_$(1))" $(RUN_TIMER) flow/route_report.tcl >$(BUILD)/$(1)/$(FINAL_$(1)).report.log 2>&1

$(BUILD)/$(1)/$(FINAL_$(1)).func.rpt $(BUILD)/$(1)/$(FINAL_$(1)).shift.rpt &: $(call content_stamp,$(1).mode_timing,flow/mode_timing.tcl flow/read_layout.tcl $(BUILD)/$(1)/$(FINAL_$(1)).def $(foreach corner,slow typ fast,$(BUILD)/$(1)/$(FINAL_$(1))_$(corner).spef) $(SDC_FILES_$(1)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_SLOW_$(1)) $(BLOCK_LIBS_TYP_$(1)) $(BLOCK_LIBS_FAST_$(1)),RUN_TIMER $(ROUTE_SETTINGS) TYP_LIB_FILES)
	rm -f $(BUILD)/$(1)/$(FINAL_$(1)).func.rpt* $(BUILD)/$(1)/$(FINAL_$(1)).shift.rpt*
	for mode in func shift; do for corner in slow typ fast; do \
	    LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner REPORT_DEF=$(BUILD)/$(1)/$(FINAL_$(1)).def REPORT_STEM=$(BUILD)/$(1)/$(FINAL_$(1)) \
	    BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS_SLOW="$(BLOCK_LIBS_SLOW_$(1))" BLOCK_LIBS_TYP="$(BLOCK_LIBS_TYP_$(1))" \
	    BLOCK_LIBS_FAST="$(BLOCK_LIBS_FAST_$(1))" $(RUN_TIMER) flow/mode_timing.tcl \
	    >$(BUILD)/$(1)/$(FINAL_$(1)).$$$$mode.$$$$corner.log 2>&1 || exit 1; \
	done; done
endef
$(foreach level,$(LEVELS),$(eval $(call route_report_rule,$(level))))

# GDS
# The filled layout streamed with the kit's layer map and merged with the kit's cell and SRAM layouts,
# and at the top with the slice's GDS.
define gds_rule
$(BUILD)/$(1)/$(1).gds: $(call content_stamp,$(1).gds,flow/gds.py $(BUILD)/$(1)/$(FINAL_$(1)).def $(BLOCK_LEFS_$(1)) $(BLOCK_GDS_$(1)),TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES ADDITIONAL_GDS PYTHON_EXE)
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the klayout module" >&2; exit 1; }
	BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_GDS="$(BLOCK_GDS_$(1))" $(PYTHON_EXE) flow/gds.py $(BUILD)/$(1)/$(FINAL_$(1)).def $$@
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# CELL CLASSES
# flow/cell_classes.tcl sorts the placed cells of every stage database of a level into the classes that
# synthesis, scan, the clock tree, repair, hold repair, antenna repair and tie cells give them, and stops
# on a cell that fits none. The stages that run in OpenROAD are read from their DEF.
CLASS_STAGES := 2_floorplan.odb 3_grid.odb 4_scan.odb 5_global.odb 6_stitch.odb 7_repair.odb 8_place.odb 9_cts.def \
    10_groute.odb 11_route.odb 12_eco.def 13_reroute.odb 15_eco.def 16_reroute.odb 14_fill.odb
class_stages = $(addprefix $(BUILD)/$(1)/,$(filter-out $(FINAL_$(1)).odb,$(CLASS_STAGES)) $(FINAL_$(1)).odb)

define cell_classes_rule
$(BUILD)/$(1)/cell_classes.txt: $(call content_stamp,$(1).cell_classes,flow/cell_classes.tcl $(BUILD)/$(1)/1_synth.v $(call class_stages,$(1)) $(BLOCK_LEFS_$(1)),RUN_PNR TECH_LEF SC_LEF ADDITIONAL_LEFS)
	CLASSES_SYNTH=$(BUILD)/$(1)/1_synth.v CLASSES_STAGES="$(call class_stages,$(1))" CLASSES_REPORT=$$@ \
	BLOCK_LEFS="$(BLOCK_LEFS_$(1))" $(RUN_PNR) -log $(BUILD)/$(1)/cell_classes.log flow/cell_classes.tcl
	test -s $$@
endef
$(foreach level,$(LEVELS),$(eval $(call cell_classes_rule,$(level))))

cell-classes: $(foreach level,$(LEVELS),$(BUILD)/$(level)/cell_classes.txt)
	cat $^

# The case holds a buffer whose name no stage of the flow gives; a missing database stops the script too.
CLASSES_CASE := tests/cases/cell_classes_unknown
cell-classes-selftest: flow/cell_classes.tcl $(CLASSES_CASE).def $(CLASSES_CASE).v
	mkdir -p $(BUILD)/selftest_classes
	rm -f $(BUILD)/selftest_classes/*
	! CLASSES_SYNTH=$(CLASSES_CASE).v CLASSES_STAGES=$(CLASSES_CASE).def CLASSES_REPORT=$(BUILD)/selftest_classes/unknown.txt \
	    $(RUN_PNR) -log $(BUILD)/selftest_classes/unknown.log flow/cell_classes.tcl
	grep 'fit no class: spare_buffer (sg13g2_buf_1)' $(BUILD)/selftest_classes/unknown.log
	! CLASSES_SYNTH=$(CLASSES_CASE).v CLASSES_STAGES=$(BUILD)/selftest_classes/missing.odb \
	    CLASSES_REPORT=$(BUILD)/selftest_classes/missing.txt \
	    $(RUN_PNR) -log $(BUILD)/selftest_classes/missing.log flow/cell_classes.tcl
	grep 'missing.odb is missing' $(BUILD)/selftest_classes/missing.log
	test ! -e $(BUILD)/selftest_classes/unknown.txt
	test ! -e $(BUILD)/selftest_classes/missing.txt

.PHONY: cell-classes cell-classes-selftest

# HAND-OFF
# Each level's GDS, abstract, timing views, netlists without and with supplies, parasitics and plain
# constraints of each mode go to build/handoff. Each is read back once by the tool that its user reads it
# with, into build/handoff_checks: the layouts in KLayout, the netlists by the equivalence checker against
# the RTL, and the timing views, parasitics and constraints in the open timer, where the top's netlist
# links the slice's views. A view that cannot be read back fails the target.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_checks
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_BLOCKS_arq_slice :=
HANDOFF_BLOCKS_arq_top := arq_slice
RUN_STA = sta -threads $(THREADS) -no_init -no_splash -exit
corner_key = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))

# COPIES
# The GDS and abstract that sign-off judged, the timing views, and the final stage's netlist and parasitics.
HANDOFF_SOURCES := $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).gds $(BUILD)/$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(level)/$(level)_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(level)/$(FINAL_$(level))_$(corner).spef) $(BUILD)/$(level)/$(FINAL_$(level)).v)
handoff_name = $(notdir $(if $(FINAL_$(word 2,$(subst /, ,$(1)))),$(subst $(FINAL_$(word 2,$(subst /, ,$(1)))),$(word 2,$(subst /, ,$(1))),$(1)),$(1)))
define handoff_rule
$(HANDOFF)/$(call handoff_name,$(1)): $(1)
	@mkdir -p $(HANDOFF)
	cp $$< $$@
endef
$(foreach path,$(HANDOFF_SOURCES),$(eval $(call handoff_rule,$(path))))

# NETLIST WITH SUPPLIES
define handoff_supply_rule
$(HANDOFF)/$(1)_supply.v: $(call content_stamp,$(1).handoff_supply,flow/handoff_netlist.tcl $(BUILD)/$(1)/$(FINAL_$(1)).odb,RUN_PNR)
	@mkdir -p $(HANDOFF) $(HANDOFF_CHECKS)
	HANDOFF_ODB=$(BUILD)/$(1)/$(FINAL_$(1)).odb HANDOFF_NETLIST=$$@ $(RUN_PNR) -log $(HANDOFF_CHECKS)/$(1)_supply.log \
	    flow/handoff_netlist.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_supply_rule,$(level))))

# PLAIN CONSTRAINTS
# The timer reads the routed level with every corner loaded, then the mode's constraints as sign-off
# does, and writes them back with the port budgets' reference pins resolved and no file sourced.
HANDOFF_SDC_SETTINGS := RUN_TIMER TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES

define handoff_sdc_rule
$(HANDOFF)/$(1)_$(2).sdc: $(call content_stamp,$(1).handoff_sdc_$(2),flow/handoff_sdc.tcl flow/read_layout.tcl $(BUILD)/$(1)/$(FINAL_$(1)).def $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(FINAL_$(1))_$(corner).spef) $(SDC_FILES_$(1)) $(SIGNOFF_SDC_DIR)/sdc.tcl $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_SLOW_$(1)) $(BLOCK_LIBS_TYP_$(1)) $(BLOCK_LIBS_FAST_$(1)),$(HANDOFF_SDC_SETTINGS))
	@mkdir -p $(HANDOFF) $(HANDOFF_CHECKS)
	LEVEL=$(1) MODE=$(2) HANDOFF_DEF=$(BUILD)/$(1)/$(FINAL_$(1)).def HANDOFF_STEM=$(BUILD)/$(1)/$(FINAL_$(1)) HANDOFF_SDC=$$@ \
	BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS_SLOW="$(BLOCK_LIBS_SLOW_$(1))" BLOCK_LIBS_TYP="$(BLOCK_LIBS_TYP_$(1))" \
	BLOCK_LIBS_FAST="$(BLOCK_LIBS_FAST_$(1))" $(RUN_TIMER) flow/handoff_sdc.tcl >$(HANDOFF_CHECKS)/$(1)_$(2)_sdc.log 2>&1 || \
	    { grep -v '^\[INFO' $(HANDOFF_CHECKS)/$(1)_$(2)_sdc.log | tail; exit 1; }
	tail -1 $(HANDOFF_CHECKS)/$(1)_$(2)_sdc.log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

HANDOFF_VIEWS := $(foreach path,$(HANDOFF_SOURCES),$(HANDOFF)/$(call handoff_name,$(path))) \
    $(foreach level,$(LEVELS),$(HANDOFF)/$(level)_supply.v $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))

# READBACK OF THE LAYOUTS
# KLayout reads each GDS and abstract: top cell, outline against the abstract's size, every pin's name on
# its shapes and, in the top's abstract and GDS, the reserved Metal5 tracks left open.
# $(call layout_readback,REPORT,LEVEL,GDS,LEF,OPTIONS) writes REPORT and fails on any fault.
layout_readback = mkdir -p $(dir $(1)) && $(PYTHON_EXE) flow/handoff_layout_check.py --level $(2) --gds $(3) --lef $(4) \
    --report $(1) $(5) >$(basename $(1)).log 2>&1 || { cat $(basename $(1)).log; exit 1; }; cat $(1)

define handoff_layout_rule
$(HANDOFF_CHECKS)/$(1)_layout.txt: $(call content_stamp,$(1).handoff_layout,flow/handoff_layout_check.py flow/metal5_rule.tcl $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).lef,PYTHON_EXE TECH_LEF ABSTRACT_OPEN_TRACKS_$(1))
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the klayout module" >&2; exit 1; }
	$(call layout_readback,$(HANDOFF_CHECKS)/$(1)_layout.txt,$(1),$(HANDOFF)/$(1).gds,$(HANDOFF)/$(1).lef,$(if $(filter 1,$(ABSTRACT_OPEN_TRACKS_$(1))),--reserved-tracks))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_layout_rule,$(level))))

# READBACK OF THE TIMING VIEWS, PARASITICS AND CONSTRAINTS
# The timer links each level's netlist with the kit's libraries of one corner and, at the top, the slice's
# view of that corner, reads the corner's parasitics and the mode's plain constraints, and fails on any
# warning or error, a Liberty view that no instance links to, a loaded net without parasitics, or an
# unconstrained endpoint. Each level's own view is then linked as one instance with the netlist's ports.
# $(call timing_readback,REPORT,LEVEL,CORNER,MODE,LIBS,BLOCK_LIBS,NETLIST,SPEF,SDC) and
# $(call model_readback,REPORT,LEVEL,LIB,NETLIST,SDC) write REPORT and fail on any fault.
timing_readback = mkdir -p $(dir $(1)) && HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) HANDOFF_LIBS="$(5)" \
    HANDOFF_BLOCK_LIBS="$(6)" HANDOFF_NETLIST=$(7) HANDOFF_SPEF=$(8) HANDOFF_SDC=$(9) HANDOFF_REPORT=$(1) \
    $(RUN_STA) flow/handoff_timing_check.tcl >$(basename $(1)).log 2>&1 || { grep '^FAULT\|^Error' $(basename $(1)).log; exit 1; }; \
    cat $(1); ! grep '^\(Warning\|Error\)' $(basename $(1)).log
model_readback = mkdir -p $(dir $(1)) && HANDOFF_LEVEL=$(2) HANDOFF_MODEL_LIB=$(3) HANDOFF_NETLIST=$(4) HANDOFF_SDC=$(5) \
    HANDOFF_WRAPPER=$(basename $(1)).v HANDOFF_REPORT=$(1) $(RUN_STA) flow/handoff_model_check.tcl >$(basename $(1)).log 2>&1 || \
    { grep '^FAULT\|^Error' $(basename $(1)).log; exit 1; }; cat $(1); ! grep '^\(Warning\|Error\)' $(basename $(1)).log

define handoff_timing_rule
$(HANDOFF_CHECKS)/$(1)_$(3)_$(2)_timing.txt: $(call content_stamp,$(1).handoff_timing_$(3)_$(2),flow/handoff_timing_check.tcl $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_$(2).spef $(HANDOFF)/$(1)_$(3).sdc $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)_$(2).lib),RUN_STA $(4)_LIB_FILES)
	$(call timing_readback,$(HANDOFF_CHECKS)/$(1)_$(3)_$(2)_timing.txt,$(1),$(2),$(3),$($(4)_LIB_FILES),$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)_$(2).lib),$(HANDOFF)/$(1).v,$(HANDOFF)/$(1)_$(2).spef,$(HANDOFF)/$(1)_$(3).sdc)
endef

define handoff_model_rule
$(HANDOFF_CHECKS)/$(1)_$(2)_model.txt: $(call content_stamp,$(1).handoff_model_$(2),flow/handoff_model_check.tcl $(HANDOFF)/$(1)_$(2).lib $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_func.sdc,RUN_STA)
	$(call model_readback,$(HANDOFF_CHECKS)/$(1)_$(2)_model.txt,$(1),$(HANDOFF)/$(1)_$(2).lib,$(HANDOFF)/$(1).v,$(HANDOFF)/$(1)_func.sdc)
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_timing_rule,$(level),$(corner),$(mode),$(call corner_key,$(corner)))))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(level),$(corner)))))

# READBACK OF THE NETLISTS
# The top's scan chains run through the slices, so its proofs take the slices' scan inputs as stitched.
HANDOFF_PROOF_OPTIONS_arq_slice :=
HANDOFF_PROOF_OPTIONS_arq_top := stitched
$(foreach level,$(LEVELS),$(eval $(call equivalence_rule,$(level),$(HANDOFF)/$(level).v,handoff,$(HANDOFF_PROOF_OPTIONS_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call equivalence_rule,$(level),$(HANDOFF)/$(level)_supply.v,handoff_supply,supplies $(HANDOFF_PROOF_OPTIONS_$(level)))))

HANDOFF_READBACKS := $(foreach level,$(LEVELS),$(HANDOFF_CHECKS)/$(level)_layout.txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/$(level)_$(mode)_$(corner)_timing.txt) \
    $(HANDOFF_CHECKS)/$(level)_$(corner)_model.txt) \
    $(BUILD)/$(level)/equivalence_handoff/passed $(BUILD)/$(level)/equivalence_handoff_supply/passed)

# SUMMARY
$(HANDOFF_CHECKS)/readback.txt: $(HANDOFF_VIEWS) $(HANDOFF_READBACKS)
	for report in $(filter %.txt,$(HANDOFF_READBACKS)); do echo "$$report: $$(tail -1 $$report)"; done >$@.new
	for proof in $(filter %/passed,$(HANDOFF_READBACKS)); do echo "$$proof: proved equal to the RTL"; done >>$@.new
	! grep -v 'READBACK PASS\|proved equal' $@.new
	mv $@.new $@

# The summary is printed at the end of every call, whether or not anything was redone.
handoff-summary: $(HANDOFF_CHECKS)/readback.txt
	@cat $<
.PHONY: handoff-summary

HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_READBACKS) $(HANDOFF_CHECKS)/readback.txt handoff-summary

# READBACK SELF-TEST
# Each readback is seen to fail on the cases: a layout whose GDS has a second top cell, a taller outline
# than its abstract, an unnamed pin and Metal5 on a reserved track, and whose abstract covers two tracks
# and leaves Metal5 open between two others; a netlist that links a block view lacking one of its pins,
# with a loaded net missing from its parasitics, constraints that name no register and source a file,
# and that view against the block's ports; and the slice's hand-off netlists with one NAND gate turned
# into a NOR and one cell's power pin on VSS.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SELFTEST := $(HANDOFF_CHECKS)/selftest

$(HANDOFF_SELFTEST)/arq_slice_fault.v: $(HANDOFF)/arq_slice.v $(HANDOFF_CASES)/netlist_fault.sed
	mkdir -p $(@D)
	sed -f $(HANDOFF_CASES)/netlist_fault.sed $< >$@
	! cmp -s $< $@
$(HANDOFF_SELFTEST)/arq_slice_supply_fault.v: $(HANDOFF)/arq_slice_supply.v $(HANDOFF_CASES)/supply_fault.sed
	mkdir -p $(@D)
	sed -f $(HANDOFF_CASES)/supply_fault.sed $< >$@
	! cmp -s $< $@
$(eval $(call equivalence_rule,arq_slice,$(HANDOFF_SELFTEST)/arq_slice_fault.v,handoff_fault))
$(eval $(call equivalence_rule,arq_slice,$(HANDOFF_SELFTEST)/arq_slice_supply_fault.v,handoff_supply_fault,supplies))

handoff-selftest: flow/handoff_layout_check.py flow/handoff_timing_check.tcl flow/handoff_model_check.tcl $(wildcard $(HANDOFF_CASES)/*) \
    $(HANDOFF_SELFTEST)/arq_slice_fault.v $(HANDOFF_SELFTEST)/arq_slice_supply_fault.v
	! ( $(call layout_readback,$(HANDOFF_SELFTEST)/layout.txt,handoff_case,$(HANDOFF_CASES)/handoff_case.gds.txt,$(HANDOFF_CASES)/handoff_case.lef,--reserved-tracks) )
	grep -q '^FAULT GDS top cells are' $(HANDOFF_SELFTEST)/layout.txt
	grep -q '^FAULT GDS outline .* differs from the LEF' $(HANDOFF_SELFTEST)/layout.txt
	grep -q '^FAULT pin data of the LEF' $(HANDOFF_SELFTEST)/layout.txt
	test $$(grep -c '^FAULT LEF Metal5 shape over a reserved track' $(HANDOFF_SELFTEST)/layout.txt) -eq 2
	grep -q '^FAULT LEF leaves Metal5 open off the reserved tracks' $(HANDOFF_SELFTEST)/layout.txt
	grep -q '^FAULT GDS Metal5 over a reserved track' $(HANDOFF_SELFTEST)/layout.txt
	! ( $(call timing_readback,$(HANDOFF_SELFTEST)/timing.txt,handoff_case,slow,func,$(SLOW_LIB_FILES),$(HANDOFF_CASES)/handoff_block_slow.lib,$(HANDOFF_CASES)/handoff_case.v,$(HANDOFF_CASES)/handoff_case.spef,$(HANDOFF_CASES)/handoff_case.sdc) )
	grep -q '^FAULT link: Warning.* port spare not found' $(HANDOFF_SELFTEST)/timing.txt
	grep -q '^FAULT parasitics: 1 drivers with loads unannotated' $(HANDOFF_SELFTEST)/timing.txt
	grep -q '^FAULT constraints line 4 sources a file' $(HANDOFF_SELFTEST)/timing.txt
	grep -q "^FAULT constraints: Warning.* pin 'missing_register/CLK' not found" $(HANDOFF_SELFTEST)/timing.txt
	! ( $(call model_readback,$(HANDOFF_SELFTEST)/model.txt,handoff_block,$(HANDOFF_CASES)/handoff_block_slow.lib,$(HANDOFF_CASES)/handoff_block.v,$(HANDOFF_CASES)/handoff_case.sdc) )
	grep -q '^FAULT port spare of the netlist is missing from the view' $(HANDOFF_SELFTEST)/model.txt
	! $(MAKE) --no-print-directory $(BUILD)/arq_slice/equivalence_handoff_fault/passed >$(HANDOFF_SELFTEST)/equivalence.log 2>&1
	$(call equivalence_failed,arq_slice,handoff_fault)
	! $(MAKE) --no-print-directory $(BUILD)/arq_slice/equivalence_handoff_supply_fault/passed >$(HANDOFF_SELFTEST)/equivalence_supply.log 2>&1
	$(call equivalence_failed,arq_slice,handoff_supply_fault)
	@echo "handoff-selftest: every readback failed on its case"

.PHONY: handoff-selftest
