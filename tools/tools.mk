GATESYN ?= gatesyn
LAYPNR ?= laypnr

# synthesis: $(call synthesize,log)
synthesize = $(GATESYN) tools/synth.tcl > $(1) 2>&1

# layout stage: $(call layout,script,log); the stages after placement
# source the hook for options of the router's own
LAYOUT_HOOK = tools/layout_hook.tcl
layout = LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# four-state simulation, compiled and run at once:
# $(call simulate,file list,top,log,options)
POPPY ?= poppy
simulate = $(POPPY) sim -f $(1) --top $(2) $(4) > $(3) 2>&1

# routed netlists run on the kit's cell models, without their timing
GATE_SIM_OPTIONS = -nospecify

# thread caps of a simulation run
SIM_THREAD_OPTIONS = --threads $(THREADS) --build-threads $(THREADS)

# time unit of sources that set none
SIM_DEFAULT_TIMESCALE = --timescale 1ns/1ps

# a further top module in a simulation run: $(call sim_top,module)
sim_top = --top $(1)
