# CHECKS OUTSIDE SIGN-OFF
# Scan shift, four-state reset, the ring node's reset crossing, flat timing, the manufacturability rules,
# antennas at slice pins and the targets that sign-off does not measure. Each check fails when an input is
# missing, and each has a self-test that shows it failing on a bad input from tests/cases.
CHECKS := $(BUILD)/checks
CHECK_CORNERS := slow typ fast
CHECK_MODES := func shift
CELL_VERILOG := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_PRIMITIVES := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_VERILOG := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# LAYOUTS UNDER CHECK
# The latest stitched layout of each level serves the scan shift; the routed one serves the rules, flat
# timing and targets. flow/physical.mk names the routed files in ROUTE_LEVEL, the final netlists in
# NETLIST_LEVEL and the extracted parasitics in SPEF_LEVEL_CORNER.
CHECK_STAGES := 6_stitch 7_repair 8_place
$(foreach level,$(LEVELS),$(eval CHECK_DEF_$(level) ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(level)/$(stage).def)) $(filter %.def,$(ROUTE_$(level))))))
$(foreach level,$(LEVELS),$(eval ROUTED_DEF_$(level) ?= $(filter %.def,$(ROUTE_$(level)))))

# $(call require,WHAT,VARIABLES) fails unless each named variable gives files that exist and are not empty.
define require
@$(foreach variable,$(2),test -n "$(strip $($(variable)))" || { echo "$(1): $(variable) names no file" >&2; exit 1; }$(newline)@)true
@for file in $(foreach variable,$(2),$($(variable))); do test -s $$file || { echo "$(1): $$file is missing" >&2; exit 1; }; done
endef

# $(call require_files,WHAT,FILES) is the shell test that each of FILES exists and is not empty.
require_files = for file in $(2) ""; do test -z "$$file" || test -s "$$file" || { echo "$(1): $$file is missing" >&2; exit 1; }; done; \
    test -n "$(strip $(2))" || { echo "$(1): no file given" >&2; exit 1; }

# NETLISTS
# A level's netlist is the flow's own where it writes one, else it is written from the level's DEF, again
# whenever the DEF's content changes. No check remakes a layout file: each reads what the flow has left.
define netlist_rule
$(CHECKS)/$(1)/netlist.v: FORCE checks/write_netlist.tcl
	$$(call require,netlist of $(1),CHECK_DEF_$(1))
	mkdir -p $$(@D)
	sha256sum $(CHECK_DEF_$(1)) checks/write_netlist.tcl $(TECH_LEF) $(SC_LEF) >$$@.source.new
	if ! test -s $$@ || ! cmp -s $$@.source.new $$@.source; then \
	    NETLIST_DEF=$(CHECK_DEF_$(1)) NETLIST_OUT=$$@ BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
	    $$(RUN_TIMER) checks/write_netlist.tcl >$(CHECKS)/$(1)/netlist.log 2>&1 || { tail $(CHECKS)/$(1)/netlist.log; exit 1; }; \
	    test -s $$@; \
	    mv $$@.source.new $$@.source; \
	fi
	rm -f $$@.source.new
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))
$(foreach level,$(LEVELS),$(eval SCAN_NETLIST_$(level) ?= $(if $(NETLIST_$(level)),$(NETLIST_$(level)),$(CHECKS)/$(level)/netlist.v)))

# CELL MODELS
# A run-time copy of the kit's cell models in which flop and latch outputs change 10 ps after their
# clock, so that a flop behind a deeper zero-delay clock tree does not capture its neighbour's new value.
$(CHECKS)/cells/sg13g2_stdcell.v: $(CELL_VERILOG)
	mkdir -p $(@D)
	sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' $< >$@.new
	grep -c 'buf #0.01' $@.new
	mv $@.new $@

# SCAN SHIFT
# Chains are traced in each level's netlist, the slice's first, since the top's chains count its flops.
# $(call scan_rules,NAME,MODULE,NETLIST,SOURCES,BLOCK_CHAINS,BLOCK_LEFS,NETLIST_VARIABLE,SOURCE_VARIABLES)
# traces NETLIST into build/checks/NAME/scan and shifts through SOURCES there.
SCAN_SEED := 1

