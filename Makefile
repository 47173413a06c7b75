# Cervia-RLM: synthesis, floorplan and placement of rlm

NUM_THREADS ?= 8
LANES ?= 3
SYNTH_SLVT ?= 1
SYNTH_APART ?= 1
SYNTH_BORDERS ?=
BUILD ?= build/rlm
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/equiv.mk
include tools/scan.mk
include tools/handoff.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

export PLATFORM_DIR NUM_THREADS LANES FLOW_HOME SIMULATE

# Clock period of clk in func and bist (ps), which the constraints read from the environment for
# synthesis and every stage: 626 ps for release 2.0, 678 ps for the 1.x grade. A stamp takes the
# period only where it differs from 678 ps, so that the stamps of a 678 ps build stay as they were.
CLK_PERIOD ?= 626
ifeq ($(shell echo '$(CLK_PERIOD)' | grep -Ex '[1-9][0-9]*(\.[0-9]+)?'),)
$(error CLK_PERIOD must be a period in ps, such as 626, not '$(CLK_PERIOD)')
endif
export CLK_PERIOD
PERIOD_STAMP = $(if $(filter-out 678,$(CLK_PERIOD)), CLK_PERIOD=$(CLK_PERIOD))
export BUILD_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth/rlm.v
export FLOW_HOOKS := $(LAYOUT_HOOKS)
export FLOW_SLVT := $(SYNTH_SLVT)

PHONY_OWN = own-slvt own-spare-reach spare-list own-clock-slew own-macro-clocks clock-latency clock-nets own-tap own-xprop own-power own-power-workload own-scan own-chains own-check-faults integration-tables signoff
PHONY_HANDOFF = handoff handoff-check handoff-test
PHONY_RELEASE = release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 frozen check-bumps-start ir-one-feed
.PHONY: $(PHONY_OWN) $(PHONY_HANDOFF) $(PHONY_RELEASE) mutant-proofs length-mutants filter-config table-registers scan-paths unit-slack path-classes macro-legs all synth floorplan place cts route route-check check-bumps picture-routed gds own-checks stitch check-chains scan-shift picture check-floorplan early unit-tests xprop power-up function ci clean FORCE
all: place

# Content stamps
# A stage's stamp holds the hashes of its inputs and settings and is rewritten only when they
# change, so a stage is redone when an input's content changes, whatever its date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Releases 1.0 to 1.5
# A released layout is rebuilt from its commit's own files, in a tree of its own under build/,
# with the release's thread count (placement and routing repeat exactly only at a fixed count),
# and must equal the released layout, whose digest runs/release-1.X.digest holds. The sub-make
# gets a clean environment, so that no setting of this Makefile reaches the release's. A tree is
# laid out again only when its commit changes (tar -m dates its files now, not at the commit).
# Release 1.0 is the flow's layout of its RTL, release 1.1 the functional ECO on the routed 1.0
# database, release 1.2 the clock ECO on the routed 1.1 database, release 1.3 the macro clock
# gating ECO on the routed 1.2 database, release 1.4 the spare-cell ECO on the routed 1.3 database,
# release 1.5 the metal-only ECO on the routed 1.4 database. Release 2.0 is a new layout (below),
# whose ports, pins, pin order and outline sign-off holds against the routed 1.5 DEF.
RELEASE_1_0_COMMIT = 3bc8575c6f4bf101a4660e0b3d2460c21177ff7e
RELEASE_1_1_COMMIT = 5b8823a7b755ff1945ff9abeb07552bef1bf0021
RELEASE_1_2_COMMIT = 22346c80ec69fc8144a52fd417c9a2001d0c259a
RELEASE_1_3_COMMIT = ff03c5d12be6500f6a19f99d0908fd4611891e43
RELEASE_1_4_COMMIT = 1f5e235ce6f800358fa900c1e3e8c7ca8865f5bc
RELEASE_1_5_COMMIT = 53c1f30abe3a3c3a9203055d394dd54d7296e66c
RELEASE_THREADS = 8
RELEASE_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR -u NETLIST -u FLOW_HOOKS -u FLOW_SLVT \
	-u NUM_THREADS -u LANES -u CLK_PERIOD -u PLACE_REGIONS -u ECO_START_ODB -u ECO_START_DEF -u ECO_NETLIST
RELEASE_1_0_BUILD = build/rel-1.0/src/build/rlm
RELEASE_1_1_BUILD = build/rel-1.1/src/build/rlm
RELEASE_1_2_BUILD = build/rel-1.2/src/build/rlm
RELEASE_1_3_BUILD = build/rel-1.3/src/build/rlm
RELEASE_1_4_BUILD = build/rel-1.4/src/build/rlm
RELEASE_1_5_BUILD = build/rel-1.5/src/build/rlm

define release_tree
build/rel-$(1)/commit.sha: FORCE
	@git cat-file -e $(2)^{commit} 2>/dev/null \
		|| { echo "release $(1): commit $(2) is not in this clone's history"; exit 1; }
	$$(call stamp,/dev/null,$(2))

