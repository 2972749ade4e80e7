# idle power against full load
IDLE_POWER ?= $(BUILD)/checks/idle_power
IDLE_POWER_LIMIT = 0.15
IDLE_POWER_CORNER = TT
IDLE_POWER_NETLIST_lec_lane ?= $(BUILD)/lec_lane/final.v
IDLE_POWER_NETLIST_lec_density ?= $(BUILD)/lec_density/final.v
IDLE_POWER_NETLIST_lec_top ?= $(BUILD)/lec_top/final.v
idle_power_netlists = $(foreach level,$(LEVELS),$(IDLE_POWER_NETLIST_$(level)))
# the folder that holds the bench's and the memory models' sources, empty for the checkout
IDLE_POWER_SOURCES ?=
IDLE_POWER_BENCH = $(addprefix $(IDLE_POWER_SOURCES),rtl/lec_pkg.sv model/lec_model_pkg.sv tb/lec_tb_pkg.sv tb/lec_tb.sv) \
  checks/idle_power/window.sv
IDLE_POWER_MACRO_MODELS = $(sort $(wildcard $(IDLE_POWER_SOURCES)rtl/macros/*.sv))

# the sign-off's own extraction where it has one, else the layout's; a level's
# run and layout folder are its own unless IDLE_POWER_SIGNOFF_level or
# IDLE_POWER_LAYOUT_level names another
idle_power_signoff = $(or $(IDLE_POWER_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))
idle_power_layout = $(or $(IDLE_POWER_LAYOUT_$(1)),$(BUILD)/$(1))
idle_power_spef = $(firstword $(wildcard $(call idle_power_signoff,$(1))/parasitics/$(IDLE_POWER_CORNER).spef) \
  $(call idle_power_layout,$(1))/final.spef)
IDLE_POWER_PARASITICS = top $(call idle_power_spef,lec_top) u_density $(call idle_power_spef,lec_density) \
  $(foreach lane,0 1 2 3,u_lane$(lane) $(call idle_power_spef,lec_lane))

# the bench's clk period in ns, its own 1.0 unless a speed grade sets another
IDLE_POWER_PERIOD_NS ?=

# both windows come from the workload run: load from the second stripe on, rest
# once the run has drained, with the maps of its last stripe still in the lanes
IDLE_POWER_RUN = +test=workload +rest_cycles=4000 $(if $(IDLE_POWER_PERIOD_NS),+period_ns=$(IDLE_POWER_PERIOD_NS))
IDLE_POWER_WINDOW_load = +window_skip_ns=1000 +window_ns=3000
IDLE_POWER_WINDOW_rest = +window_skip_ns=500 +window_ns=3000
IDLE_POWER_WINDOW_run = +window_skip_ns=0 +window_ns=0

.PHONY: check-idle-power check-idle-power-bad check-idle-power-eco

# the list is rewritten only when it changes, so that an edit here reruns nothing
$(IDLE_POWER)/gate.f: checks/idle_power.mk
	@mkdir -p $(@D)
	@{ echo "-f $(CELL_MODEL_DIR)/cells.f"; \
	  for file in $(IDLE_POWER_MACRO_MODELS) $(idle_power_netlists) $(IDLE_POWER_BENCH); do echo $$file; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a run that stops short of its window leaves no dump behind
$(IDLE_POWER)/%.vcd: $(IDLE_POWER)/gate.f $(CELL_MODEL_DIR)/cells.f $(IDLE_POWER_MACRO_MODELS) \
  $(idle_power_netlists) $(IDLE_POWER_BENCH)
	@rm -f $@ $(IDLE_POWER)/$*.sim.log
	@echo "simulating the $* window: $(IDLE_POWER)/$*.sim.log"
	@$(call simulate,$<,lec_tb,$(IDLE_POWER)/$*.sim.log,$(GATE_SIM_OPTIONS) $(call sim_top,power_window) $(SIM_THREAD_OPTIONS) \
	  $(IDLE_POWER_RUN) +window=$* $(IDLE_POWER_WINDOW_$*) +window_vcd=$@) \
	  || { tail -5 $(IDLE_POWER)/$*.sim.log; rm -f $@; exit 1; }
	@grep -q "^WINDOW $* " $(IDLE_POWER)/$*.sim.log && test -s $@ \
	  || { echo "FAIL the $* window was not reached"; tail -5 $(IDLE_POWER)/$*.sim.log; rm -f $@; exit 1; }

$(IDLE_POWER)/%.activity.txt: $(IDLE_POWER)/%.vcd checks/idle_power/vcd_summary.py
	@$(PYTHON_EXE) checks/idle_power/vcd_summary.py $< $@

$(IDLE_POWER)/%.power.tsv: THREADS = 2
$(IDLE_POWER)/%.vcd: THREADS = 2
$(IDLE_POWER)/%.power.tsv: $(IDLE_POWER)/%.vcd checks/idle_power/power.tcl $(idle_power_netlists) \
  $(sort $(filter %.spef,$(IDLE_POWER_PARASITICS))) constraints/lec_top_func.sdc
	@rm -f $@
	@echo "power of the $* window: $(IDLE_POWER)/$*.power.log"
	@WINDOW=$* RESULT=$@ VCD=$< VCD_SCOPE=lec_tb/dut CORNER=$(IDLE_POWER_CORNER) \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  LIB_FILES="$(call cell_libs,$(IDLE_POWER_CORNER)) $(MACRO_LIBS)" \
	  NETLIST_FILES="$(idle_power_netlists)" PARASITICS="$(IDLE_POWER_PARASITICS)" \
	  SDC_FILE=constraints/lec_top_func.sdc \
	  $(call layout,checks/idle_power/power.tcl,$(IDLE_POWER)/$*.power.log) \
	  && test "$$(tail -1 $@ 2>/dev/null)" = end \
	  || { grep -i error $(IDLE_POWER)/$*.power.log | tail -5; rm -f $@; exit 1; }

check-idle-power: $(foreach window,load rest,$(IDLE_POWER)/$(window).power.tsv $(IDLE_POWER)/$(window).activity.txt)
	@$(PYTHON_EXE) checks/idle_power/report.py $(IDLE_POWER) $(IDLE_POWER_LIMIT) $(or $(IDLE_POWER_PERIOD_NS),1.0)

# both windows again with the changed lane and the patched sources
IDLE_POWER_ECO = IDLE_POWER=$(CHECKS_ECO)/idle_power IDLE_POWER_NETLIST_lec_lane=$(ECO_LANE)/final.v \
  IDLE_POWER_NETLIST_lec_top=$(ECO_TOP)/final.v IDLE_POWER_LAYOUT_lec_top=$(ECO_TOP) \
  IDLE_POWER_SOURCES=$(ECO_SRC)/ IDLE_POWER_SIGNOFF_lec_lane=$(ECO_LANE_RUN) IDLE_POWER_SIGNOFF_lec_top=$(ECO_TOP_RUN) \
  IDLE_POWER_LAYOUT_lec_lane=$(ECO_LANE)
check-idle-power-eco:
	@$(MAKE) --no-print-directory check-idle-power $(ECO_CHECK_SETTINGS) $(IDLE_POWER_ECO)

# the same check on a lane whose root clock gate is held open must fail on the ratio
IDLE_POWER_BAD = $(IDLE_POWER)/bad
IDLE_POWER_BAD_LANE ?= $(BUILD)/lec_lane/final.v
$(IDLE_POWER_BAD)/lec_lane.v: $(IDLE_POWER_BAD_LANE) checks/idle_power/spoil_gate.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) checks/idle_power/spoil_gate.py $< 'u_root_gate.u_gate' $@

check-idle-power-bad: $(IDLE_POWER_BAD)/lec_lane.v
	@if $(MAKE) --no-print-directory check-idle-power IDLE_POWER=$(IDLE_POWER_BAD) \
	    IDLE_POWER_NETLIST_lec_lane=$(IDLE_POWER_BAD)/lec_lane.v; then \
	  echo "FAIL check-idle-power passed on a lane with its root clock gate held open"; exit 1; \
	elif tail -1 $(IDLE_POWER_BAD)/report.txt 2>/dev/null | grep -q '^FAIL idle power ratio'; then \
	  echo "PASS check-idle-power fails on a lane with its root clock gate held open"; \
	else \
	  echo "FAIL check-idle-power stopped on something other than the ratio"; exit 1; \
	fi