define scan_rules
$(CHECKS)/$(1)/scan/chains.txt $(CHECKS)/$(1)/scan/scan_instance.vh &: FORCE $(filter $(CHECKS)/%,$(3) $(5)) checks/scan_shift/chains.tcl
	$$(call require,scan chains of $(1),$(7))
	mkdir -p $$(@D)
	SCAN_LEVEL=$(2) SCAN_NETLIST=$(3) BLOCK_LEFS="$(6)" SCAN_BLOCK_CHAINS="$(5)" \
	SCAN_CHAINS=$(CHECKS)/$(1)/scan/chains.txt SCAN_INSTANCE=$(CHECKS)/$(1)/scan/scan_instance.vh \
	$$(RUN_TIMER) checks/scan_shift/chains.tcl >$(CHECKS)/$(1)/scan/chains.log 2>&1 || { grep -v '^\[' $(CHECKS)/$(1)/scan/chains.log; exit 1; }
	grep '^Chain' $(CHECKS)/$(1)/scan/chains.log

$(CHECKS)/$(1)/scan/shift.log: FORCE $(CHECKS)/$(1)/scan/chains.txt $(CHECKS)/$(1)/scan/scan_instance.vh \
    $(CHECKS)/cells/sg13g2_stdcell.v checks/scan_shift/scan_shift_tb.v $(filter $(CHECKS)/%,$(4))
	$$(call require,scan shift of $(1),$(8))
	$$(RUN_SIM) -nospecify --timescale 1ns/10ps -I$(CHECKS)/$(1)/scan --top scan_shift_tb \
	    -v $(CHECKS)/cells/sg13g2_stdcell.v -v $(CELL_PRIMITIVES) $(foreach file,$(SRAM_VERILOG),-v $(file)) \
	    $(4) checks/scan_shift/scan_shift_tb.v +chains=$(CHECKS)/$(1)/scan/chains.txt +seed=$(SCAN_SEED) \
	    --seed $(SCAN_SEED) >$$@.new 2>&1 || true
	mv $$@.new $$@
endef

SCAN_CASE := tests/cases/scan_shift_gated_chain.v
$(eval $(call scan_rules,arq_slice,arq_slice,$(SCAN_NETLIST_arq_slice),$(SCAN_NETLIST_arq_slice),,,SCAN_NETLIST_arq_slice,SCAN_NETLIST_arq_slice))
$(eval $(call scan_rules,arq_top,arq_top,$(SCAN_NETLIST_arq_top),$(SCAN_NETLIST_arq_slice) $(SCAN_NETLIST_arq_top),$(CHECKS)/arq_slice/scan/chains.txt,$(BLOCK_LEFS_arq_top),SCAN_NETLIST_arq_top,SCAN_NETLIST_arq_slice SCAN_NETLIST_arq_top))
$(eval $(call scan_rules,selftest_scan,scan_case,$(SCAN_CASE),$(SCAN_CASE),,,SCAN_CASE,SCAN_CASE))

check-scan-slice: $(CHECKS)/arq_slice/scan/shift.log
check-scan-top: $(CHECKS)/arq_top/scan/shift.log
check-scan-slice check-scan-top:
	grep '^chain\|SCAN SHIFT\|rror\|atal' $<
	grep -q '^SCAN SHIFT PASS' $<

# The case's chain 3 runs behind a clock gate whose test enable is tied low.
check-scan-selftest: $(CHECKS)/selftest_scan/scan/shift.log
	grep '^chain\|SCAN SHIFT\|rror\|atal' $<
	! grep -q '^SCAN SHIFT PASS' $<
	grep -q '^chain 3: 2 cycles long, 258 bits checked, [1-9]' $<
	grep -q 'SCAN SHIFT FAIL: 1 of 9 chains' $<