build/rel-$(1)/src/Makefile: build/rel-$(1)/commit.sha
	rm -rf build/rel-$(1)/src
	mkdir -p build/rel-$(1)/src
	git archive $(2) | tar -x -m -C build/rel-$(1)/src
endef
$(eval $(call release_tree,1.0,$(RELEASE_1_0_COMMIT)))
$(eval $(call release_tree,1.1,$(RELEASE_1_1_COMMIT)))
$(eval $(call release_tree,1.2,$(RELEASE_1_2_COMMIT)))
$(eval $(call release_tree,1.3,$(RELEASE_1_3_COMMIT)))
$(eval $(call release_tree,1.4,$(RELEASE_1_4_COMMIT)))
$(eval $(call release_tree,1.5,$(RELEASE_1_5_COMMIT)))

release-1.0: build/rel-1.0/src/Makefile
	cd build/rel-1.0/src && $(RELEASE_ENV) $(MAKE) gds NUM_THREADS=$(RELEASE_THREADS)
	python3 flow/layout_digest.py $(RELEASE_1_0_BUILD) --check runs/release-1.0.digest

# Each ECO release's Makefile takes the build that its ECO starts from as START_BUILD
release-1.1: release-1.0 build/rel-1.1/src/Makefile
	cd build/rel-1.1/src && $(RELEASE_ENV) $(MAKE) eco-gds NUM_THREADS=$(RELEASE_THREADS) \
		START_BUILD=$(abspath $(RELEASE_1_0_BUILD))
	python3 flow/layout_digest.py $(RELEASE_1_1_BUILD) --folder eco --check runs/release-1.1.digest

release-1.2: release-1.1 build/rel-1.2/src/Makefile
	cd build/rel-1.2/src && $(RELEASE_ENV) $(MAKE) eco-gds NUM_THREADS=$(RELEASE_THREADS) \
		START_BUILD=$(abspath $(RELEASE_1_1_BUILD))
	python3 flow/layout_digest.py $(RELEASE_1_2_BUILD) --folder eco --check runs/release-1.2.digest

release-1.3: release-1.2 build/rel-1.3/src/Makefile
	cd build/rel-1.3/src && $(RELEASE_ENV) $(MAKE) eco-gds NUM_THREADS=$(RELEASE_THREADS) \
		START_BUILD=$(abspath $(RELEASE_1_2_BUILD))
	python3 flow/layout_digest.py $(RELEASE_1_3_BUILD) --folder eco --check runs/release-1.3.digest

release-1.4: release-1.3 build/rel-1.4/src/Makefile
	cd build/rel-1.4/src && $(RELEASE_ENV) $(MAKE) eco-gds NUM_THREADS=$(RELEASE_THREADS) \
		START_BUILD=$(abspath $(RELEASE_1_3_BUILD))
	python3 flow/layout_digest.py $(RELEASE_1_4_BUILD) --folder eco --check runs/release-1.4.digest

release-1.5: release-1.4 build/rel-1.5/src/Makefile
	cd build/rel-1.5/src && $(RELEASE_ENV) $(MAKE) eco-gds NUM_THREADS=$(RELEASE_THREADS) \
		START_BUILD=$(abspath $(RELEASE_1_4_BUILD))
	python3 flow/layout_digest.py $(RELEASE_1_5_BUILD) --folder eco --check runs/release-1.5.digest

# Synthesis
# The units are built apart (SYNTH_APART=1), so that a unit whose RTL is unchanged keeps its netlist.
# SYNTH_BORDERS=FILE takes the units' port times from an earlier synthesis's borders.txt, so that
# two RTLs that differ in one unit give the others the same netlist.
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SYNTH_BORDERS),LANES=$(LANES) SLVT=$(SYNTH_SLVT) APART=$(SYNTH_APART) BORDERS=$(SYNTH_BORDERS)$(PERIOD_STAMP))

$(BUILD)/synth/files.f: $(BUILD)/synth/inputs.sha
	printf '%s\n' $(RTL_FILES) > $@

$(BUILD)/synth/rlm.v: $(BUILD)/synth/inputs.sha $(BUILD)/synth/files.f
	SYNTH_SLVT=$(SYNTH_SLVT) SYNTH_APART=$(SYNTH_APART) SYNTH_BORDERS=$(SYNTH_BORDERS) \
		$(SYNTHESIZE) $(BUILD)/synth/files.f constraints/rlm_func.sdc $(BUILD)/synth \
		> $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@cat $(BUILD)/synth/units.txt

synth: $(BUILD)/synth/rlm.v

# Floorplan: outline, scan flops, macros, taps, grid and pins, one session and database each
floorplan_script = flow/$(word 2,$(subst _, ,$(1))).tcl

$(BUILD)/floorplan/1_floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/common.tcl flow/floorplan.tcl,$(PLATFORM_DIR)$(PERIOD_STAMP))

$(BUILD)/floorplan/1_floorplan.odb: $(BUILD)/floorplan/1_floorplan.sha
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/1_floorplan.log 2>&1 \
		|| { tail -20 $(BUILD)/floorplan/1_floorplan.log; exit 1; }

