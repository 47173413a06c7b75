# Equivalence of the last netlist of the flow with the RTL, by eqcheck

EQUIV_NETLIST ?= $(BUILD)/synth/rlm.v
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200
EQUIV_MEMORY_GB ?= 8
EQUIV_CLOCKS = clk ring_clk tck
EQUIV_SCAN_OUTPUTS = scan_out

# Libraries
# Every Vt is read, since layout may take SLVT where synthesis did not, and the SRAM views give the
# macros that are compared at their pins.
EQUIV_LIBRARY_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
		$(firstword $(sort $(wildcard $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(EQUIV_LIBRARY_DIR)/$(macro).lib)

.PHONY: equiv

# EQUIV_INCONCLUSIVE_LISTED=1 lets make go on after eqcheck ends without an answer (exit 2), for a
# netlist whose undecided proof the README lists as a miss; a difference (exit 1) still fails.
EQUIV_INCONCLUSIVE_LISTED ?= 0

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder with the reference and the netlist copy one level below. Only exit 0 is a pass: a
# real difference can also end as 2 (no answer).
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top rlm -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv_job.py prepare --folder $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --top rlm \
		$(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) --constant scan_en=0 \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --hints $(EQUIV_STAGES) \
		--threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) --memory $(EQUIV_MEMORY_GB)
	(cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; \
		python3 tools/equiv_job.py summary --folder $(EQUIV_DIR); \
		if [ $$status -eq 2 ] && [ "$(EQUIV_INCONCLUSIVE_LISTED)" = 1 ]; then \
			echo "equiv: no answer, the listed miss of this netlist (README, Open): not a pass"; exit 0; fi; \
		exit $$status