# FOUR-STATE RESET
# The top from x through both resets, with one LPDU and its ACK, in the simulator's four-state mode, on
# the final netlists of both levels, which flow/physical.mk names in NETLIST_LEVEL, with the kit's cell
# and SRAM models. FOUR_STATE_SOURCE = rtl runs it on the RTL instead.
FOUR_STATE_SOURCE ?= netlist
FOUR_STATE_FILES_rtl = -Irtl $(RTL_SOURCES)
FOUR_STATE_FILES_netlist = $(NETLIST_arq_slice) $(NETLIST_arq_top)

# $(call four_state_rule,NAME,FILES,FILE_VARIABLES) runs the four-state testbench on FILES into build/checks/NAME.
define four_state_rule
$(CHECKS)/$(1)/four_state.log: FORCE checks/four_state/four_state_tb.v $(CHECKS)/cells/sg13g2_stdcell.v $(filter $(CHECKS)/%,$(2))
	$$(call require,four-state run of $(1),$(3))
	mkdir -p $$(@D)
	$$(RUN_SIM) -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top four_state_tb \
	    -v $(CHECKS)/cells/sg13g2_stdcell.v -v $(CELL_PRIMITIVES) $(foreach file,$(SRAM_VERILOG),-v $(file)) \
	    $(2) checks/four_state/four_state_tb.v >$$@.new 2>&1 || true
	mv $$@.new $$@
endef
FOUR_STATE_REQUIRED_rtl := RTL_SOURCES
FOUR_STATE_REQUIRED_netlist := NETLIST_arq_slice NETLIST_arq_top
FOUR_STATE_CASE := tests/cases/four_state_unreset.v
$(eval $(call four_state_rule,four_state_$(FOUR_STATE_SOURCE),$(FOUR_STATE_FILES_$(FOUR_STATE_SOURCE)),$(FOUR_STATE_REQUIRED_$(FOUR_STATE_SOURCE))))
$(eval $(call four_state_rule,selftest_four_state,$(FOUR_STATE_CASE),FOUR_STATE_CASE))

check-four-state: $(CHECKS)/four_state_$(FOUR_STATE_SOURCE)/four_state.log
	grep 'unknown\|FOUR-STATE\|rror\|atal\| ns: ' $<
	grep -q '^FOUR-STATE PASS' $<

# The case's ack_valid comes from a register without a reset.
check-four-state-selftest: $(CHECKS)/selftest_four_state/four_state.log
	grep 'unknown\|FOUR-STATE\|rror\|atal\| ns: ' $<
	! grep -q '^FOUR-STATE PASS' $<
	grep -q 'FOUR-STATE FAIL: 1 of 15 controls' $<
	grep -q '^ack_valid unknown in [1-9]' $<

# MANUFACTURABILITY RULES
# The rule report counts, on each level's routed DEF, clock wires above the leaf level off Metal4 and
# Metal5, padded cells without a free site on each side, and Metal5 shapes on the reserved tracks.
# Zero of each passes. The slice's count holds in each of its four instances at the top.
# $(call rule_run,NAME,DEF,BLOCK_LEFS) writes build/checks/NAME/rules.txt and fails on any violation.
define rule_run
mkdir -p $(CHECKS)/$(1)
rm -f $(CHECKS)/$(1)/rules.txt
RULE_DEF=$(2) RULE_REPORT=$(CHECKS)/$(1)/rules.txt BLOCK_LEFS="$(3)" \
$(RUN_TIMER) checks/rule_report.tcl >$(CHECKS)/$(1)/rules.log 2>&1 || { grep -v '^\[INFO' $(CHECKS)/$(1)/rules.log; exit 1; }
grep -v '^\[INFO\|^Rule report\|^rule ' $(CHECKS)/$(1)/rules.log || true
test $$(grep -c '^rule \(clock_layers\|padding\|metal5_tracks\) violations [0-9]' $(CHECKS)/$(1)/rules.txt) -eq 3
endef

