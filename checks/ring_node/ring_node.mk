# RING NODE RESET
# The ring node is synthesized to generic gates with every ring_clk flop kept, and each flop's D input in
# turn is made 0.3 ns late while a core reset cuts an access 0.1 ns before a ring_clk edge. Two flops that
# sample one asynchronous edge can then resolve it differently, which zero-delay simulation never shows.
RING_NODE_SUPPORT := rtl/arq_sync.v rtl/arq_reset_sync.v rtl/arq_clock_gate.v
RING_NODE_CASE := tests/cases/ring_node_reset/arq_ring_node_1_2.v

# $(call ring_node_rule,NAME,NODE) runs the variants of NODE into build/checks/ring_node/NAME.
define ring_node_rule
$(CHECKS)/ring_node/$(1)/reset.log: FORCE checks/ring_node/ring_node_variants.py checks/ring_node/ring_node_reset_tb.v
	@$$(call require_files,ring node reset of $(1),$(2) $(RING_NODE_SUPPORT) $(CELL_LIB_TYP) $(CELL_VERILOG) $(CELL_PRIMITIVES))
	mkdir -p $$(@D)
	rm -f $$@
	python3 checks/ring_node/ring_node_variants.py --node $(2) --support $(RING_NODE_SUPPORT) --liberty $(CELL_LIB_TYP) \
	    --out $$(@D) >$$(@D)/variants.log 2>&1 || { cat $$(@D)/variants.log; exit 1; }
	head -1 $$(@D)/variants.log
	$$(RUN_SIM) -nospecify --timescale 1ns/1ps -I$$(@D) --top ring_node_reset_tb -v $(CELL_VERILOG) -v $(CELL_PRIMITIVES) \
	    $$(@D)/netlist.v checks/ring_node/ring_node_reset_tb.v >$$@.new 2>&1 || true
	mv $$@.new $$@
endef
$(eval $(call ring_node_rule,rtl,rtl/arq_ring_node.v))
$(eval $(call ring_node_rule,selftest_ring_node,$(RING_NODE_CASE)))

check-ring-node-reset: $(CHECKS)/ring_node/rtl/reset.log
	grep '^variant zero delay:\|^variant .*: FAIL\|RING NODE RESET\|rror\|atal' $<
	grep -q '^RING NODE RESET PASS' $<

# The case is the 1.2 node, whose ring side samples the core reset's asynchronous clear in three registers.
# With response_ready's D late the node never answers again; with local_status's late a cut access is
# answered status 2 and a cut write is lost. Zero delay passes.
check-ring-node-reset-selftest: $(CHECKS)/ring_node/selftest_ring_node/reset.log
	grep '^variant \(zero delay\|response_ready\|local_status\):\|RING NODE RESET\|rror\|atal' $<
	! grep -q '^RING NODE RESET PASS' $<
	grep -q '^RING NODE RESET FAIL: [1-9][0-9]* of ' $<
	grep -q '^variant zero delay: PASS' $<
	grep -q '^variant response_ready: FAIL.* read open: cut access no answer, new write no answer, read no answer' $<
	grep -q '^variant local_status: FAIL.* read open: cut access 2, new write 0, read 0 \[status 2 on 0x01\]' $<
	grep -q '^variant local_status: FAIL.* write open: cut access 2, new write 0, read 0 \[status 2 on 0x01\]' $<

.PHONY: check-ring-node-reset check-ring-node-reset-selftest
