# Release 1.3: the macro clock gating ECO on the routed release 1.2 database, included by the Makefile
# Stages under $(BUILD)/eco, one session and database each: 1_gates, 2_repair, 3_route, 4_tune,
# 5_route, rlm_routed.

ECO = $(BUILD)/eco
ECO_NETLIST = $(ECO)/reference.v
ECO_SCRIPTS = flow/eco
export ECO_START_ODB := $(START_ODB)
export ECO_START_DEF := $(START_DEF)
export ECO_NETLIST

$(ECO)/1_gates.sha: $(START_ODB) FORCE
	$(call stamp,$(START_ODB) $(START_DEF) flow/common.tcl $(ECO_SCRIPTS)/macro_gates.tcl,$(PLATFORM_DIR))

$(ECO)/1_gates.odb: $(ECO)/1_gates.sha
	ECO_OUTPUT=eco/1_gates $(LAYOUT) $(ECO_SCRIPTS)/macro_gates.tcl > $(ECO)/1_gates.log 2>&1 \
		|| { tail -20 $(ECO)/1_gates.log; exit 1; }
	@grep '^eco:' $(ECO)/1_gates.log || true

define eco_stage
$(ECO)/$(2).sha: $(ECO)/$(1).odb FORCE
	$$(call stamp,$(ECO)/$(1).odb $(START_DEF) flow/common.tcl $(ECO_SCRIPTS)/$(3).tcl $(ECO_SCRIPTS)/route_compare.py $(SDC_FILES),$(PLATFORM_DIR) SLVT=$(SYNTH_SLVT))

$(ECO)/$(2).odb: $(ECO)/$(2).sha
	ECO_INPUT=eco/$(1) ECO_OUTPUT=eco/$(2) $$(LAYOUT) $(ECO_SCRIPTS)/$(3).tcl > $(ECO)/$(2).log 2>&1 \
		|| { tail -20 $(ECO)/$(2).log; exit 1; }
	@grep '^eco:' $(ECO)/$(2).log || true
endef
$(eval $(call eco_stage,1_gates,2_repair,repair))
$(eval $(call eco_stage,2_repair,3_route,route))
$(eval $(call eco_stage,4_tune,5_route,route))
$(eval $(call eco_stage,5_route,rlm_routed,finish))

# The gates are sized again on the routed wires against the start layout's macro clocks
ECO_START_CLOCKS = $(ECO)/start_clocks
export ECO_START_CLOCKS

$(ECO_START_CLOCKS)/FF.tsv: $(ECO)/1_gates.sha flow/macro_clocks.tcl
	mkdir -p $(ECO_START_CLOCKS)
	for corner in SS FF; do \
		MACRO_CLOCKS_LAYOUT=$(abspath $(START_ODB)) MACRO_CLOCKS_CORNER=$$corner \
			MACRO_CLOCKS_OUT=$(abspath $(ECO_START_CLOCKS))/$$corner.tsv $(LAYOUT) flow/macro_clocks.tcl \
			> $(ECO_START_CLOCKS)/$$corner.log 2>&1 || { tail -5 $(ECO_START_CLOCKS)/$$corner.log; exit 1; }; \
	done

$(ECO)/4_tune.sha: $(ECO)/3_route.odb $(ECO_START_CLOCKS)/FF.tsv FORCE
	$(call stamp,$(ECO)/3_route.odb $(ECO_START_CLOCKS)/SS.tsv $(ECO_START_CLOCKS)/FF.tsv flow/common.tcl $(ECO_SCRIPTS)/tune.tcl $(ECO_SCRIPTS)/tune_pick.py constraints/rlm_func.sdc,$(PLATFORM_DIR))

$(ECO)/4_tune.odb: $(ECO)/4_tune.sha
	for step in SS FF; do \
		TUNE_STEP=$$step ECO_INPUT=eco/3_route ECO_OUTPUT=eco/4_tune $(LAYOUT) $(ECO_SCRIPTS)/tune.tcl \
			> $(ECO)/4_tune_$$step.log 2>&1 || { tail -20 $(ECO)/4_tune_$$step.log; exit 1; }; \
	done
	python3 $(ECO_SCRIPTS)/tune_pick.py --start $(ECO_START_CLOCKS) --sizes $(ECO)/4_tune --out $(ECO)/4_tune_sizes.txt
	TUNE_STEP=apply TUNE_SIZES=$(ECO)/4_tune_sizes.txt ECO_INPUT=eco/3_route ECO_OUTPUT=eco/4_tune \
		$(LAYOUT) $(ECO_SCRIPTS)/tune.tcl > $(ECO)/4_tune.log 2>&1 || { tail -20 $(ECO)/4_tune.log; exit 1; }
	@grep '^eco:' $(ECO)/4_tune.log || true

$(ECO)/rlm_routed.def $(ECO)/rlm_routed.v: $(ECO)/rlm_routed.odb ;

# Reference of sign-off's equiv check: the synthesized 1.1 netlist that the layout derives from, with
# the 18 SRAM clock gates as synthesis of the 1.3 RTL maps them. A fresh synthesis of the 1.3 RTL
# restructures the mapping unit's multipliers and keeps another of two unobservable mantissa bits,
# which left registers undecided against the layout.
ECO_BASE_NETLIST = $(RELEASE_1_1_BUILD)/synth/rlm.v

$(ECO_BASE_NETLIST): release-1.1 ;

$(ECO)/reference.v: $(ECO_BASE_NETLIST) $(BUILD)/synth/rlm.v flow/eco/reference_netlist.py
	mkdir -p $(ECO)
	python3 flow/eco/reference_netlist.py --base $(ECO_BASE_NETLIST) --synth $(BUILD)/synth/rlm.v --out $@

# The gates and buffers of the ECO join no chain, so the chains keep the 1.2 order (that of 1.1)
$(ECO)/scan_chains.txt: $(START_CHAINS)
	mkdir -p $(ECO)
	cp $< $@

$(ECO)/gds.sha: $(ECO)/rlm_routed.odb FORCE
	$(call stamp,$(ECO)/rlm_routed.def flow/gds.py,$(PLATFORM_DIR))

$(ECO)/rlm.gds: $(ECO)/gds.sha $(ECO)/scan_chains.txt
	python3 flow/gds.py --def $(ECO)/rlm_routed.def --platform $(PLATFORM_DIR) --out $@ \
		> $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

.PHONY: eco eco-gds eco-reference
eco: $(ECO)/rlm_routed.odb
eco-gds: $(ECO)/rlm.gds
eco-reference: $(ECO)/reference.v
