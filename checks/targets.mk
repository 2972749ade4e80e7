TARGETS_REPORTS = $(BUILD)/checks/targets
TARGETS_BAD = $(BUILD)/checks/targets_bad
TARGETS_TOP = $(filter-out $(PARTITIONS),$(LEVELS))
target_check = $(PYTHON_EXE) -B checks/targets/$(1).py --build $(2) --top $(TARGETS_TOP) --partitions "$(PARTITIONS)"
# routed levels read from another folder than the build's, as level=folder,
# and the partitions' views
TARGETS_LAYOUTS ?=
TARGETS_PARTITION_LEFS ?= $(PARTITION_LEFS)
slvt_layouts = $(if $(TARGETS_LAYOUTS), $(addprefix --layout ,$(TARGETS_LAYOUTS)))
slvt_check = $(call target_check,slvt,$(1)) --macros "$(MACROS)" --report $(2)$(slvt_layouts)
outline_check = $(call target_check,outline,$(1)) --flow flow --report $(2) $(CELL_LEFS) $(MACRO_LEFS) $(TARGETS_PARTITION_LEFS)

.PHONY: check-targets check-slvt check-outline check-targets-bad check-targets-eco

# every check runs even when one before it fails, and a speed grade adds
# checks of its own in GRADE_TARGETS
TARGETS_CHECKS = slvt outline $(GRADE_TARGETS)
check-targets:
	@status=0; \
	for check in $(TARGETS_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; \
	exit $$status

# threshold flavours of the routed netlists and DEFs, each lane counted as placed
check-slvt:
	$(call slvt_check,$(BUILD),$(TARGETS_REPORTS)/slvt.txt)

# die ratio of the top, partition utilization before placement, channels at the top
check-outline:
	$(call outline_check,$(BUILD),$(TARGETS_REPORTS)/outline.txt)

# Both checks again with the changed lane's and top's netlists and DEFs and
# the lane's view. The ECO kept the floorplans, so the lane's utilization
# before placement is still that of the signed-off lane's 4_pdn.def.
check-targets-eco:
	@$(MAKE) --no-print-directory check-targets $(ECO_CHECK_SETTINGS) TARGETS_REPORTS=$(CHECKS_ECO)/targets \
	  TARGETS_LAYOUTS='lec_lane=$(ECO_LANE) lec_top=$(ECO_TOP)' \
	  TARGETS_PARTITION_LEFS='$(filter-out %/lec_lane.lef,$(PARTITION_LEFS)) $(ECO_LANE)/views/lec_lane.lef'

# both checks on spoiled copies: SLVT cells renamed into the lane of
# TARGETS_BAD_LANE, and a stretched die, a moved lane and a lane that lost half
# its cells
TARGETS_BAD_LANE ?= $(BUILD)/lec_lane
check-targets-bad:
	@mkdir -p $(TARGETS_BAD)
	$(PYTHON_EXE) -B checks/targets/spoil.py slvt $(BUILD) $(TARGETS_BAD)/slvt $(TARGETS_BAD_LANE)
	@if $(call slvt_check,$(TARGETS_BAD)/slvt,$(TARGETS_BAD)/slvt.txt) > $(TARGETS_BAD)/slvt.log 2>&1; then \
	  echo "check-targets-bad: the spoiled netlist passed"; exit 1; fi
	@$(PYTHON_EXE) -B checks/targets/spoil.py --expect slvt $(TARGETS_BAD)/slvt.txt
	$(PYTHON_EXE) -B checks/targets/spoil.py outline $(BUILD) $(TARGETS_BAD)/outline
	@if $(call outline_check,$(TARGETS_BAD)/outline,$(TARGETS_BAD)/outline.txt) > $(TARGETS_BAD)/outline.log 2>&1; then \
	  echo "check-targets-bad: the spoiled floorplan passed"; exit 1; fi
	@$(PYTHON_EXE) -B checks/targets/spoil.py --expect outline $(TARGETS_BAD)/outline.txt
	@grep -h '^FAIL' $(TARGETS_BAD)/slvt.txt $(TARGETS_BAD)/outline.txt | sed 's/^/check-targets-bad: /'
	@for check in $(GRADE_TARGETS); do $(MAKE) --no-print-directory check-$$check-bad || exit 1; done
