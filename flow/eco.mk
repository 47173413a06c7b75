# Release 1.1: the functional ECO on the routed release 1.0 database, included by the Makefile
#
# Stages, one session and one database each, under $(BUILD)/eco:
#   1_logic   the logic change, taken from the 1.1 netlist by query against the start database
#   2_place   new cells in free sites, every start cell fixed; their clock and scan enable
#   3_scan    new flops stitched into the chains, removed ones taken out; chain order renewed
#   4_repair  timing repair by sizing and buffering, no start cell moved
#   5_route   incremental global and detailed routing of the nets that changed
#   rlm_routed  fill, supplies, the routed views and timing on extracted wires
# A stage is redone when the content of its inputs changes.

ECO = $(BUILD)/eco
ECO_NETLIST = $(BUILD)/synth/rlm.v
ECO_START_SYNTH = $(START_BUILD)/synth/rlm.v
ECO_SCRIPTS = flow/eco
export ECO_START_ODB := $(START_ODB)
export ECO_START_DEF := $(START_DEF)
export ECO_START_CHAINS := $(START_CHAINS)
export ECO_START_SYNTH
export ECO_NETLIST

# Stage 1 reads the start database, the 1.1 netlist and the patch that flow/eco/patch.py finds
$(ECO)/1_logic.sha: $(START_ODB) $(ECO_NETLIST) FORCE
	$(call stamp,$(START_ODB) $(START_CHAINS) $(ECO_NETLIST) $(ECO_START_SYNTH) flow/common.tcl $(ECO_SCRIPTS)/logic.tcl $(ECO_SCRIPTS)/patch.py,$(PLATFORM_DIR))

$(ECO)/1_logic.odb: $(ECO)/1_logic.sha
	$(LAYOUT) $(ECO_SCRIPTS)/logic.tcl > $(ECO)/1_logic.log 2>&1 || { tail -20 $(ECO)/1_logic.log; exit 1; }
	@grep '^eco:' $(ECO)/1_logic.log || true

define eco_stage
$(ECO)/$(2).sha: $(ECO)/$(1).odb FORCE
	$$(call stamp,$(ECO)/$(1).odb flow/common.tcl $(ECO_SCRIPTS)/$(3).tcl $(wildcard $(ECO_SCRIPTS)/$(3)_*.py) $(4) $(SDC_FILES),$(PLATFORM_DIR) SLVT=$(SYNTH_SLVT))

$(ECO)/$(2).odb: $(ECO)/$(2).sha
	$$(LAYOUT) $(ECO_SCRIPTS)/$(3).tcl > $(ECO)/$(2).log 2>&1 || { tail -20 $(ECO)/$(2).log; exit 1; }
	@grep '^eco:' $(ECO)/$(2).log || true
endef
$(eval $(call eco_stage,1_logic,2_place,place))
$(eval $(call eco_stage,2_place,3_scan,scan,$(ECO_SCRIPTS)/patch.py))
$(eval $(call eco_stage,3_scan,4_repair,repair,$(ECO_SCRIPTS)/route_compare.py))
$(eval $(call eco_stage,4_repair,5_route,route))
$(eval $(call eco_stage,5_route,rlm_routed,finish,$(ECO_SCRIPTS)/route_compare.py))

$(ECO)/rlm_routed.def $(ECO)/rlm_routed.v: $(ECO)/rlm_routed.odb ;

# The chain order is written by the scan stage; later stages keep it.
$(ECO)/scan_chains.txt: $(ECO)/3_scan.odb ;

$(ECO)/gds.sha: $(ECO)/rlm_routed.odb FORCE
	$(call stamp,$(ECO)/rlm_routed.def flow/gds.py,$(PLATFORM_DIR))

$(ECO)/rlm.gds: $(ECO)/gds.sha
	python3 flow/gds.py --def $(ECO)/rlm_routed.def --platform $(PLATFORM_DIR) --out $@ \
		> $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

.PHONY: eco eco-gds
eco: $(ECO)/rlm_routed.odb
eco-gds: $(ECO)/rlm.gds
