FLAT_DIR = $(BUILD)/checks/flat_timing
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

# the sign-off runs' netlists and parasitics, or with FLAT_INPUTS=flow the
# flow's own final.v and final.spef
FLAT_INPUTS ?= signoff
LANES = u_lane0 u_lane1 u_lane2 u_lane3

# a level's layout folder and sign-off run, unless FLAT_LAYOUT_level or
# FLAT_RUN_level names another
flat_layout = $(or $(FLAT_LAYOUT_$(1)),$(BUILD)/$(1))
flat_run = $(or $(FLAT_RUN_$(1)),$(BUILD)/signoff/$(1))
flat_netlist = $(if $(filter flow,$(FLAT_INPUTS)),$(call flat_layout,$(1))/final.v,$(call flat_run,$(1))/layout/final.v)
flat_spef = $(if $(filter flow,$(FLAT_INPUTS)),$(call flat_layout,$(1))/final.spef,$(call flat_run,$(1))/parasitics/$(2).spef)
FLAT_NETLISTS = $(foreach level,$(LEVELS),$(call flat_netlist,$(level)))
flat_parasitics = top $(call flat_spef,lec_top,$(1)) u_density $(call flat_spef,lec_density,$(1)) \
  $(foreach lane,$(LANES),$(lane) $(if $(and $(2),$(filter u_lane0,$(lane))),$(2),$(call flat_spef,lec_lane,$(1))))

# the timer's own options, which the sign-off command's timer shares
FLAT_TIMING_HOOK = tools/timing_hook.tcl

# one corner a session: $(call flat_timing,mode,corner,report,parasitics of u_lane0)
flat_timing = mkdir -p $(dir $(3)) && rm -f $(3) && \
  TIMING_HOOK=$(FLAT_TIMING_HOOK) MODE=$(1) CORNER=$(2) REPORT=$(3) SDC_FILE=constraints/lec_top_$(1).sdc REFERENCE=$(FLAT_DIR)/reference_$(2).tsv \
  LIB_FILES="$(call cell_libs,$(2)) $(MACRO_LIBS)" NETLIST_FILES="$(FLAT_NETLISTS)" \
  PARASITICS="$(call flat_parasitics,$(2),$(4))" UNCONSTRAINED=checks/flat_timing/unconstrained.tsv \
  $(call layout,checks/flat_timing.tcl,$(basename $(3)).log)

flat_mode = $(firstword $(subst -, ,$*))
flat_corner = $(lastword $(subst -, ,$*))

# The port budgets count from the top's mean clock arrival, taken once a corner
# in a session of the top alone with the partitions' timing views, as its
# sign-off run has it. Where the inputs are a sign-off run, the figure that run
# logged is compared too.
flat_views = $(foreach part,$(PARTITIONS),$(call flat_layout,$(part))/views/$(part)_$(1).lib)
flat_facts = $(if $(filter signoff,$(FLAT_INPUTS)),$(call flat_run,lec_top)/timing/$(1)/$(2)/sta.tsv)

$(FLAT_DIR)/reference_%.tsv: THREADS = 4
$(FLAT_DIR)/reference_%.tsv: FORCE
	@mkdir -p $(dir $@) && rm -f $@
	@for mode in $(FLAT_MODES); do \
	  MODE=$$mode CORNER=$* REFERENCE=$@ SDC_FILE=constraints/lec_top_$$mode.sdc \
	  LIB_FILES="$(call cell_libs,$*) $(MACRO_LIBS) $(call flat_views,$*)" \
	  NETLIST_FILE=$(call flat_netlist,lec_top) SPEF_FILE=$(call flat_spef,lec_top,$*) \
	  SIGNOFF_FACTS=$(call flat_facts,$$mode,$*) \
	  TIMING_HOOK=$(FLAT_TIMING_HOOK) $(call layout,checks/flat_timing/reference.tcl,$(FLAT_DIR)/reference_$*_$$mode.log) \
	  && grep '^reference arrival' $(FLAT_DIR)/reference_$*_$$mode.log \
	  || { grep -s '^FAIL' $(FLAT_DIR)/reference_$*_$$mode.log || tail -n 3 $(FLAT_DIR)/reference_$*_$$mode.log; \
	       rm -f $@; exit 1; }; \
	done

$(foreach corner,$(FLAT_CORNERS),$(eval \
  $(foreach mode,$(FLAT_MODES),check-flat-timing-$(mode)-$(corner)): $(FLAT_DIR)/reference_$(corner).tsv))

.PHONY: check-flat-timing check-flat-timing-bad check-flat-timing-eco
check-flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-timing-$(mode)-$(corner)))

check-flat-timing-%: THREADS = 4
check-flat-timing-%: FORCE
	@if [ -z "$(filter $(flat_mode),$(FLAT_MODES))" ] || [ -z "$(filter $(flat_corner),$(FLAT_CORNERS))" ]; then \
	  echo "check-flat-timing: no mode and corner in '$*'"; exit 1; fi
	$(call flat_timing,$(flat_mode),$(flat_corner),$(FLAT_DIR)/$(flat_mode)_$(flat_corner).txt) \
	  && tail -n 1 $(FLAT_DIR)/$(flat_mode)_$(flat_corner).txt \
	  || { grep '^FAIL  missing input' $(FLAT_DIR)/$(flat_mode)_$(flat_corner).txt; \
	       tail -n 1 $(FLAT_DIR)/$(flat_mode)_$(flat_corner).txt; exit 1; }

# every mode and corner again with the changed lane, from the ECO's sign-off
# runs of the lane and the top
check-flat-timing-eco:
	@$(MAKE) --no-print-directory check-flat-timing $(ECO_CHECK_SETTINGS) FLAT_DIR=$(CHECKS_ECO)/flat_timing \
	  FLAT_LAYOUT_lec_lane=$(ECO_LANE) FLAT_RUN_lec_lane=$(ECO_LANE_RUN) FLAT_RUN_lec_top=$(ECO_TOP_RUN)

# the same check with the out_valid net of u_lane0 loaded 10,000 times over
FLAT_BAD_DIR = $(FLAT_DIR)/bad
check-flat-timing-bad: THREADS = 4
check-flat-timing-bad: $(FLAT_DIR)/reference_SS.tsv FORCE
	@mkdir -p $(FLAT_BAD_DIR)
	python3 checks/flat_timing/spoil_spef.py $(call flat_spef,lec_lane,SS) $(FLAT_BAD_DIR)/lec_lane_SS.spef
	@if $(call flat_timing,func,SS,$(FLAT_BAD_DIR)/func_SS.txt,$(FLAT_BAD_DIR)/lec_lane_SS.spef); then \
	  echo "check-flat-timing-bad: the spoiled lane passed"; exit 1; fi
	@tail -n 1 $(FLAT_BAD_DIR)/func_SS.txt
	python3 checks/flat_timing/spoil_spef.py --expect $(FLAT_BAD_DIR)/func_SS.txt

# flat slack beside each level's own sign-off figures
.PHONY: flat-timing-comparison
flat-timing-comparison: check-flat-timing
	python3 checks/flat_timing/compare.py $(FLAT_DIR) $(BUILD)/signoff $(FLAT_DIR)/comparison.txt

# port path slack before and after the late change, from the tables that both
# runs leave beside their reports
.PHONY: flat-timing-port-comparison
flat-timing-port-comparison:
	python3 checks/flat_timing/compare_ports.py $(FLAT_DIR) $(CHECKS_ECO)/flat_timing $(FLAT_DIR)/port_comparison.txt \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)
