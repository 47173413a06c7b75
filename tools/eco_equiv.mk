# Equivalence of the ECO's routed netlist with the synthesized netlist of the released RTL, register
# by register, by eqcheck (make eco-equiv). It needs tools/equiv.mk and flow/eco.mk.

ECO_EQUIV_NETLIST ?= $(BUILD)/eco/rlm_routed.v
ECO_EQUIV_DIR ?= $(BUILD)/eco/equiv_$(basename $(notdir $(ECO_EQUIV_NETLIST)))

.PHONY: eco-equiv

eco-equiv: $(ECO_EQUIV_NETLIST)
	python3 tools/netlist_equiv.py --golden $(ECO_NETLIST) --candidate $(ECO_EQUIV_NETLIST) \
		--folder $(ECO_EQUIV_DIR) --top rlm $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --clock ,$(EQUIV_CLOCKS)) --constant scan_en=0 \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
		--budget $(EQUIV_BUDGET_S) --memory $(EQUIV_MEMORY_GB)
