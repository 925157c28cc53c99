# LAYOUT SETTINGS
# Repairs keep to plain logic, buffers and the scan flops: no clock gates, bus drivers, fill or decap.
PNR_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* \
    sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2
PADDING_CELLS := $(BUILD)/padding_cells.txt
export PNR_DONT_USE PADDING_CELLS

# A slice's cells fill a third of the room beside its SRAMs and are kept near their pins. The spine's rows
# end some 62% full; a target just above that left the legalizer least to move (7.8 um on average, against
# 10.5 at 0.72 and 16.9 at 0.80).
PLACE_DENSITY_arq_slice := 0.60
PLACE_DENSITY_arq_top := 0.66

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
$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def &: $(call content_stamp,$(1).$(2),flow/$(3).tcl $(4),LAYOUT_SETTINGS PLACE_DENSITY_$(1) BLOCK_LEFS_$(1) BLOCK_LIBS_SLOW_$(1))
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
$(eval $(call eqcheck_rule,arq_slice,$(BUILD)/arq_slice/5_global.v,global))

# FLOORPLAN AND SCAN CHECK
# $(call check_rule,LEVEL,STAGE,PLACED) holds build/LEVEL/STAGE.odb to the floorplan and scan targets,
# and its legal cells and stitched scan chains too where PLACED is given.
define check_rule
$(BUILD)/$(1)/$(2).checked: $(call content_stamp,$(1).$(2).check,$(BUILD)/$(1)/$(2).odb flow/checks/floorplan_check.tcl flow/checks/slice_targets.tcl flow/checks/top_targets.tcl flow/metal5_rule.tcl,RUN_PNR)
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

# SLICE VIEWS
# The abstract and the timing views of the placed slice, one corner a session, from constraints
# without the inputs' driving cell.
$(BUILD)/arq_slice/views.sdc: $(call content_stamp,arq_slice.views_sdc,$(SDC_FILES_arq_slice),)
	grep -v '^\s*set_driving_cell' constraints/arq_slice.sdc >$(BUILD)/arq_slice/views_constraints.sdc
	printf 'set constraint_mode func\nsource $(BUILD)/arq_slice/views_constraints.sdc\n' >$@

define view_rule
$(BUILD)/arq_slice/arq_slice_$(1).lib $(if $(filter slow,$(1)),$(BUILD)/arq_slice/arq_slice.lef) &: $(call content_stamp,arq_slice.view_$(1),flow/views.tcl flow/wire_rc.tcl $(BUILD)/arq_slice/8_place.odb $(BUILD)/arq_slice/views.sdc,RUN_PNR $(2))
	LEVEL=arq_slice RESULTS=$(BUILD)/arq_slice CORNER=$(1) VIEW_LIB_FILES="$($(2))" \
	$(RUN_PNR) -log $(BUILD)/arq_slice/views_$(1).log flow/views.tcl
endef
$(eval $(call view_rule,slow,SLOW_LIB_FILES))
$(eval $(call view_rule,typ,TYP_LIB_FILES))
$(eval $(call view_rule,fast,FAST_LIB_FILES))

# PICTURES
# RUN_VIEWER draws a DEF into a PNG, such as build/arq_slice/8_place.png.
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	@test -n "$(RUN_VIEWER)" || { echo "tools/flow.mk gives no RUN_VIEWER" >&2; exit 1; }
	PICTURE_DEF=$< PICTURE_PNG=$@ BLOCK_LEFS="$(BLOCK_LEFS_$(firstword $(subst /, ,$*)))" $(RUN_VIEWER) flow/picture.tcl

# TARGETS
PLACE_arq_slice := $(BUILD)/arq_slice/8_place.odb $(BUILD)/arq_slice/8_place.checked \
    $(BUILD)/arq_slice/8_place.slack.rpt
PLACE_arq_top := $(BUILD)/arq_top/8_place.odb $(BUILD)/arq_top/8_place.checked $(BUILD)/arq_top/8_place.slack.rpt
VIEWS_arq_slice := $(BUILD)/arq_slice/arq_slice.lef $(BUILD)/arq_slice/arq_slice_slow.lib \
    $(BUILD)/arq_slice/arq_slice_typ.lib $(BUILD)/arq_slice/arq_slice_fast.lib
CI_LAYOUT := $(BUILD)/arq_slice/5_global.odb $(BUILD)/arq_slice/5_global.checked \
    $(BUILD)/arq_slice/eqcheck_global/passed
