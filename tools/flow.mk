# NAMES SHARED WITH THE LAYOUT FLOW
# flow/physical.mk builds on these names. Stage outputs are build/LEVEL/N_STAGE.odb and .def,
# beside build/LEVEL/1_synth.v and build/LEVEL/1_synth.sdc from synthesis.
LEVELS := arq_slice arq_top
BUILD := build
STAMPS := $(BUILD)/stamps
THREADS := 4
NUM_CORES := $(THREADS)

# KIT VIEWS
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
# The sign-off reads the layout with the flow platform's technology LEF, whose TopVia rules are named
# viagen56 and viagen67 and whose TopMetal1 pitch differs from the kit's copy, and with its 64x64
# SRAM LEF, so the layout is made with the same files.
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
SC_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef
ADDITIONAL_LEFS := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ADDITIONAL_GDS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LIB_TYP := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_LIB_FAST := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
SLOW_LIB_FILES := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
TYP_LIB_FILES := $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
FAST_LIB_FILES := $(CELL_LIB_FAST) $(SRAM_LIB_FAST)
export TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES ADDITIONAL_GDS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES NUM_CORES

# TOOL COMMANDS
# $(RUN_PNR) -log LOG SCRIPT runs one layout stage, $(RUN_VIEWER) SCRIPT draws pictures and
# $(RUN_SIM) FILES runs the simulator.
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
RUN_SYNTH = $(SYNTH)
RUN_PNR = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
RUN_SIM = $(SIM) sim
RUN_EQCHECK = $(EQCHECK) --config
RUN_VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
# Router commands that the layout scripts reach by name, such as keep_net_layers.
ROUTE_HOOKS := tools/route_hooks.tcl
export ROUTE_HOOKS
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) -version; $(SIM) --version | head -1; $(EQCHECK) --version)

# CONTENT STAMPS
# $(call content_stamp,NAME,FILES,VARIABLES) gives build/stamps/NAME.sha256. Its recipe runs on every
# call of make but rewrites the stamp only when the content of FILES or the values of the named make
# VARIABLES change, so a stage that depends on the stamp is redone for new content and never for new
# dates. FILES become prerequisites of the stamp and are built first.
define newline


endef

space := $(subst ,, )

define content_stamp_rule
$(STAMPS)/$(1).sha256: FORCE $(2)
	$$(file >$$@.new)$$(foreach variable,$(3),$$(file >>$$@.new,$$(variable) = $$($$(variable))))
	@$(if $(strip $(2)),sha256sum $(2) >>$$@.new)
	@cmp -s $$@.new $$@ || mv -v $$@.new $$@
	@rm -f $$@.new
endef

content_stamp = $(eval $(call content_stamp_rule,$(1),$(2),$(3)))$(STAMPS)/$(1).sha256

$(shell mkdir -p $(STAMPS) $(addprefix $(BUILD)/,$(LEVELS)))

FORCE:
.PHONY: FORCE