define floorplan_stage
$(BUILD)/floorplan/$(2).sha: $(BUILD)/floorplan/$(1).odb FORCE
	$$(call stamp,$(BUILD)/floorplan/$(1).odb flow/common.tcl $(call floorplan_script,$(2)) $(wildcard $(LAYOUT_HOOKS)/*.tcl),$(PLATFORM_DIR)$(PERIOD_STAMP))

$(BUILD)/floorplan/$(2).odb: $(BUILD)/floorplan/$(2).sha
	$$(LAYOUT) $(call floorplan_script,$(2)) > $(BUILD)/floorplan/$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/floorplan/$(2).log; exit 1; }
endef
$(eval $(call floorplan_stage,1_floorplan,2_scan))
$(eval $(call floorplan_stage,2_scan,3_macros))
$(eval $(call floorplan_stage,3_macros,4_taps))
$(eval $(call floorplan_stage,4_taps,5_pdn))
$(eval $(call floorplan_stage,5_pdn,6_pins))

floorplan: $(BUILD)/floorplan/6_pins.odb

# Placement, timed in the functional and BIST modes
# PLACE_REGIONS=FILE places each unit that the file names within its boxes (flow/unit_regions.tsv
# holds squares of the fresh 1.4 layout). It is off by default, because with it the units of the 1.4
# and 1.5 RTLs differed by more than without it (1 of 12 within 3 ps after the hold ECO, against 4)
# and the block lost 14.2 and 9.5 ps of func setup. The stamp takes it only where it is set.
PLACE_REGIONS ?=
export PLACE_REGIONS
REGIONS_STAMP = $(if $(PLACE_REGIONS), REGIONS=$(PLACE_REGIONS))

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/6_pins.odb FORCE
	$(call stamp,$(BUILD)/floorplan/6_pins.odb flow/common.tcl flow/vt_recovery.tcl flow/place.tcl flow/port_place.tcl flow/spares.tcl flow/spare_mix.tsv $(SDC_FILES) $(PLACE_REGIONS) $(wildcard $(LAYOUT_HOOKS)/*.tcl),$(PLATFORM_DIR) SLVT=$(SYNTH_SLVT)$(PERIOD_STAMP)$(REGIONS_STAMP))

$(BUILD)/place/rlm_placed.def: $(BUILD)/place/inputs.sha
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -20 $(BUILD)/place/place.log; exit 1; }
	@grep '^vt:' $(BUILD)/place/place.log
	@cat $(BUILD)/place/timing.txt

place: $(BUILD)/place/rlm_placed.def

$(BUILD)/place/rlm_placed.v: $(BUILD)/place/rlm_placed.def ;

# Scan chains, stitched in placement order
$(BUILD)/place/stitch.sha: $(BUILD)/place/rlm_placed.def FORCE
	$(call stamp,$(BUILD)/place/rlm_placed.odb flow/common.tcl flow/stitch.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl),$(PLATFORM_DIR)$(PERIOD_STAMP))

$(BUILD)/place/rlm_stitched.def: $(BUILD)/place/stitch.sha
	$(LAYOUT) flow/stitch.tcl > $(BUILD)/place/stitch.log 2>&1 || { tail -20 $(BUILD)/place/stitch.log; exit 1; }
	@grep '^stitch:' $(BUILD)/place/stitch.log

$(BUILD)/place/rlm_stitched.v $(BUILD)/place/scan_chains.txt: $(BUILD)/place/rlm_stitched.def ;

stitch: $(BUILD)/place/rlm_stitched.def

check-chains: $(BUILD)/place/rlm_stitched.def
	python3 flow/check_chains.py --def $< --platform $(PLATFORM_DIR) --chains $(BUILD)/place/scan_chains.txt

scan-shift: $(BUILD)/place/rlm_stitched.def
	VERILATE="$(SCAN_VERILATE)" sh tests/scan/run.sh $(BUILD)/place/rlm_stitched.v $(BUILD)/place/scan_chains.txt $(BUILD)/scan_shift

# Clock tree, routing, hold ECO and GDS
$(BUILD)/cts/inputs.sha: $(BUILD)/place/rlm_stitched.def FORCE
	$(call stamp,$(BUILD)/place/rlm_stitched.odb flow/common.tcl flow/vt_recovery.tcl flow/cts.tcl flow/port_hold.tcl $(SDC_FILES) $(wildcard $(LAYOUT_HOOKS)/*.tcl),$(PLATFORM_DIR) SLVT=$(SYNTH_SLVT)$(PERIOD_STAMP))

$(BUILD)/cts/rlm_cts.odb: $(BUILD)/cts/inputs.sha
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	@grep '^vt:' $(BUILD)/cts/cts.log
	@cat $(BUILD)/cts/timing.txt

cts: $(BUILD)/cts/rlm_cts.odb

$(BUILD)/route/inputs.sha: $(BUILD)/cts/rlm_cts.odb FORCE
	$(call stamp,$(BUILD)/cts/rlm_cts.odb flow/common.tcl flow/vt_recovery.tcl flow/route.tcl $(SDC_FILES) $(wildcard $(LAYOUT_HOOKS)/*.tcl),$(PLATFORM_DIR) SLVT=$(SYNTH_SLVT)$(PERIOD_STAMP))

$(BUILD)/route/rlm_detailed.def: $(BUILD)/route/inputs.sha
	$(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -20 $(BUILD)/route/route.log; exit 1; }
	@cat $(BUILD)/route/timing_detailed.txt

# Hold ECO on the routed database, which gives the routed views
$(BUILD)/route/eco.sha: $(BUILD)/route/rlm_detailed.def FORCE
	$(call stamp,$(BUILD)/route/rlm_detailed.def flow/common.tcl flow/vt_recovery.tcl flow/eco.tcl $(SDC_FILES) $(wildcard $(LAYOUT_HOOKS)/*.tcl),$(PLATFORM_DIR) SLVT=$(SYNTH_SLVT)$(PERIOD_STAMP))

$(BUILD)/route/rlm_routed.def: $(BUILD)/route/eco.sha
	$(LAYOUT) flow/eco.tcl > $(BUILD)/route/eco.log 2>&1 || { tail -20 $(BUILD)/route/eco.log; exit 1; }
	@grep -E '^(eco|vt):' $(BUILD)/route/eco.log
	@cat $(BUILD)/route/timing.txt

$(BUILD)/route/rlm_routed.v $(BUILD)/route/rlm_routed.odb: $(BUILD)/route/rlm_routed.def ;

route: $(BUILD)/route/rlm_routed.def

$(BUILD)/final/inputs.sha: $(BUILD)/route/rlm_routed.def FORCE
	$(call stamp,$(BUILD)/route/rlm_routed.def flow/gds.py,$(PLATFORM_DIR)$(PERIOD_STAMP))

$(BUILD)/final/rlm.gds: $(BUILD)/final/inputs.sha
	python3 flow/gds.py --def $(BUILD)/route/rlm_routed.def --platform $(PLATFORM_DIR) --out $@ \
		> $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }

gds: $(BUILD)/final/rlm.gds

# Route check: connectivity of the routed database, then slack and router markers against the
# open items of signoff/pending
route-check: $(BUILD)/route/rlm_routed.def
	$(LAYOUT) flow/route_checks.tcl > $(BUILD)/route/route_checks.log 2>&1 || { tail -20 $(BUILD)/route/route_checks.log; exit 1; }
	python3 flow/check_route.py --route $(BUILD)/route --pending signoff/pending

# Worst paths through the indication port, for the run record
port-paths: $(BUILD)/route/rlm_routed.def
	$(LAYOUT) flow/port_paths.tcl > $(BUILD)/route/port_paths.log 2>&1 || { tail -20 $(BUILD)/route/port_paths.log; exit 1; }
	@grep -E '^(Startpoint|Endpoint|Corner)|slack' $(BUILD)/route/port_paths.txt | head -12

# Worst setup slack of each unit at SS, after the clock trees (UNIT_SLACK_STAGE=cts) or after the
# hold ECO (route). It reads the stage as it stands in BUILD and builds nothing, so that layouts
# made from other commits can be compared.
UNIT_SLACK_STAGE ?= route

# scan_en in capture and the TAP outputs, setup and hold at SS and FF on the routed layout
scan-paths:
	$(LAYOUT) flow/scan_paths.tcl > $(BUILD)/route/scan_paths.txt 2>&1 || { tail -20 $(BUILD)/route/scan_paths.txt; exit 1; }
	@grep -E '^(Corner|Startpoint|Endpoint)|slack' $(BUILD)/route/scan_paths.txt

unit-slack:
	UNIT_SLACK_STAGE=$(UNIT_SLACK_STAGE) $(LAYOUT) flow/unit_slack.tcl > $(BUILD)/$(UNIT_SLACK_STAGE)/unit_slack.log 2>&1 \
		|| { tail -20 $(BUILD)/$(UNIT_SLACK_STAGE)/unit_slack.log; exit 1; }
	@cat $(BUILD)/$(UNIT_SLACK_STAGE)/unit_slack.txt

# Worst setup slack at SS and failing endpoints of each path class for release 2.0, on a placed
# database, or with CLASSES_TREE=1 on one with its clock trees (and CLASSES_SPEF if routed)
CLASSES_LAYOUT ?= $(BUILD)/place/rlm_placed.odb
CLASSES_SPEF ?=
CLASSES_TREE ?= 0
CLASSES_OUT ?= $(BUILD)/classes/placed.tsv

path-classes:
	mkdir -p $(dir $(CLASSES_OUT))
	CLASSES_LAYOUT=$(CLASSES_LAYOUT) CLASSES_SPEF=$(CLASSES_SPEF) CLASSES_TREE=$(CLASSES_TREE) CLASSES_OUT=$(CLASSES_OUT) \
		$(LAYOUT) flow/path_classes.tcl > $(basename $(CLASSES_OUT)).log 2>&1 || { tail -20 $(basename $(CLASSES_OUT)).log; exit 1; }
	python3 flow/path_classes.py --column '$(CLK_PERIOD) ps=$(CLASSES_OUT)'
	$(if $(filter 1,$(CLASSES_TREE)),python3 flow/path_classes.py --ports $(basename $(CLASSES_OUT))_ports.tsv)

# Setup at SS and hold at FF of every macro input pin on both legs of its BIST mux, on a database
# with its clock trees (and LEGS_SPEF if routed). Fails where a leg holds less than LEGS_HOLD_FLOOR.
LEGS_LAYOUT ?= $(BUILD)/cts/rlm_cts.odb
LEGS_SPEF ?=
LEGS_OUT ?= $(BUILD)/classes/macro_legs.tsv
LEGS_HOLD_FLOOR ?= 6

macro-legs:
	mkdir -p $(dir $(LEGS_OUT))
	LEGS_LAYOUT=$(LEGS_LAYOUT) LEGS_SPEF=$(LEGS_SPEF) LEGS_OUT=$(LEGS_OUT) \
		$(LAYOUT) flow/macro_legs.tcl > $(basename $(LEGS_OUT)).log 2>&1 || { tail -20 $(basename $(LEGS_OUT)).log; exit 1; }
	python3 flow/macro_legs.py $(LEGS_OUT) --hold-floor $(LEGS_HOLD_FLOOR)

# The present layout: release 2.0, the flow above from synthesis to the hold ECO and the GDS. The
# chains keep their stitched order through the tree and routing.
FINAL_ODB = $(BUILD)/route/rlm_routed.odb
FINAL_DEF = $(BUILD)/route/rlm_routed.def
FINAL_NETLIST = $(BUILD)/route/rlm_routed.v
FINAL_GDS = $(BUILD)/final/rlm.gds
FINAL_CHAINS = $(BUILD)/place/scan_chains.txt

# Own checks on the finished layout; own-power reads the whole sign-off's report
OWN_DEF ?= $(FINAL_DEF)
OWN_ODB ?= $(FINAL_ODB)
OWN_NETLIST ?= $(FINAL_NETLIST)
OWN_CHAINS ?= $(FINAL_CHAINS)
OWN_SYNTH ?= $(NETLIST)
OWN_REPORT ?= build/signoff/rlm/report.json
OWN_BUILD = $(BUILD)/own_checks

own-checks: own-slvt own-spare-reach own-clock-slew own-macro-clocks own-tap own-xprop own-power own-power-workload own-scan own-chains

own-slvt:
	python3 checks/slvt_util.py --def $(OWN_DEF) --platform $(PLATFORM_DIR) --netlist $(OWN_SYNTH)

# Every placed standard cell within 25 um of a complete spare group, or as far as the open item of
# signoff/pending allows
own-spare-reach:
	python3 checks/spare_reach.py --def $(OWN_DEF) --platform $(PLATFORM_DIR) --pending signoff/pending

own-clock-slew:
	LAYOUT="$(LAYOUT)" python3 checks/clock_slew.py --layout $(OWN_ODB) --platform $(PLATFORM_DIR) --work $(OWN_BUILD)/clock_slew

# Each SRAM's clock arrival, and slew at every pin of its clock path, at SS and FF. The paths must
# read under 50 ps at SS.
own-macro-clocks:
	mkdir -p $(OWN_BUILD)/macro_clocks
	for corner in SS FF; do \
		limit=$$([ $$corner = SS ] && echo 50 || echo 55); \
		MACRO_CLOCKS_LAYOUT=$(abspath $(OWN_ODB)) MACRO_CLOCKS_CORNER=$$corner MACRO_CLOCKS_LIMIT=$$limit \
			MACRO_CLOCKS_OUT=$(abspath $(OWN_BUILD))/macro_clocks/$$corner.tsv $(LAYOUT) flow/macro_clocks.tcl \
			> $(OWN_BUILD)/macro_clocks/$$corner.log 2>&1 || { tail -5 $(OWN_BUILD)/macro_clocks/$$corner.log; exit 1; }; \
		grep '^macro clocks:' $(OWN_BUILD)/macro_clocks/$$corner.log; \
	done

# Insertion delay and skew of each clock at every register and SRAM clock pin, by mode at SS and
# FF, and each clock net's driver, loads, wires and worst slew, for the run records
clock-latency:
	mkdir -p $(OWN_BUILD)/clock_latency
	CLOCK_LATENCY_LAYOUT=$(abspath $(OWN_ODB)) CLOCK_LATENCY_TABLE=$(abspath $(OWN_BUILD))/clock_latency/latency.tsv \
		CLOCK_LATENCY_PINS=$(abspath $(OWN_BUILD))/clock_latency/pins.tsv $(LAYOUT) flow/clock_latency.tcl \
		> $(OWN_BUILD)/clock_latency/latency.log 2>&1 || { tail -20 $(OWN_BUILD)/clock_latency/latency.log; exit 1; }
	@grep -E '^(func|bist|shift|capture)_' $(OWN_BUILD)/clock_latency/latency.log

clock-nets:
	mkdir -p $(OWN_BUILD)/clock_nets
	CLOCK_NETS_LAYOUT=$(abspath $(OWN_ODB)) CLOCK_NETS_SPEF=$(abspath $(OWN_BUILD))/clock_nets/layout.spef \
		CLOCK_NETS_OUT=$(abspath $(OWN_BUILD))/clock_nets/nets.tsv $(LAYOUT) flow/clock_nets.tcl \
		> $(OWN_BUILD)/clock_nets/nets.log 2>&1 || { tail -20 $(OWN_BUILD)/clock_nets/nets.log; exit 1; }
	@echo "$(OWN_BUILD)/clock_nets/nets.tsv and nets_pins.tsv written"

# The TAP sequence and a ring read of STATUS on the routed netlist, which must read the release's version
# TAP_VERSION in IDCODE [31:28] and STATUS [15:12], by default the bench's setting in design.json
TAP_VERSION ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["defines"]["RELEASE_VERSION"])')

own-tap:
	VERILATE="$(SCAN_VERILATE)" sh checks/tap_gate_sim.sh $(OWN_NETLIST) $(OWN_BUILD)/tap_gate $(TAP_VERSION)

own-xprop:
	mkdir -p $(OWN_BUILD)
	XPROP_BUILD=$(OWN_BUILD)/xprop $(XPROP_NETLIST) $(OWN_NETLIST) > $(OWN_BUILD)/xprop.log 2>&1 || { tail -20 $(OWN_BUILD)/xprop.log; exit 1; }
	@tail -1 $(OWN_BUILD)/xprop.log

own-power:
	python3 checks/power_peak.py $(OWN_REPORT)

# Workload power: sign-off's power less the configured macro_mw of each macro instance, and each
# macro group against the specification's expected figure
OWN_CONFIG ?= signoff/rlm.toml
own-power-workload:
	python3 checks/power_workload.py $(OWN_REPORT) --instances $(dir $(OWN_REPORT))power/instances.tsv \
		--config $(OWN_CONFIG) --expected tests/power/expected_power.tsv

# The chains keep their stitched order through the tree and routing, which add buffers on SI
own-scan:
	VERILATE="$(SCAN_VERILATE)" sh tests/scan/run.sh $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_BUILD)/scan_shift

own-chains:
	python3 flow/check_chains.py --def $(OWN_DEF) --platform $(PLATFORM_DIR) --chains $(OWN_CHAINS)

# The own checks that need the finished layout, each on a broken copy of it, must fail there
FAULTS_BUILD ?= $(BUILD)/check_faults

own-check-faults:
	VERILATE="$(SCAN_VERILATE)" XPROP_NETLIST="$(XPROP_NETLIST)" LAYOUT="$(LAYOUT)" sh tests/unit/own_checks/faults.sh \
		$(OWN_NETLIST) $(OWN_CHAINS) $(OWN_ODB) $(FAULTS_BUILD) $(OWN_DEF)

# Pin and clock tables of the integration notes, from the routed database of the run named by
# INTEGRATION_RUN and the parasitics that sign-off extracted from it
INTEGRATION_SPEF ?= build/signoff/rlm/parasitics/{corner}.spef
INTEGRATION_LAYOUT ?= release 2.0

integration-tables:
	python3 flow/integration_tables.py --layout $(OWN_ODB) --spef '$(INTEGRATION_SPEF)' --run '$(INTEGRATION_RUN)' \
		--layout-name '$(INTEGRATION_LAYOUT)' \
		--tool "$(LAYOUT)" --platform $(PLATFORM_DIR) --work $(BUILD)/integration --out doc/generated

# Spare list of the present layout, with each group's region, for the integration notes and the
# hand-off views. The flow places the groups before the logic, and no change has taken a spare yet.
SPARE_POINTS ?= $(BUILD)/place/spare_points.tsv

spare-list: $(FINAL_DEF)
	python3 flow/spare_list.py --def $(FINAL_DEF) --points $(SPARE_POINTS) \
		--platform $(PLATFORM_DIR) --tsv $(BUILD)/route/rlm_spares.tsv --rst doc/generated/spares.rst

# Whole sign-off from a clean build, then the own checks (SIGNOFF_ARGS=--record renews the record).
# The frozen check reads the routed 1.5 DEF, so release 1.5 is rebuilt first.
SIGNOFF_ARGS ?=
signoff: $(FINAL_GDS) $(NETLIST) release-1.5
	signoff run signoff/rlm.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS)
	$(MAKE) -k own-checks

# Checks and pictures of the placed design
check-floorplan: $(BUILD)/place/rlm_placed.def
	python3 flow/check_floorplan.py --def $< --platform $(PLATFORM_DIR) --flow flow --netlist $(NETLIST)

# The committed bump feed points must follow the floorplan's straps
check-bumps: $(BUILD)/floorplan/6_pins.odb
	python3 flow/bumps.py --def $(BUILD)/floorplan/6_pins.def --out $(BUILD)/floorplan/rlm_bumps.toml
	cmp $(BUILD)/floorplan/rlm_bumps.toml signoff/rlm_bumps.toml

picture: $(BUILD)/place/rlm_placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=runs/rlm_placed.png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

picture-routed: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=runs/rlm_routed.png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/route/picture.log 2>&1

early: $(BUILD)/place/rlm_stitched.def
	signoff run signoff/rlm.toml --early $< -j $(NUM_THREADS)

# Hand-off views
# Every view comes from the released routed database, with its DEF, GDS and chain order (or from
# the files given in HANDOFF_SRC_ODB, _DEF, _GDS and _CHAINS). Nothing here is
# committed.
HANDOFF_SRC_ODB ?= $(FINAL_ODB)
HANDOFF_SRC_DEF ?= $(FINAL_DEF)
HANDOFF_SRC_GDS ?= $(FINAL_GDS)
HANDOFF_SRC_CHAINS ?= $(FINAL_CHAINS)
HANDOFF_SRC_POINTS ?= $(SPARE_POINTS)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work/views
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func bist shift capture
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_DIR)/rlm.odb \
	HANDOFF_DEF=$(HANDOFF_DIR)/rlm.def

$(PHONY_HANDOFF): NUM_THREADS = $(HANDOFF_THREADS)

# Constraints and models take one session for each mode and corner, because in a session with all
# four modes the clock arrivals came out wrong for all but the first. A corner's model reads its
# functional constraints, so they come first.
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_SRC_ODB) $(HANDOFF_DIR)/rlm.odb
	cp $(HANDOFF_SRC_DEF) $(HANDOFF_DIR)/rlm.def
	cp $(HANDOFF_SRC_GDS) $(HANDOFF_DIR)/rlm.gds
	cp $(HANDOFF_SRC_CHAINS) $(HANDOFF_DIR)/rlm_scan_chains.txt
	python3 flow/spare_list.py --def $(HANDOFF_DIR)/rlm.def --points $(HANDOFF_SRC_POINTS) \
		--platform $(PLATFORM_DIR) \
		--tsv $(HANDOFF_DIR)/rlm_spares.tsv --rst $(HANDOFF_WORK)/rlm_spares.rst
	$(HANDOFF_ENV) $(LAYOUT) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	python3 flow/handoff_lef.py --abstract $(HANDOFF_WORK)/rlm_abstract.lef --def $(HANDOFF_DIR)/rlm.def \
		--tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(HANDOFF_DIR)/rlm.lef
	$(HANDOFF_ENV) $(EXTRACT) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
		for view in $(HANDOFF_MODES) liberty; do \
			log=$(HANDOFF_WORK)/timing_$${view}_$$corner.log; \
			HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view $(HANDOFF_ENV) $(LAYOUT) flow/handoff_timing.tcl \
				> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		done; \
	done
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF_DIR)

# Read-back of the views in fresh sessions: ports, outline, test top and timing
handoff-check:
	LAYOUT="$(LAYOUT)" python3 checks/handoff_readback.py --views $(HANDOFF_DIR) --platform $(PLATFORM_DIR) \
		--work $(HANDOFF_WORK)/readback

# The read-back must fail on broken copies of the views; it needs make handoff first
handoff-test:
	LAYOUT="$(LAYOUT)" HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)/test bash tests/unit/handoff/bad_views.sh

# Unit tests, the four-state reset check and the function checks of sign-off
UNIT_TESTS = $(wildcard tests/unit/*/run.sh)

unit-tests:
	@for test in $(UNIT_TESTS); do echo "== $$test"; XPROP="$(XPROP)" bash $$test > $(BUILD)/unit_$$(basename $$(dirname $$test)).log 2>&1 \
		|| { tail -20 $(BUILD)/unit_$$(basename $$(dirname $$test)).log; exit 1; }; tail -1 $(BUILD)/unit_$$(basename $$(dirname $$test)).log; done

# The evaluation filter's unit test of configuration loads and average extremes, also one of the
# unit tests; FILTER_RTL names another RTL folder to run it on
filter-config:
	bash tests/unit/eval_filter_config/run.sh

# The table registers at the ports of rlm, also one of the unit tests: both data halves in either
# order, read back and through both tables, and a broken copy of the register file that must fail
table-registers:
	bash tests/unit/table_registers/run.sh

# Sequential equivalence proofs of the surviving mutants 8, 91, 97 and 32 at their units' ports, each
# also run on a mutant that the bench kills, where it must fail
PROVED_MUTANTS = 8 91 97 32

mutant-proofs:
	@for mutant in $(PROVED_MUTANTS); do \
		for mode in "" --killed; do \
			echo "== mutant $$mutant $$mode"; \
			BUILD_DIR=$(abspath $(BUILD))/proofs/mutants tests/proofs/mutants/mutant$$mutant/run.sh $$mode \
				> $(BUILD)/proofs_mutant$$mutant$$mode.log 2>&1 || { tail -20 $(BUILD)/proofs_mutant$$mutant$$mode.log; exit 1; }; \
			tail -1 $(BUILD)/proofs_mutant$$mutant$$mode.log; \
		done; \
	done

# The hand-made mutants of release 1.5's STATUS logic, each of which the bench must kill, and the
# bench built with its release version changed or left out
length-mutants:
	VERILATE="$(SCAN_VERILATE)" sh tests/length/mutants.sh

xprop:
	$(XPROP) > $(BUILD)/xprop.log 2>&1 || { tail -20 $(BUILD)/xprop.log; exit 1; }
	@tail -2 $(BUILD)/xprop.log

# Power-up and single-domain resets from random start states, many seeds a case (tests/power_up)
# A run keeps a little more than one core busy, so three run side by side. POWER_UP_RTL runs the test
# on another folder of the RTL's files.
POWER_UP_SEEDS ?= 120
POWER_UP_JOBS ?= 3
POWER_UP_RTL ?= rtl

power-up:
	SIMULATE="$(SIMULATE)" START="$(call RANDOM_START,@SEED@,rlm)" SEEDS=$(POWER_UP_SEEDS) JOBS=$(POWER_UP_JOBS) \
		RTL=$(POWER_UP_RTL) OUT=$(BUILD)/power_up sh tests/power_up/run.sh

function:
	signoff run signoff/rlm.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out $(BUILD)/signoff_function

# Sign-off's frozen check alone: the ports, pins, pin order and outline of the routed 1.5 DEF
frozen: $(FINAL_GDS) release-1.5
	signoff run signoff/rlm.toml --only frozen -j $(NUM_THREADS) --out $(BUILD)/signoff_frozen

# IR drop with one feed point a bump
# The IR analysis assumes a 16 um pad under each bump that lands on the M9 straps of its rail. This
# runs sign-off's power and ir checks on the layout in IR_BUILD with each bump fed at one point
# instead, where its centre meets the nearest strap of its rail. The configuration is
# signoff/rlm.toml with that bump file in place of signoff/rlm_bumps.toml, and keeps the name rlm.
# A drop over the limit fails ir (exit 1), so the drop is printed from the report either way.
IR_BUILD ?= $(BUILD)
IR_ONE_FEED = $(BUILD)/ir_one_feed

ir-one-feed: release-1.0
	mkdir -p $(IR_ONE_FEED)
	python3 flow/bumps.py --def $(RELEASE_1_0_BUILD)/floorplan/6_pins.def --out $(IR_ONE_FEED)/rlm_bumps.toml --one-point
	sed 's|"signoff/rlm_bumps.toml"|"$(IR_ONE_FEED)/rlm_bumps.toml"|' signoff/rlm.toml > $(IR_ONE_FEED)/rlm.toml
	grep -q '"$(IR_ONE_FEED)/rlm_bumps.toml"' $(IR_ONE_FEED)/rlm.toml
	signoff run $(IR_ONE_FEED)/rlm.toml --only power,ir -j $(NUM_THREADS) -D build=$(IR_BUILD) \
		--out $(IR_ONE_FEED)/signoff || [ $$? -eq 1 ]
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
		items = {item["name"]: item["text"] for name in ("power", "ir") for item in checks[name]["items"]}; \
		[print(f"ir-one-feed: {key}: {items[key]}") for key in ("total", "drop/VDD", "drop/VSS")]' \
		$(IR_ONE_FEED)/signoff/report.json

# The grid is the 1.0 floorplan's, so the committed bump feed points must follow its straps
check-bumps-start: release-1.0
	mkdir -p $(BUILD)/bumps
	python3 flow/bumps.py --def $(RELEASE_1_0_BUILD)/floorplan/6_pins.def --out $(BUILD)/bumps/rlm_bumps.toml
	cmp $(BUILD)/bumps/rlm_bumps.toml signoff/rlm_bumps.toml

# Continuous integration: the README's test command. It rebuilds releases 1.0 to 1.5 from their
# commits, each held to its digest, and lays out release 2.0 from synthesis through the hold ECO.
# The route check fails on an open net, a router marker or a slack that signoff/pending does not
# list. The equivalence checker proves the synthesized and the routed netlist equal to the RTL.
ci:
	mkdir -p $(BUILD)
	$(MAKE) unit-tests
	$(MAKE) xprop
	$(MAKE) power-up
	$(MAKE) function
	$(MAKE) mutant-proofs
	$(MAKE) length-mutants
	$(MAKE) release-1.5
	$(MAKE) check-bumps-start
	$(MAKE) synth
	$(MAKE) check-floorplan
	$(MAKE) check-chains
	$(MAKE) early
	$(MAKE) gds
	$(MAKE) route-check
	$(MAKE) frozen
	$(MAKE) equiv
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_DIR=$(BUILD)/equiv_routed

clean:
	rm -rf $(BUILD)

FORCE:
