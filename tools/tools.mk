# Tool commands of the flow, included by the Makefile

# Synthesis: gatesyn runs tools/synth.tcl with the file list, the SDC and the output folder, and keeps
# its run record beside the netlist.
SYNTHESIZE = gatesyn --run-record $(@D)/run.json tools/synth.tcl

# Layout: laypnr runs the OpenROAD scripts of flow/, one stage a session, with pinned threads.
LAYOUT = laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit
LAYOUT_HOOKS = tools/hooks

# Four-state reset check: poppy runs tb/xprop
XPROP = sh tools/xprop.sh

# Four-state reset check on a netlist
XPROP_NETLIST = sh tools/xprop_netlist.sh

# Simulation of a testbench: SIMULATE FILES.f TOP SEED [ARGS]. $(call RANDOM_START,SEED,MODULE)
# gives the arguments that start MODULE's flops and memories in a random two-state value from SEED.
SIMULATE = sh tools/sim.sh
RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
