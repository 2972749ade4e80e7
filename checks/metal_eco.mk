ifeq ($(GRADE),1100)
# own checks at the metal-only change
CHECKS_METAL_ECO = $(BUILD)/checks_metal_eco
METAL_LANE_RUN = $(BUILD)/signoff/lec_lane_metal_eco
METAL_TOP_RUN = $(BUILD)/signoff/lec_top_metal_eco

# The grade's sources are already the once-patched copy, so ECO_RTL_lec_top
# gives the grade's own files here: the change's are those of METAL_SRC.
METAL_RTL_lec_top = $(patsubst $(ECO_SRC)/%,$(METAL_SRC)/%,$(RTL_lec_top))
metal_sources = $(METAL_RTL_lec_top) $(RTL_lec_lane_metal_eco)
metal_outside = $(strip $(filter-out $(METAL_SRC)/%,$(metal_sources)))
metal_sources_check = [ -f $(METAL_SRC)/patched ] && [ -z "$(metal_outside)" ] \
  || { echo "$@: FAIL, no patched copy $(METAL_SRC) or sources outside it: $(metal_outside)"; exit 1; }

# A run still being written has no report.json yet, and the idle power
# check would take the layout's parasitics where a run has none.
metal_runs = $(METAL_LANE_RUN) $(METAL_TOP_RUN)
metal_inputs_check = for file in $(1); do [ -f $$file ] || { echo "$@: FAIL, missing $$file"; exit 1; }; done

# layouts read as they stand
METAL_CHECK_SETTINGS = CELL_MODEL_DIR=$(CHECKS_METAL_ECO)/cells \
  $(addprefix -o ,$(METAL_LANE)/final.odb $(METAL_LANE)/final.gds $(METAL_VIEWS) $(METAL_TOP)/final.def \
    $(METAL_TOP)/final.gds $(METAL_SRC)/patched)

OWN_CHECKS_METAL_ECO = scan four-state flat-timing idle-power targets spares masks

.PHONY: checks-metal-eco $(addprefix check-,$(addsuffix -metal-eco,$(OWN_CHECKS_METAL_ECO)))

# every variant in turn, each to its end
checks-metal-eco:
	@status=0; \
	for check in $(OWN_CHECKS_METAL_ECO); do \
	  $(MAKE) --no-print-directory check-$$check-metal-eco || { status=1; echo "checks-metal-eco: check-$$check-metal-eco failed"; }; \
	done; \
	exit $$status

# The change keeps every flop and the chains, and writes no chain report of
# its own: its netlist must shift as the routed lane's report orders it.
METAL_SCAN = SCAN_LANE=$(METAL_LANE) SCAN_LANE_CHAINS=$(BUILD)/lec_lane/reports/scan_chains.txt
check-scan-metal-eco:
	@$(MAKE) --no-print-directory check-scan $(METAL_CHECK_SETTINGS) SCAN_DIR=$(CHECKS_METAL_ECO)/scan $(METAL_SCAN)

# doubly patched sources, changed lane
METAL_FOUR_STATE = FOUR_STATE_RTL_DIR=$(METAL_SRC)/rtl FOUR_STATE_TOP_RTL='$(METAL_RTL_lec_top)' \
  FOUR_STATE_LANE=$(METAL_LANE)/final.v
check-four-state-metal-eco:
	@$(metal_sources_check)
	@$(MAKE) --no-print-directory check-four-state $(METAL_CHECK_SETTINGS) FOUR_STATE_DIR=$(CHECKS_METAL_ECO)/four_state \
	  $(METAL_FOUR_STATE)

# the change's sign-off runs
METAL_FLAT_TIMING = FLAT_DIR=$(CHECKS_METAL_ECO)/flat_timing \
  FLAT_LAYOUT_lec_lane=$(METAL_LANE) FLAT_LAYOUT_lec_top=$(METAL_TOP) \
  FLAT_RUN_lec_lane=$(METAL_LANE_RUN) FLAT_RUN_lec_top=$(METAL_TOP_RUN)
