# Release 1.5: the metal-only ECO on the routed release 1.4 database, included by the Makefile
# Stages under $(BUILD)/eco, one session and database each: 1_version, 2_status, 3_route,
# rlm_routed. Every cell of the start, fill included, stays where it stands.

ECO = $(BUILD)/eco
ECO_NETLIST = $(ECO)/reference.v
ECO_SCRIPTS = flow/eco
STATUS_TRIAL ?= 0
export ECO_START_ODB := $(START_ODB)
export ECO_START_DEF := $(START_DEF)
export ECO_NETLIST STATUS_TRIAL

$(ECO)/1_version.sha: $(START_ODB) FORCE
	$(call stamp,$(START_ODB) $(START_DEF) flow/common.tcl $(ECO_SCRIPTS)/version_move.tcl,$(PLATFORM_DIR)$(PERIOD_STAMP))

$(ECO)/1_version.odb: $(ECO)/1_version.sha
	ECO_OUTPUT=eco/1_version $(LAYOUT) $(ECO_SCRIPTS)/version_move.tcl > $(ECO)/1_version.log 2>&1 \
		|| { tail -20 $(ECO)/1_version.log; exit 1; }
	@grep '^eco:' $(ECO)/1_version.log || true

# A stage's stamp holds its input database, its script and the files that the script reads
define eco_stage
$(ECO)/$(2).sha: $(ECO)/$(1).odb FORCE
	$$(call stamp,$(ECO)/$(1).odb $(START_DEF) flow/common.tcl $(ECO_SCRIPTS)/$(3).tcl $(4) $(SDC_FILES),$(PLATFORM_DIR) TRIAL=$(STATUS_TRIAL)$(PERIOD_STAMP))

$(ECO)/$(2).odb: $(ECO)/$(2).sha
	ECO_INPUT=eco/$(1) ECO_OUTPUT=eco/$(2) $$(LAYOUT) $(ECO_SCRIPTS)/$(3).tcl > $(ECO)/$(2).log 2>&1 \
		|| { tail -20 $(ECO)/$(2).log; exit 1; }
	@grep '^eco:' $(ECO)/$(2).log || true
endef
$(eval $(call eco_stage,1_version,2_status,status,))
$(eval $(call eco_stage,2_status,3_route,route,$(ECO_SCRIPTS)/route_compare.py))
$(eval $(call eco_stage,3_route,rlm_routed,finish,$(ECO_SCRIPTS)/route_compare.py))

$(ECO)/rlm_routed.def $(ECO)/rlm_routed.v: $(ECO)/rlm_routed.odb ;

# Reference of sign-off's equiv check: the synthesized netlist of release 1.1, that the layout derives
# from, with the 18 SRAM clock gates, and with the units that the 1.4 and 1.5 RTL changed (the TAP,
# the register file and the dispatcher) as synthesis of the present RTL maps them. A fresh synthesis
# of the whole RTL restructures the mapping unit's multipliers and keeps another of two unobservable
# mantissa bits, which left registers undecided against the layout in release 1.3.
REFERENCE_UNITS = u_tap u_regfile u_dispatch
ECO_BASE_NETLIST = $(RELEASE_1_1_BUILD)/synth/rlm.v

$(ECO_BASE_NETLIST): release-1.1 ;

# The three units come from a synthesis of the whole block, as for the release, and not from the
# fresh flow's, which builds every unit apart.
ECO_SYNTH = $(ECO)/synth

$(ECO_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),LANES=$(LANES) SLVT=$(SYNTH_SLVT) APART=0$(PERIOD_STAMP))

$(ECO_SYNTH)/rlm.v: $(ECO_SYNTH)/inputs.sha
	printf '%s\n' $(RTL_FILES) > $(ECO_SYNTH)/files.f
	SYNTH_SLVT=$(SYNTH_SLVT) SYNTH_APART=0 $(SYNTHESIZE) $(ECO_SYNTH)/files.f constraints/rlm_func.sdc $(ECO_SYNTH) \
		> $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

$(ECO)/reference.v: $(ECO_BASE_NETLIST) $(ECO_SYNTH)/rlm.v flow/eco/reference_netlist.py
	mkdir -p $(ECO)
	python3 flow/eco/reference_netlist.py --base $(ECO_BASE_NETLIST) --synth $(ECO_SYNTH)/rlm.v \
		$(addprefix --unit ,$(REFERENCE_UNITS)) --out $@

# A metal-only change keeps every chain, so the chains keep the 1.4 order (that of 1.1)
$(ECO)/scan_chains.txt: $(START_CHAINS)
	mkdir -p $(ECO)
	cp $< $@

$(ECO)/gds.sha: $(ECO)/rlm_routed.odb FORCE
	$(call stamp,$(ECO)/rlm_routed.def flow/gds.py,$(PLATFORM_DIR)$(PERIOD_STAMP))

$(ECO)/rlm.gds: $(ECO)/gds.sha $(ECO)/scan_chains.txt
	python3 flow/gds.py --def $(ECO)/rlm_routed.def --platform $(PLATFORM_DIR) --out $@ \
		> $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

.PHONY: eco eco-gds eco-reference eco-paths
eco: $(ECO)/rlm_routed.odb
eco-gds: $(ECO)/rlm.gds
eco-reference: $(ECO)/reference.v

# Slack of the new and touched paths in the start layout and in the ECO's, side by side
PATHS_RESET_NET = $(shell sed -n 's/^eco: reset branch \([^ ]*\) .*/\1/p' $(ECO)/2_status.log)

eco-paths: $(ECO)/rlm_routed.odb
	PATHS_ODB=$(START_ODB) PATHS_SPEF=$(START_BUILD)/eco/rlm_routed.spef PATHS_OUT=$(ECO)/paths_start.tsv \
		PATHS_RESET_NET=$(PATHS_RESET_NET) $(LAYOUT) flow/eco/new_paths.tcl > $(ECO)/paths_start.log 2>&1 \
		|| { tail -20 $(ECO)/paths_start.log; exit 1; }
	PATHS_ODB=$(FINAL_ODB) PATHS_SPEF=$(ECO)/rlm_routed.spef PATHS_OUT=$(ECO)/paths_eco.tsv \
		PATHS_RESET_NET=$(PATHS_RESET_NET) $(LAYOUT) flow/eco/new_paths.tcl > $(ECO)/paths_eco.log 2>&1 \
		|| { tail -20 $(ECO)/paths_eco.log; exit 1; }
	python3 flow/eco/paths_table.py $(ECO)/paths_start.tsv $(ECO)/paths_eco.tsv
