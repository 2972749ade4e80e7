# power and static drop of each level over the whole workload run, the
# sign-off command's basis
POWER_GRID ?= $(BUILD)/checks/power_grid
POWER_GRID_LEVELS = lec_density lec_top

# the typical corner and its supply, which the sign-off command takes for power
POWER_GRID_CORNER = $(IDLE_POWER_CORNER)
POWER_GRID_SUPPLY = 0.70

POWER_GRID_WINDOW ?= run
POWER_GRID_VCD = $(IDLE_POWER)/$(POWER_GRID_WINDOW).vcd
POWER_GRID_FLAT = $(IDLE_POWER)/$(POWER_GRID_WINDOW).power.tsv
POWER_GRID_ODB_lec_lane ?= $(BUILD)/lec_lane/final.odb
POWER_GRID_ODB_lec_density ?= $(BUILD)/lec_density/final.odb
POWER_GRID_ODB_lec_top ?= $(BUILD)/lec_top/final.odb
POWER_GRID_SCOPE_lec_lane = lec_tb/dut/u_lane0
POWER_GRID_SCOPE_lec_density = lec_tb/dut/u_density
POWER_GRID_SCOPE_lec_top = lec_tb/dut

# the kit leaves M8 and M9 without resistance; these are its extraction rules' values
POWER_GRID_UPPER_RC = M8 8.4e-3 M9 8.9e-3

# a partition's views and a level's sign-off run are its own unless
# POWER_GRID_VIEWS_level or POWER_GRID_SIGNOFF_level names another
power_grid_views = $(or $(POWER_GRID_VIEWS_$(1)),$(BUILD)/$(1)/views)
power_grid_signoff = $(or $(POWER_GRID_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))
power_grid_libs = $(call cell_libs,$(POWER_GRID_CORNER)) $(MACRO_LIBS) \
  $(if $(filter lec_top,$(1)),$(foreach part,$(PARTITIONS),$(call power_grid_views,$(part))/$(part)_$(POWER_GRID_CORNER).lib))
power_grid_inputs = $(POWER_GRID_ODB_$(1)) $(call power_grid_libs,$(1)) $(call idle_power_spef,$(1)) \
  $(POWER_GRID_VCD) signoff/$(1).limits.toml checks/power_grid/grid.tcl checks/power_grid/limits.py

# one solve of a level: $(call power_grid_solve,level,odb,result,further settings)
power_grid_solve = mkdir -p $(basename $(3)) && rm -f $(3) && \
  macro_mw="$$($(PYTHON_EXE) checks/power_grid/limits.py signoff/$(1).limits.toml $(if $(filter lec_top,$(1)),macro_mw_if_any,macro_mw))" && \
  block_mw="$(if $(filter lec_top,$(1)),$$(tail -n +2 $(POWER_GRID)/blocks.tsv | cut -f 1,2 | tr '\t\n' '  '))" && \
  LEVEL=$(1) ODB_FILE=$(2) RESULT=$(3) OUT_DIR=$(basename $(3)) CORNER=$(POWER_GRID_CORNER) \
  SUPPLY_VOLTS=$(POWER_GRID_SUPPLY) MACRO_MW="$$macro_mw" BLOCK_MW="$$block_mw" \
  LIB_FILES="$(call power_grid_libs,$(1))" SDC_FILE=constraints/$(1)_func.sdc SPEF_FILE=$(call idle_power_spef,$(1)) \
  VCD_FILE=$(POWER_GRID_VCD) VCD_SCOPE=$(POWER_GRID_SCOPE_$(1)) UPPER_LAYER_RC="$(POWER_GRID_UPPER_RC)" $(4) \
  $(call layout,checks/power_grid/grid.tcl,$(basename $(3)).log) \
  && test "$$(tail -1 $(3) 2>/dev/null)" = end \
  || { grep -E '^(Error|\[ERROR)' $(basename $(3)).log | tail -5; rm -f $(3); exit 1; }

POWER_GRID_REPORT_lec_lane = --flat $(POWER_GRID_FLAT) --flat-instance u_lane0 \
  --against $(call power_grid_signoff,lec_lane)/report.json \
  --against-result $(POWER_GRID)/lec_lane_command.tsv --against-log $(POWER_GRID)/lec_lane_command.log
POWER_GRID_REPORT_lec_density = --flat $(POWER_GRID_FLAT) --flat-instance u_density
POWER_GRID_REPORT_lec_top = --flat $(POWER_GRID_FLAT) --blocks $(POWER_GRID)/blocks.tsv
power_grid_report = $(PYTHON_EXE) checks/power_grid/report.py $(1) $(2).tsv $(2).log signoff/$(1).limits.toml $(2).txt --window $(POWER_GRID_WINDOW) \
  $(POWER_GRID_REPORT_$(1))

.PHONY: check-power-grid check-power-grid-bad check-power-grid-eco

$(POWER_GRID)/%.tsv: THREADS = 4
$(POWER_GRID)/%.tsv: $$(call power_grid_inputs,$$*)
	@echo "power grid of $*: $(basename $@).log"
	@$(call power_grid_solve,$*,$(POWER_GRID_ODB_$*),$@)

