# Release 1.2: the clock ECO on the routed release 1.1 database, included by the Makefile
# Stages under $(BUILD)/eco, one session and database each: 1_tree, 2_repair, 3_route, rlm_routed.

ECO = $(BUILD)/eco
ECO_NETLIST = $(START_SYNTH)
ECO_SCRIPTS = flow/eco
export ECO_START_ODB := $(START_ODB)
export ECO_START_DEF := $(START_DEF)
export ECO_NETLIST

$(ECO)/1_tree.sha: $(START_ODB) FORCE
	$(call stamp,$(START_ODB) $(START_DEF) $(basename $(START_ODB)).spef flow/common.tcl $(ECO_SCRIPTS)/clock_tree.tcl $(SDC_FILES),$(PLATFORM_DIR))

$(ECO)/1_tree.odb: $(ECO)/1_tree.sha
	ECO_OUTPUT=eco/1_tree $(LAYOUT) $(ECO_SCRIPTS)/clock_tree.tcl > $(ECO)/1_tree.log 2>&1 \
		|| { tail -20 $(ECO)/1_tree.log; exit 1; }
	@grep '^eco:' $(ECO)/1_tree.log || true

define eco_stage
$(ECO)/$(2).sha: $(ECO)/$(1).odb FORCE
	$$(call stamp,$(ECO)/$(1).odb $(START_DEF) flow/common.tcl $(ECO_SCRIPTS)/$(3).tcl $(ECO_SCRIPTS)/route_compare.py $(SDC_FILES),$(PLATFORM_DIR) SLVT=$(SYNTH_SLVT))

$(ECO)/$(2).odb: $(ECO)/$(2).sha
	ECO_INPUT=eco/$(1) ECO_OUTPUT=eco/$(2) $$(LAYOUT) $(ECO_SCRIPTS)/$(3).tcl > $(ECO)/$(2).log 2>&1 \
		|| { tail -20 $(ECO)/$(2).log; exit 1; }
	@grep '^eco:' $(ECO)/$(2).log || true
endef
$(eval $(call eco_stage,1_tree,2_repair,repair))
$(eval $(call eco_stage,2_repair,3_route,route))
$(eval $(call eco_stage,3_route,rlm_routed,finish))

$(ECO)/rlm_routed.def $(ECO)/rlm_routed.v: $(ECO)/rlm_routed.odb ;

# The clock ECO adds buffers only, so the chains keep the 1.1 order
$(ECO)/scan_chains.txt: $(START_CHAINS)
	mkdir -p $(ECO)
	cp $< $@

$(ECO)/gds.sha: $(ECO)/rlm_routed.odb FORCE
	$(call stamp,$(ECO)/rlm_routed.def flow/gds.py,$(PLATFORM_DIR))

$(ECO)/rlm.gds: $(ECO)/gds.sha $(ECO)/scan_chains.txt
	python3 flow/gds.py --def $(ECO)/rlm_routed.def --platform $(PLATFORM_DIR) --out $@ \
		> $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

.PHONY: eco eco-gds
eco: $(ECO)/rlm_routed.odb
eco-gds: $(ECO)/rlm.gds