# SYNTHESIS
# Each level is synthesized flat from the whole RTL, with the slice a black box at the top. The
# first Liberty file sets the units, so the cells come before the SRAMs.
RTL_SOURCES := $(sort $(wildcard rtl/*.v))
RTL_INCLUDES := $(wildcard rtl/*.vh)
SIGNOFF_SDC_DIR := /opt/signoff
SYNTH_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
SYNTH_LEFS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2 \
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*
SYNTH_CLOCK_GATE := sg13g2_slgcp_1
SYNTH_OPTIONS := -effort medium
SYNTH_BLACKBOXES_arq_slice :=
SYNTH_BLACKBOXES_arq_top := arq_slice
SYNTH_SETTINGS := SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE SYNTH_CLOCK_GATE SYNTH_OPTIONS THREADS TOOL_VERSIONS

# The flow's SDC is the functional one with scan_en left free, so that shift paths get hold repair.
# It sources the level's constraints from the project's root, as sign-off does.
FLOW_SDC_LINES = set constraint_mode func$(newline)set scan_enable_free 1$(newline)source constraints/$*.sdc$(newline)
$(foreach level,$(LEVELS),$(eval SDC_FILES_$(level) := $(wildcard constraints/$(level)*.sdc)))

$(BUILD)/%/1_synth.sdc: $(call content_stamp,flow_sdc,,FLOW_SDC_LINES)
	$(file >$@,$(FLOW_SDC_LINES))

define synth_rule
$(BUILD)/$(1)/1_synth.v: $(call content_stamp,$(1).synth,$(RTL_SOURCES) $(RTL_INCLUDES) tools/synth.tcl tools/flow.mk $(BUILD)/$(1)/1_synth.sdc $(SDC_FILES_$(1)) $(SYNTH_LIBS) $(SYNTH_LEFS),$(SYNTH_SETTINGS) SYNTH_BLACKBOXES_$(1))
	rm -rf $(BUILD)/$(1)/synth_stages
	SYNTH_TOP=$(1) \
	SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_INCLUDE=rtl \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(BUILD)/$(1)/1_synth.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	DESIGN_DIR=$(CURDIR) \
	SYNTH_RESULTS=$(BUILD)/$(1) \
	$(RUN_SYNTH) tools/synth.tcl 2>&1 | tee $(BUILD)/$(1)/synth.log
	test -s $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# EQUIVALENCE
# $(call equivalence_rule,LEVEL,NETLIST,NAME) proves NETLIST against the RTL in build/LEVEL/equivalence_NAME,
# with the synthesis stages of LEVEL as hints, and leaves build/LEVEL/equivalence_NAME/passed on success.
# A fourth argument lists options. With supplies, the netlist's supply ports and the cells' and SRAMs'
# supply pins are read as the constants they carry, and a supply net that joins power and ground pins is
# refused. The checker reads no supply pin of a black box, so those are taken off the netlist's box
# instances once each is seen to join the net of its own name. With stitched, the black boxes' scan
# inputs are tied to 0 in both designs: the top's stitched chains reach the slices through lockup
# latches that the RTL lacks, and a slice ignores its scan inputs while scan_en is low, as its own
# proof shows.
# The checker takes no path through a link and no input in its own folder, so it runs in the real
# folder with its inputs one folder below. Scan outputs are taken off both designs (with the comma
# before them where they end the netlist's port list), and the test inputs are held in functional use.
# The netlist has to agree whatever an x of the RTL holds, unless the reference has such places (a read
# past an end, an undriven net, a full or parallel case): an x may then take any value, as in sign-off's
# own comparison, and the log lists the places.
EQCHECK_BUDGET_S := 3600
EQCHECK_X_KINDS := x z undriven full_case parallel_case
EQCHECK_SETTINGS := SYNTH_LIBS TOOL_VERSIONS EQCHECK_BUDGET_S EQCHECK_X_KINDS
EQCHECK_SUPPLY_PINS := {VDD: 1, VSS: 0, 'VDD!': 1, 'VSS!': 0, 'VDDARRAY!': 1}
EQCHECK_BOX_SCAN_TIE := 9'b0

define equivalence_rule
$(BUILD)/$(1)/equivalence_$(3)/passed: $(call content_stamp,$(1).equivalence_$(3),$(sort $(2) $(BUILD)/$(1)/1_synth.v) $(RTL_SOURCES) $(RTL_INCLUDES) tools/eqcheck/$(1).yaml tools/flow.mk $(SYNTH_LIBS) $(if $(filter supplies,$(4)),tools/eqcheck/box_supplies.awk),$(EQCHECK_SETTINGS) SYNTH_BLACKBOXES_$(1) $(if $(filter supplies,$(4)),EQCHECK_SUPPLY_PINS) $(if $(filter stitched,$(4)),EQCHECK_BOX_SCAN_TIE))
	rm -rf $(BUILD)/$(1)/equivalence_$(3)
	mkdir -p $(BUILD)/$(1)/equivalence_$(3)/in
	$(RUN_SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    $(foreach box,$(SYNTH_BLACKBOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
	    -I rtl -o $(BUILD)/$(1)/equivalence_$(3)/in/reference.v \
	    --findings $(BUILD)/$(1)/equivalence_$(3)/reference_findings.txt $(RTL_SOURCES)
	sed -e '/^module $(1)\b/,/);/s/\bscan_out\b\s*,\?//' -e 's/^\(\s*\)output\(\s*\[8:0\]\s*scan_out\s*;\)/\1wire\2/' $(2) | \
	    sed -z 's/\(module $(1)\b[^;]*\),\(\s*);\)/\1\2/' \
	    $(if $(and $(filter supplies,$(4)),$(SYNTH_BLACKBOXES_$(1))),| awk -v boxes="$(SYNTH_BLACKBOXES_$(1))" -f tools/eqcheck/box_supplies.awk) \
	    >$(BUILD)/$(1)/equivalence_$(3)/in/netlist.v
	! grep -q 'output.*\bscan_out\b' $(BUILD)/$(1)/equivalence_$(3)/in/netlist.v
	$(if $(filter stitched,$(4)),sed -z -i "s/\.scan_in(\({[^}]*}\|[^()]*\))/.scan_in($(EQCHECK_BOX_SCAN_TIE))/g" \
	    $(BUILD)/$(1)/equivalence_$(3)/in/reference.v $(BUILD)/$(1)/equivalence_$(3)/in/netlist.v)
	$(if $(filter stitched,$(4)),tied=$$$$(grep -c "\.scan_in($(EQCHECK_BOX_SCAN_TIE))" $(BUILD)/$(1)/equivalence_$(3)/in/netlist.v); \
	    test $$$$tied -gt 0 -a $$$$tied -eq $$$$(grep -c "\.scan_in($(EQCHECK_BOX_SCAN_TIE))" $(BUILD)/$(1)/equivalence_$(3)/in/reference.v))
	cp -r $(BUILD)/$(1)/synth_stages $(BUILD)/$(1)/equivalence_$(3)/in/stages
	cp $(SYNTH_LIBS) $(BUILD)/$(1)/equivalence_$(3)/in/
	grep -E '^($(subst $(space),|,$(strip $(EQCHECK_X_KINDS)))) ' $(BUILD)/$(1)/equivalence_$(3)/reference_findings.txt \
	    >$(BUILD)/$(1)/equivalence_$(3)/reference_x.txt || test $$$$? -eq 1
	sed -e 's/@BUDGET@/$(EQCHECK_BUDGET_S)/' -e 's/@THREADS@/$(THREADS)/' \
	    -e "s/@GOLDEN_X@/$$$$(test -s $(BUILD)/$(1)/equivalence_$(3)/reference_x.txt && echo dont_care || echo free)/" \
	    tools/eqcheck/$(1).yaml >$(BUILD)/$(1)/equivalence_$(3)/job.yaml
	$(if $(filter supplies,$(4)),echo "supply_pins: $(EQCHECK_SUPPLY_PINS)" >>$(BUILD)/$(1)/equivalence_$(3)/job.yaml)
	cat $(BUILD)/$(1)/equivalence_$(3)/reference_x.txt
	cd $$$$(realpath $(BUILD)/$(1)/equivalence_$(3)) && $(RUN_EQCHECK) job.yaml
	touch $$@
endef

# $(call equivalence_failed,LEVEL,NAME) is the shell test that the run in build/LEVEL/equivalence_NAME found
# a difference (exit 1) or refused the netlist (exit 3), rather than ending without an answer or not
# running, so that a self-test on a bad netlist passes only on the checker's own verdict.
equivalence_failed = grep -o '"verdict":"[A-Z -]*","exit_code":[0-9]*' $(BUILD)/$(1)/equivalence_$(2)/report.json && \
    grep -q '"exit_code":[13],' $(BUILD)/$(1)/equivalence_$(2)/report.json

# OPENROAD FOR LAYOUT STAGES AND REPORTS
# $(RUN_OPENROAD) -log LOG SCRIPT runs a layout stage in OpenROAD, which reads and writes DEF, and
# $(RUN_TIMER) SCRIPT times a placed or routed DEF there. Its estimates are read as the reference near
# the SRAMs.
RUN_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit
RUN_TIMER = $(RUN_OPENROAD)

# TIMER FOR FLAT TIMING
# Flat timing across the hierarchy reads both levels' netlists and each copy's parasitics (read_spef
# -path). The layout tool annotates the nets that cross a block's edge on both sides; the open timer
# left the block's side of them unannotated.
RUN_FLAT_TIMER = $(RUN_PNR)
