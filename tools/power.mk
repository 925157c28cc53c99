# POWER
# The workload run in the simulator for flow/power/: the final netlists of both levels, with the
# activity of the whole run and of the line-rate window, and the RTL as synthesis reads it, whose
# load enables are named.
POWER := $(BUILD)/power
POWER_LAYOUT ?= $(BUILD)
POWER_FROM_NS := 2652.0
POWER_TO_NS := 59412.9
POWER_RUN := +test=workload +seed=1 +period_ns=8.695
POWER_BENCH = -DFUNCTIONAL --timescale 1ns/1ps -Irtl -Itb $(SRAM_VERILOG) \
    tb/arq_stimulus.sv tb/arq_model.sv tb/arq_tb_if.sv tb/arq_bench.sv tb/arq_tb.sv
POWER_NETLISTS = $(POWER_LAYOUT)/arq_slice/17_eco.v $(POWER_LAYOUT)/arq_top/17_eco.v
POWER_SPAN_run := --top arq_tb
POWER_SPAN_window = --top arq_tb --top window_end flow/power/window_end.sv \
    --activity-from $(subst .,,$(POWER_FROM_NS))00 +window_end_ns=$(POWER_TO_NS)

# Gate level
$(POWER)/gate_%.saif: $(CHECKS)/cells/sg13g2_stdcell.v $(POWER_NETLISTS) flow/power/window_end.sv
	mkdir -p $(@D)
	$(RUN_SIM) --threads 1 -nospecify $(POWER_BENCH) -v $(CHECKS)/cells/sg13g2_stdcell.v -v $(CELL_PRIMITIVES) \
	    $(POWER_NETLISTS) $(POWER_SPAN_$*) --activity $@.new --activity-scope arq_tb.dut $(POWER_RUN) \
	    >$(POWER)/gate_$*.log 2>&1
	mv $@.new $@

# Load enables
$(POWER)/enables_%.saif: $(POWER)/enables/rtl.v $(CHECKS)/cells/sg13g2_stdcell.v flow/power/window_end.sv
	$(RUN_SIM) --threads 1 $(POWER_BENCH) -v $(CHECKS)/cells/sg13g2_stdcell.v -v $(CELL_PRIMITIVES) $< $(POWER_SPAN_$*) --activity $@.new --activity-scope arq_tb.dut \
	    $(POWER_RUN) >$(POWER)/enables_$*.log 2>&1
	mv $@.new $@

power-activity: $(POWER)/gate_run.saif $(POWER)/gate_window.saif $(POWER)/enables_run.saif $(POWER)/enables_window.saif
