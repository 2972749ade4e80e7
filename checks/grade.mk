ifeq ($(GRADE),1100)
# the four-state and idle-power runs read the patched copy of the sources,
# and the workload runs at the grade's clock
FOUR_STATE_RTL_DIR = $(GRADE_SRC)/rtl
IDLE_POWER_SOURCES = $(GRADE_SRC)/
IDLE_POWER_PERIOD_NS := $(shell awk 'BEGIN { print $(CLOCK_PERIOD_PS) / 1000 }')

# The grade keeps release 1.0's outline and pins, so the targets check
# compares the top's abstracts, each written from its level's database as
# the hand-off writes it. RELEASE_BUILD holds release 1.0's levels.
RELEASE_BUILD ?= build
GRADE_TARGETS = abstract
TOP_ABSTRACT = $(BUILD)/checks/targets/abstract
TOP_ABSTRACT_BAD = $(BUILD)/checks/targets_bad/abstract

# The grade's database is no prerequisite here, since the flow's own rule for
# it could start a layout run. Both abstracts are written again on every run.
$(TOP_ABSTRACT)/release/lec_top.lef: DATABASE = $(RELEASE_BUILD)/lec_top/final.odb
$(TOP_ABSTRACT)/grade/lec_top.lef: DATABASE = $(BUILD)/lec_top/final.odb
$(TOP_ABSTRACT)/%/lec_top.lef: THREADS = 4
$(TOP_ABSTRACT)/%/lec_top.lef: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -f $(DATABASE) || { echo "check-abstract: no database $(DATABASE)"; exit 1; }
	@LEVEL=lec_top VIEW=lef DATABASE=$(DATABASE) OUTPUT=$@ CHECK_REPORT=$(@D)/supply_pins.txt \
	  $(call layout,flow/handoff_views.tcl,$(@D)/lef.log) \
	  || { tail -n 5 $(@D)/lef.log; rm -f $@; exit 1; }
	@echo "abstract of $(DATABASE): $@, $$(tail -n 1 $(@D)/supply_pins.txt)"

abstract_check = $(PYTHON_EXE) -B checks/targets/abstract.py --macro lec_top \
  --reference $(TOP_ABSTRACT)/release/lec_top.lef --reference-name "release 1.0" --abstract $(1) --report $(2)

.PHONY: check-abstract check-abstract-bad
check-abstract: $(TOP_ABSTRACT)/release/lec_top.lef $(TOP_ABSTRACT)/grade/lec_top.lef
	$(call abstract_check,$(TOP_ABSTRACT)/grade/lec_top.lef,$(TARGETS_REPORTS)/abstract.txt)

# the grade's abstract with its irq pin moved along the edge
check-abstract-bad: $(TOP_ABSTRACT)/release/lec_top.lef $(TOP_ABSTRACT)/grade/lec_top.lef
	$(PYTHON_EXE) -B checks/targets/spoil.py abstract $(TOP_ABSTRACT)/grade $(TOP_ABSTRACT_BAD)
	@if $(call abstract_check,$(TOP_ABSTRACT_BAD)/lec_top.lef,$(TOP_ABSTRACT_BAD)/abstract.txt) \
	  > $(TOP_ABSTRACT_BAD)/abstract.log 2>&1; then \
	  echo "check-abstract-bad: the abstract with a moved pin passed"; exit 1; fi
	@$(PYTHON_EXE) -B checks/targets/spoil.py --expect abstract $(TOP_ABSTRACT_BAD)/abstract.txt
	@grep -h '^FAIL' $(TOP_ABSTRACT_BAD)/abstract.txt | sed 's/^/check-targets-bad: /'
endif