check-flat-timing-metal-eco:
	@$(call metal_inputs_check,$(addsuffix /report.json,$(metal_runs)))
	@$(MAKE) --no-print-directory check-flat-timing $(METAL_CHECK_SETTINGS) $(METAL_FLAT_TIMING)

# both windows at the change
METAL_IDLE_POWER = IDLE_POWER=$(CHECKS_METAL_ECO)/idle_power \
  IDLE_POWER_SOURCES=$(METAL_SRC)/ IDLE_POWER_NETLIST_lec_lane=$(METAL_LANE)/final.v \
  IDLE_POWER_NETLIST_lec_top=$(METAL_TOP)/final.v \
  IDLE_POWER_SIGNOFF_lec_lane=$(METAL_LANE_RUN) IDLE_POWER_LAYOUT_lec_lane=$(METAL_LANE) \
  IDLE_POWER_SIGNOFF_lec_top=$(METAL_TOP_RUN) IDLE_POWER_LAYOUT_lec_top=$(METAL_TOP)
metal_idle_power_inputs = $(foreach run,$(metal_runs),$(run)/report.json $(run)/parasitics/$(IDLE_POWER_CORNER).spef)
check-idle-power-metal-eco:
	@$(metal_sources_check)
	@$(call metal_inputs_check,$(metal_idle_power_inputs))
	@$(MAKE) --no-print-directory check-idle-power $(METAL_CHECK_SETTINGS) $(METAL_IDLE_POWER)

# The change kept the lane's floorplan, so the outline check still reads the
# routed lane's 4_pdn.def.
METAL_TARGETS = TOP_ABSTRACT=$(CHECKS_METAL_ECO)/targets/abstract \
  TARGETS_PARTITION_LEFS='$(filter-out %/lec_lane.lef,$(PARTITION_LEFS)) $(METAL_LANE)/views/lec_lane.lef'
check-targets-metal-eco:
	@$(MAKE) --no-print-directory check-targets $(METAL_CHECK_SETTINGS) TARGETS_REPORTS=$(CHECKS_METAL_ECO)/targets \
	  TARGETS_LAYOUTS=lec_lane=$(METAL_LANE) $(METAL_TARGETS)

# the top's abstract from the change's copy
$(CHECKS_METAL_ECO)/targets/abstract/grade/lec_top.lef: DATABASE = $(METAL_TOP)/final.odb

# every level and the changed lane
check-spares-metal-eco:
	@$(MAKE) --no-print-directory check-spares $(METAL_CHECK_SETTINGS) SPARES_DIR=$(CHECKS_METAL_ECO)/spares \
	  SPARES_METAL_ECO=yes

# top GDS against release 1.2
check-masks-metal-eco:
	@$(MAKE) --no-print-directory check-masks $(METAL_CHECK_SETTINGS) MASKS_DIR=$(CHECKS_METAL_ECO)/masks

# Each spoiled variant runs the base's -bad target on the change's own inputs,
# with the settings of its check above, and passes only if the check fails for
# the reason that target expects.
.PHONY: checks-metal-eco-bad $(addprefix check-,$(addsuffix -bad-metal-eco,$(OWN_CHECKS_METAL_ECO)))

checks-metal-eco-bad:
	@status=0; \
	for check in $(OWN_CHECKS_METAL_ECO); do \
	  $(MAKE) --no-print-directory check-$$check-bad-metal-eco || { status=1; echo "checks-metal-eco-bad: check-$$check-bad-metal-eco failed"; }; \
	done; \
	exit $$status

# a flop of the changed lane's netlist out of its chain
check-scan-bad-metal-eco:
	@$(MAKE) --no-print-directory check-scan-bad $(METAL_CHECK_SETTINGS) SCAN_BAD_DIR=$(CHECKS_METAL_ECO)/scan_bad $(METAL_SCAN)