$(CHECKS)/rule_report.txt: FORCE checks/rule_report.tcl
	$(call require,rule report,ROUTED_DEF_arq_slice ROUTED_DEF_arq_top PADDING_CELLS)
	$(call rule_run,arq_slice,$(ROUTED_DEF_arq_slice),)
	$(call rule_run,arq_top,$(ROUTED_DEF_arq_top),$(BLOCK_LEFS_arq_top))
	{ echo "arq_slice ($(ROUTED_DEF_arq_slice), each of u_slice0 to u_slice3 at the top)"; cat $(CHECKS)/arq_slice/rules.txt; \
	  echo "arq_top ($(ROUTED_DEF_arq_top))"; cat $(CHECKS)/arq_top/rules.txt; } >$@

check-rules: $(CHECKS)/rule_report.txt
	cat $<
	! grep '^rule .* violations [1-9]' $< >/dev/null

# The case has a clock trunk on Metal2, a scan flop abutted by a gate and a signal wire on a reserved
# Metal5 track, each once.
check-rules-selftest: checks/rule_report.tcl tests/cases/rules_violations.def
	$(call require,rule report,PADDING_CELLS)
	$(call rule_run,selftest_rules,tests/cases/rules_violations.def,)
	cat $(CHECKS)/selftest_rules/rules.txt
	grep -q '^rule clock_layers violations 1 ' $(CHECKS)/selftest_rules/rules.txt
	grep -q '^rule padding violations 1 ' $(CHECKS)/selftest_rules/rules.txt
	grep -q '^rule metal5_tracks violations 1 ' $(CHECKS)/selftest_rules/rules.txt

# FLAT TIMING
# Both levels' final netlists, linked at the top, with the top's parasitics and the slice's read into
# each copy, in each mode and corner, one corner a session. flow/physical.mk names the extracted
# parasitics SPEF_LEVEL_CORNER.
FLAT_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
$(foreach level,$(LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(SCAN_NETLIST_$(level))))
FLAT_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
FLAT_LIBS_slow = $(SLOW_LIB_FILES)
FLAT_LIBS_typ = $(TYP_LIB_FILES)
FLAT_LIBS_fast = $(FAST_LIB_FILES)

# $(call flat_judge,REPORT) passes a report with full annotation, no constraint fault and no negative slack.
flat_judge = awk '/^annotation / { seen++; if ($$3 != 0 || $$5 != 0) bad++ } /^constraints faults / { seen++; if ($$3 != 0) bad++ } \
    /^(setup|hold) worst / { seen++; if ($$3 < 0) bad++ } END { exit !(seen == 4 && bad == 0) }' $(1)

# $(call flat_run,REPORT,MODE,CORNER,TOP,INSTANCES,TOP_NETLIST,BLOCK_NETLIST,TOP_SPEF,BLOCK_SPEF,TOP_SDC,BLOCK_SDC)
define flat_run
mkdir -p $(dir $(1))
rm -f $(1)
FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=$(4) FLAT_BLOCK_INSTANCES="$(5)" FLAT_TOP_NETLIST=$(6) FLAT_BLOCK_NETLIST=$(7) \
FLAT_TOP_SPEF=$(8) FLAT_BLOCK_SPEF=$(9) FLAT_TOP_SDC=$(10) FLAT_BLOCK_SDC=$(11) FLAT_LEFS="$(FLAT_LEFS)" \
FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_REPORT=$(1) \
$(RUN_FLAT_TIMER) checks/flat_timing.tcl >$(basename $(1)).log 2>&1 || { grep '^Error' $(basename $(1)).log; exit 1; }
cat $(1)
endef

define flat_rule
$(CHECKS)/flat/$(1)_$(2).txt: FORCE checks/flat_timing.tcl $(filter $(CHECKS)/%,$(FLAT_NETLIST_arq_top) $(FLAT_NETLIST_arq_slice))
	$$(call require,flat timing $(1) $(2),FLAT_NETLIST_arq_top FLAT_NETLIST_arq_slice SPEF_arq_top_$(2) SPEF_arq_slice_$(2))
	$$(call flat_run,$$@,$(1),$(2),arq_top,$(FLAT_INSTANCES),$(FLAT_NETLIST_arq_top),$(FLAT_NETLIST_arq_slice),$(SPEF_arq_top_$(2)),$(SPEF_arq_slice_$(2)),constraints/arq_top.sdc,constraints/arq_slice.sdc)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))
