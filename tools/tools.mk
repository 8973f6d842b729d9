# TOOLS
SYNTH_EXE := gatesyn
LAYOUT_EXE := laypnr
OPENROAD_EXE := openroad
SIM_EXE := poppy

# Synthesis and layout run on a fixed number of threads, so that a run repeats exactly.
NUM_CORES ?= 8

# Layout steps source the hooks in this folder by name (flow/common/setup.tcl).
export HOOK_DIR := $(CURDIR)/tools/hooks
# Release 2.1 has a hook folder of its own, so that nothing that earlier releases read changes.
SI_HOOK_DIR := $(CURDIR)/tools/hooks_si

# SYNTHESIS
# $(call run_synth,LOG): the settings come from the environment (tools/synth.tcl).
define run_synth
$(SYNTH_EXE) tools/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
endef

# LAYOUT
# $(call run_layout,SCRIPT,LOG)
define run_layout
$(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# OPEN TOOLS
# $(call run_openroad,SCRIPT,LOG): OpenROAD reads DEF, never the layout tool's .odb.
openroad_cmd = QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit
define run_openroad
$(openroad_cmd) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# EQUIVALENCE
# $(call run_equiv,NETLIST,FOLDER,LOG): the reference and the proof run in tools/equiv.sh.
define run_equiv
tools/equiv.sh $(1) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# SIMULATION
# Four states and no delays. The cell models made from Liberty carry no time unit of their own.
sim_cmd = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(NUM_CORES)
# $(call sim_cmd_threads,N): the same on N threads, for runs and builds beside other jobs.
sim_cmd_threads = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(1) --build-threads $(1)