# the reset of out_valid in the doubly patched sources, its data pin in the changed lane
check-four-state-bad-metal-eco:
	@$(metal_sources_check)
	@$(MAKE) --no-print-directory check-four-state-bad $(METAL_CHECK_SETTINGS) \
	  FOUR_STATE_BAD_DIR=$(CHECKS_METAL_ECO)/four_state_bad $(METAL_FOUR_STATE)

# out_valid loaded in the changed lane's sign-off parasitics, under flat_timing/bad
check-flat-timing-bad-metal-eco:
	@$(call metal_inputs_check,$(addsuffix /report.json,$(metal_runs)))
	@$(MAKE) --no-print-directory check-flat-timing-bad $(METAL_CHECK_SETTINGS) $(METAL_FLAT_TIMING)

# the changed lane's root clock gate held open, under idle_power/bad
check-idle-power-bad-metal-eco:
	@$(metal_sources_check)
	@$(call metal_inputs_check,$(metal_idle_power_inputs))
	@$(MAKE) --no-print-directory check-idle-power-bad $(METAL_CHECK_SETTINGS) $(METAL_IDLE_POWER) \
	  IDLE_POWER_BAD_LANE=$(METAL_LANE)/final.v

# The SLVT copy takes the changed lane's netlist and DEF and so needs no
# TARGETS_LAYOUTS. The outline copy spoils the top's DEF and the lane's
# 4_pdn.def, which the check at the change reads as they are.
check-targets-bad-metal-eco:
	@$(MAKE) --no-print-directory check-targets-bad $(METAL_CHECK_SETTINGS) TARGETS_BAD=$(CHECKS_METAL_ECO)/targets_bad \
	  TARGETS_BAD_LANE=$(METAL_LANE) TOP_ABSTRACT_BAD=$(CHECKS_METAL_ECO)/targets_bad/abstract $(METAL_TARGETS)

# The base's cases spoil the top's DEF, which the change kept, and the routed
# lane. The changed lane's own DEF follows, with a used AND-OR of the cluster
# moved by a site and a used inverter's input left floating.
METAL_SPARES_BAD = $(CHECKS_METAL_ECO)/spares_bad
METAL_SPARES_SPOILED = $(METAL_SPARES_BAD)/lec_lane_metal_eco
check-spares-bad-metal-eco:
	@$(MAKE) --no-print-directory check-spares-bad $(METAL_CHECK_SETTINGS) SPARES_BAD_DIR=$(METAL_SPARES_BAD)
	$(PYTHON_EXE) -B checks/spares/spoil.py --spoil-used --def $(METAL_LANE)/final.def --cluster $(SPARES_BAD_USED_CLUSTER) \
	  --out $(METAL_SPARES_SPOILED)/final.def
	@if $(call spares_check,lec_lane_metal_eco,$(SPARES_BASE),$(METAL_SPARES_SPOILED)/final.def,$(METAL_LANE)/final.v,\
	  $(METAL_SPARES_SPOILED)/spoiled.txt,$(SPARES_BASE)/final.def) > $(METAL_SPARES_SPOILED)/spoiled.log 2>&1; then \
	  echo "check-spares-bad-metal-eco: the spoiled changed lane passed"; exit 1; fi
	@$(PYTHON_EXE) -B checks/spares/spoil.py --expect used --cluster $(SPARES_BAD_USED_CLUSTER) $(METAL_SPARES_SPOILED)/spoiled.txt
	@grep -h '^FAIL' $(METAL_SPARES_SPOILED)/spoiled.txt | sed 's/^/check-spares-bad-metal-eco: /'

# the change's top GDS with a lane spare moved
check-masks-bad-metal-eco:
	@$(MAKE) --no-print-directory check-masks-bad $(METAL_CHECK_SETTINGS) MASKS_BAD_DIR=$(CHECKS_METAL_ECO)/masks_bad
else
# only the grade has the change
.PHONY: checks-metal-eco checks-metal-eco-bad
checks-metal-eco checks-metal-eco-bad:
	@echo "$@: the metal-only change is one of the grade's, run it with GRADE=1100"; exit 1
endif
