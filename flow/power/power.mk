# POWER BY GROUP
# Typical-corner power of each level's final layout with the workload's activity from tools/power.mk,
# over the whole run and over the line-rate window. POWER_SIGNOFF is the sign-off's run folder, whose
# port loads are read.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LIBS_arq_slice = $(TYP_LIB_FILES)
POWER_LIBS_arq_top = $(TYP_LIB_FILES) $(POWER_LAYOUT)/arq_slice/arq_slice_typ.lib
POWER_LEFS_arq_slice = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
POWER_LEFS_arq_top = $(POWER_LEFS_arq_slice) $(POWER_LAYOUT)/arq_slice/arq_slice.lef
POWER_SCOPE_arq_slice := arq_tb/dut/u_slice0
POWER_SCOPE_arq_top := arq_tb/dut

# $(call power_rule,LEVEL,SPAN) writes build/power/LEVEL_SPAN.tsv.
define power_rule
$(POWER)/$(1)_$(2).activity.tcl: $(POWER)/gate_$(2).saif flow/power/saif_activity.py
	python3 flow/power/saif_activity.py $$< $(POWER_SCOPE_$(1)) $$@.new
	mv $$@.new $$@

$(POWER)/$(1)_$(2).tsv: $(POWER)/$(1)_$(2).activity.tcl flow/power/power.tcl
	POWER_DEF=$(POWER_LAYOUT)/$(1)/17_eco.def POWER_SPEF=$(POWER_LAYOUT)/$(1)/17_eco_typ.spef \
	    POWER_LIBS="$(POWER_LIBS_$(1))" POWER_LEFS="$(POWER_LEFS_$(1))" POWER_PORTS=$(POWER_SIGNOFF)/$(1)/power/ports.sdc \
	    POWER_ACTIVITY=$$< POWER_OUT=$$@.new \
	    $(RUN_OPENROAD) flow/power/power.tcl >$(POWER)/$(1)_$(2).log 2>&1 || { tail $(POWER)/$(1)_$(2).log; exit 1; }
	mv $$@.new.tree $$@.tree
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(foreach span,run window,$(eval $(call power_rule,$(level),$(span)))))

power: $(foreach level,$(LEVELS),$(foreach span,run window,$(POWER)/$(level)_$(span).tsv))

# LOAD ENABLES
# The RTL as synthesis reads it, written back with every register's enable as a named wire, and
# the load fraction of each register group from its simulation in tools/power.mk.
$(POWER)/enables/rtl.v: $(RTL_SOURCES) flow/power/enables.ys
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(TYP_LIB_FILES),read_liberty -lib $(lib);) \
	    read_verilog -sv -I rtl $(RTL_SOURCES); script flow/power/enables.ys; \
	    write_json $(@D)/rtl.json; write_verilog -norename -noattr $@.new"
	mv $@.new $@

$(POWER)/enables_%.activity.tcl: $(POWER)/enables_%.saif flow/power/saif_activity.py
	python3 flow/power/saif_activity.py $< arq_tb/dut $@.new
	mv $@.new $@

$(POWER)/enables_arq_%.txt: $(POWER)/enables/rtl.v $(POWER)/enables_run.activity.tcl $(POWER)/enables_window.activity.tcl flow/power/enables.py
	python3 flow/power/enables.py $(POWER)/enables/rtl.json $(POWER)/enables_run.activity.tcl \
	    $(POWER)/enables_window.activity.tcl $(POWER_LAYOUT)/arq_$*/1_synth.v >$@.new
	mv $@.new $@

$(POWER)/%.groups.txt: $(POWER)/%.tsv flow/power/groups.py
	python3 flow/power/groups.py $< $* >$@.new
	mv $@.new $@

power: $(foreach level,$(LEVELS),$(POWER)/enables_$(level).txt $(foreach span,run window,$(POWER)/$(level)_$(span).groups.txt))