FLAT_REPORTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/flat/$(mode)_$(corner).txt))

check-flat-timing: $(FLAT_REPORTS)
	status=0; for report in $^; do echo "$$report"; $(call flat_judge,$$report) || { echo "  FAIL"; status=1; }; done; exit $$status

# The case is a top with two copies of a small block whose register-to-register paths need several times
# the 0.2 ns period.
FLAT_CASE := tests/cases/flat_timing
check-flat-timing-selftest: checks/flat_timing.tcl $(wildcard $(FLAT_CASE)/*)
	$(call flat_run,$(CHECKS)/selftest_flat/func_slow.txt,func,slow,flat_top,u_block0 u_block1,$(FLAT_CASE)/flat_top.v,$(FLAT_CASE)/flat_block.v,$(FLAT_CASE)/flat_top.spef,$(FLAT_CASE)/flat_block.spef,$(FLAT_CASE)/flat_top.sdc,$(FLAT_CASE)/flat_block.sdc)
	! $(call flat_judge,$(CHECKS)/selftest_flat/func_slow.txt)
	grep -q '^setup worst -' $(CHECKS)/selftest_flat/func_slow.txt

# ANTENNAS AT SLICE PINS
# Sign-off's antenna check at the top counts a slice input's gate area from the abstract but not the
# slice's own metal on the pin, which the merged layout holds. The router's check counts both and stands
# in: over every net of the top's final routes, then over each net into a slice input alone, with its
# figures, so that passing nets show their margin too. The report is written before the check fails.
BLOCK_ANTENNA_REPORT := $(CHECKS)/block_antennas/report.txt

# $(call block_antenna_run,REPORT,DEF,BLOCK_LEFS) checks DEF with BLOCK_LEFS into REPORT and prints all
# but its lines per net.
block_antenna_run = mkdir -p $(dir $(1)) && rm -f $(1) && \
    { ANTENNA_DEF=$(2) BLOCK_LEFS="$(3)" ANTENNA_REPORT=$(1) $(RUN_PNR) checks/block_antennas.tcl >$(basename $(1)).log 2>&1 || \
    { test -s $(1) && grep -v '^net ' $(1); grep '^Error' $(basename $(1)).log; exit 1; }; } && grep -v '^net ' $(1)

check-block-antennas: checks/block_antennas.tcl
	$(call require,block antennas,ROUTED_DEF_arq_top BLOCK_LEFS_arq_top)
	$(call block_antenna_run,$(BLOCK_ANTENNA_REPORT),$(ROUTED_DEF_arq_top),$(BLOCK_LEFS_arq_top))

# The case is a 20 x 20 um block whose Metal3 input has a gate of 0.1 um2 and 15 um2 of the block's own
# Metal3, with a 49.7 um Metal3 wire of the top on it (10 um2 as the router counts it). OpenROAD's
# check_antennas reads a ratio of 99.2 there and passes, the router's check 250.
BLOCK_ANTENNA_CASE := tests/cases/block_antennas
check-block-antennas-selftest: checks/block_antennas.tcl $(wildcard $(BLOCK_ANTENNA_CASE)/*)
	! ( $(call block_antenna_run,$(CHECKS)/selftest_block_antennas/report.txt,$(BLOCK_ANTENNA_CASE)/antenna_top.def,$(BLOCK_ANTENNA_CASE)/antenna_block.lef) )
	grep -q '^nets over the ratio 1, reaching a block pin 1$$' $(CHECKS)/selftest_block_antennas/report.txt
	grep -q '^net data_in  250\.00 against 200\.00 .* at u_block/data_in Metal3, over$$' $(CHECKS)/selftest_block_antennas/report.txt
	grep -q '^BLOCK ANTENNAS FAIL: 1 net over the ratio$$' $(CHECKS)/selftest_block_antennas/report.txt

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Slice utilization and shape on the placed slice before the clock tree, the top's channels, the IR drop
# of both levels added, and the port registers' clock skew and the insertion delay from flat timing.
TARGET_DEF_arq_slice ?= $(BUILD)/arq_slice/8_place.def
TARGET_DEF_arq_top ?= $(CHECK_DEF_arq_top)
TARGET_SIGNOFF_arq_slice ?= $(BUILD)/signoff/arq_slice/report.json
TARGET_SIGNOFF_arq_top ?= $(BUILD)/signoff/arq_top/report.json
TARGET_FLAT_REPORTS ?= $(CHECKS)/flat/func_slow.txt $(CHECKS)/flat/func_typ.txt $(CHECKS)/flat/func_fast.txt
# A row of signoff/pending whose reason starts with 'tool:' is judged by the report of the check that
# stands in for sign-off, paired here with the row's key. The shared step reads the report that the
# check last wrote.
TARGET_STAND_INS ?= slice_pin_antennas $(BLOCK_ANTENNA_REPORT)

# $(call target_run,REPORT,STEP,DEF,BLOCK_LEFS,SLICE_SIGNOFF,TOP_SIGNOFF,FLAT_REPORTS) runs one step
# of the targets script; the step's report is written before it fails on a missed target.
target_run = mkdir -p $(dir $(1)) && rm -f $(1) && \
    { TARGET_STEP=$(2) TARGET_DEF=$(3) BLOCK_LEFS="$(4)" TARGET_SLICE_SIGNOFF=$(5) TARGET_TOP_SIGNOFF=$(6) \
    TARGET_FLAT_REPORTS="$(7)" TARGET_REPORT=$(1) $(RUN_TIMER) checks/targets.tcl >$(basename $(1)).log 2>&1 || \
    { test -s $(1) && cat $(1); grep '^Error' $(basename $(1)).log; exit 1; }; } && cat $(1)

check-targets: checks/targets.tcl
	$(call require,targets,TARGET_DEF_arq_slice TARGET_DEF_arq_top)
	status=0; \
	( $(call target_run,$(CHECKS)/targets/slice.txt,slice,$(TARGET_DEF_arq_slice),,,,) ) || status=1; \
	( $(call target_run,$(CHECKS)/targets/top.txt,top,$(TARGET_DEF_arq_top),$(BLOCK_LEFS_arq_top),,,) ) || status=1; \
	( $(call require_files,shared targets,$(TARGET_SIGNOFF_arq_slice) $(TARGET_SIGNOFF_arq_top) $(TARGET_FLAT_REPORTS)) && \
	  export TARGET_STAND_INS="$(TARGET_STAND_INS)" && \
	  $(call target_run,$(CHECKS)/targets/shared.txt,shared,,,$(TARGET_SIGNOFF_arq_slice),$(TARGET_SIGNOFF_arq_top),$(TARGET_FLAT_REPORTS)) ) || status=1; \
	exit $$status

# The cases: a 1.5:1 core of 66 rows around one SRAM at 54.1%, where one row's share is 0.85 points, IR
# drops of 1.9% and 1.2% on VDD that add to 3.1%, and a flat report with 0.45 ns of skew at the port
# registers; one pending list with only a sign-off row, one that lists the slice's utilization and
# the VSS drop, which is met, and one that lists the VDD drop, the skew and a tool row, judged once by
# a passing stand-in report, once by a failing one and once by none.
TARGET_CASE := tests/cases/targets
check-targets-selftest: checks/targets.tcl $(wildcard $(TARGET_CASE)/*)
	! ( export TARGET_PENDING=$(TARGET_CASE)/pending_none; \
	    $(call target_run,$(CHECKS)/selftest_targets/slice.txt,slice,$(TARGET_CASE)/slice_rows.def,,,,) )
	grep -q '^slice utilization  *FAIL' $(CHECKS)/selftest_targets/slice.txt
	( export TARGET_PENDING=$(TARGET_CASE)/pending_listed; \
	  $(call target_run,$(CHECKS)/selftest_targets/slice_listed.txt,slice,$(TARGET_CASE)/slice_rows.def,,,,) )
	grep -q '^slice utilization  *miss .*(listed in $(TARGET_CASE)/pending_listed)$$' $(CHECKS)/selftest_targets/slice_listed.txt
	grep -q '^slice aspect ratio  *pass' $(CHECKS)/selftest_targets/slice_listed.txt
	! ( export TARGET_PENDING=$(TARGET_CASE)/pending_none; \
	    $(call target_run,$(CHECKS)/selftest_targets/shared.txt,shared,,,$(TARGET_CASE)/slice_report.json,$(TARGET_CASE)/top_report.json,$(TARGET_CASE)/flat_func_slow.txt) )
	grep -q '^IR drop VDD  *FAIL' $(CHECKS)/selftest_targets/shared.txt
	grep -q '^IR drop VSS  *pass' $(CHECKS)/selftest_targets/shared.txt
	grep -q '^port register skew slow  *FAIL' $(CHECKS)/selftest_targets/shared.txt
	! ( export TARGET_PENDING=$(TARGET_CASE)/pending_listed; \
	    $(call target_run,$(CHECKS)/selftest_targets/shared_listed.txt,shared,,,$(TARGET_CASE)/slice_report.json,$(TARGET_CASE)/top_report.json,$(TARGET_CASE)/flat_func_slow.txt) )
	grep -q '^IR drop VSS  *FAIL .*(met, but still listed in $(TARGET_CASE)/pending_listed)$$' $(CHECKS)/selftest_targets/shared_listed.txt
	( export TARGET_PENDING=$(TARGET_CASE)/pending_tool TARGET_STAND_INS="slice_pin_antennas $(TARGET_CASE)/stand_in_pass.txt"; \
	  $(call target_run,$(CHECKS)/selftest_targets/shared_tool_pass.txt,shared,,,$(TARGET_CASE)/slice_report.json,$(TARGET_CASE)/top_report.json,$(TARGET_CASE)/flat_func_slow.txt) )
	grep -q '^slice pin antennas  *tool  stand-in BLOCK ANTENNAS PASS ' $(CHECKS)/selftest_targets/shared_tool_pass.txt
	! ( export TARGET_PENDING=$(TARGET_CASE)/pending_tool TARGET_STAND_INS="slice_pin_antennas $(TARGET_CASE)/stand_in_fail.txt"; \
	    $(call target_run,$(CHECKS)/selftest_targets/shared_tool_fail.txt,shared,,,$(TARGET_CASE)/slice_report.json,$(TARGET_CASE)/top_report.json,$(TARGET_CASE)/flat_func_slow.txt) )
	grep -q '^slice pin antennas  *FAIL  stand-in BLOCK ANTENNAS FAIL: 1 net over the ratio ' $(CHECKS)/selftest_targets/shared_tool_fail.txt
	grep -q '^IR drop VDD  *miss' $(CHECKS)/selftest_targets/shared_tool_fail.txt
	! ( export TARGET_PENDING=$(TARGET_CASE)/pending_tool TARGET_STAND_INS="slice_pin_antennas $(CHECKS)/selftest_targets/no_stand_in.txt"; \
	    $(call target_run,$(CHECKS)/selftest_targets/shared_tool_missing.txt,shared,,,$(TARGET_CASE)/slice_report.json,$(TARGET_CASE)/top_report.json,$(TARGET_CASE)/flat_func_slow.txt) )
	grep -q '^slice pin antennas  *FAIL  stand-in report .* is missing or empty$$' $(CHECKS)/selftest_targets/shared_tool_missing.txt

# ALL CHECKS
checks: check-scan-slice check-scan-top check-four-state check-ring-node-reset check-rules check-flat-timing \
    check-block-antennas check-targets
checks-selftest: check-scan-selftest check-four-state-selftest check-ring-node-reset-selftest check-rules-selftest \
    check-flat-timing-selftest check-block-antennas-selftest check-targets-selftest

.PHONY: checks checks-selftest check-scan-slice check-scan-top check-scan-selftest check-four-state \
    check-four-state-selftest check-rules check-rules-selftest check-flat-timing check-flat-timing-selftest \
    check-block-antennas check-block-antennas-selftest check-targets check-targets-selftest

include checks/ring_node/ring_node.mk