# the top takes each partition as a block drawing its own power at its pins
$(POWER_GRID)/lec_top.tsv: $(POWER_GRID)/blocks.tsv
# the memories' powers are the partitions' limits
$(POWER_GRID)/blocks.tsv: $(POWER_GRID_FLAT) checks/power_grid/blocks.py checks/power_grid/limits.py \
  signoff/lec_lane.limits.toml signoff/lec_density.limits.toml \
  $(IDLE_POWER_NETLIST_lec_density) $(IDLE_POWER_NETLIST_lec_lane)
	@mkdir -p $(@D)
	@macro_mw="$$($(PYTHON_EXE) checks/power_grid/limits.py signoff/lec_density.limits.toml macro_mw) $$($(PYTHON_EXE) checks/power_grid/limits.py signoff/lec_lane.limits.toml macro_mw)" && \
	  $(PYTHON_EXE) checks/power_grid/blocks.py $< "$$macro_mw" $@ u_density $(IDLE_POWER_NETLIST_lec_density) \
	  $(foreach lane,0 1 2 3,u_lane$(lane) $(IDLE_POWER_NETLIST_lec_lane))

# the lane again with the sign-off command's own instance powers, to set the grid solve against its figures
$(POWER_GRID)/lec_lane_command.tsv: THREADS = 4
$(POWER_GRID)/lec_lane_command.tsv: $(call power_grid_inputs,lec_lane) $(call power_grid_signoff,lec_lane)/power/instances.tsv
	@echo "power grid of lec_lane at the command's powers: $(basename $@).log"
	@$(call power_grid_solve,lec_lane,$(POWER_GRID_ODB_lec_lane),$@,POWER_TABLE=$(call power_grid_signoff,lec_lane)/power/instances.tsv)

check-power-grid: $(foreach level,$(POWER_GRID_LEVELS),$(POWER_GRID)/$(level).tsv) $(POWER_GRID_FLAT)
	@status=0; \
	$(foreach level,$(POWER_GRID_LEVELS),$(call power_grid_report,$(level),$(POWER_GRID)/$(level)) || status=1;) \
	exit $$status

check-power-grid-lec_lane: $(POWER_GRID)/lec_lane.tsv $(POWER_GRID)/lec_lane_command.tsv $(POWER_GRID_FLAT) \
  $(call power_grid_signoff,lec_lane)/report.json
	@$(call power_grid_report,lec_lane,$(POWER_GRID)/lec_lane)

# The levels again with the changed lane, whose partition power the top takes
# from the changed netlist. The lane's own grid is judged as well, since its
# layout is the one that changed; it reads the lane's ECO sign-off run.
POWER_GRID_ECO = POWER_GRID=$(CHECKS_ECO)/power_grid POWER_GRID_ODB_lec_lane=$(ECO_LANE)/final.odb \
  POWER_GRID_VIEWS_lec_lane=$(ECO_LANE)/views POWER_GRID_SIGNOFF_lec_lane=$(ECO_LANE_RUN) $(IDLE_POWER_ECO)
check-power-grid-eco:
	@status=0; \
	$(MAKE) --no-print-directory check-power-grid $(ECO_CHECK_SETTINGS) $(POWER_GRID_ECO) || status=1; \
	$(MAKE) --no-print-directory check-power-grid-lec_lane $(ECO_CHECK_SETTINGS) $(POWER_GRID_ECO) || status=1; \
	exit $$status

check-power-grid-%: $(POWER_GRID)/%.tsv $(POWER_GRID_FLAT)
	@$(call power_grid_report,$*,$(POWER_GRID)/$*)

# the density partition with all but one of each rail's pins taken away must fail on the drop
POWER_GRID_BAD = $(BUILD)/checks/power_grid_bad
$(POWER_GRID_BAD)/lec_density.odb: THREADS = 4
$(POWER_GRID_BAD)/lec_density.odb: $(POWER_GRID_ODB_lec_density) checks/power_grid/spoil_pins.tcl
	@mkdir -p $(@D)
	@SOURCE_ODB=$< TARGET_ODB=$@ $(call layout,checks/power_grid/spoil_pins.tcl,$(POWER_GRID_BAD)/spoil.log) \
	  || { grep -E '^(Error|\[ERROR)' $(POWER_GRID_BAD)/spoil.log; rm -f $@; exit 1; }
	@grep 'kept 1 of' $(POWER_GRID_BAD)/spoil.log

$(POWER_GRID_BAD)/lec_density.tsv: THREADS = 4
$(POWER_GRID_BAD)/lec_density.tsv: $(POWER_GRID_BAD)/lec_density.odb $(call power_grid_inputs,lec_density)
	@echo "power grid of the spoiled lec_density: $(basename $@).log"
	@$(call power_grid_solve,lec_density,$<,$@)

check-power-grid-bad: $(POWER_GRID_BAD)/lec_density.tsv $(POWER_GRID_FLAT)
	@if $(call power_grid_report,lec_density,$(POWER_GRID_BAD)/lec_density) > $(POWER_GRID_BAD)/output.txt; then \
	  cat $(POWER_GRID_BAD)/output.txt; echo "FAIL check-power-grid passed on a density partition fed at one pin a rail"; exit 1; \
	elif tail -1 $(POWER_GRID_BAD)/lec_density.txt | grep -q '^FAIL power grid lec_density: worst drop'; then \
	  tail -4 $(POWER_GRID_BAD)/lec_density.txt; \
	  echo "PASS check-power-grid fails on a density partition fed at one pin a rail"; \
	else \
	  cat $(POWER_GRID_BAD)/output.txt; echo "FAIL check-power-grid stopped on something other than the drop"; exit 1; \
	fi
