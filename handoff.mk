# hand-off of every level as signed off and after the late change, one
# folder a state and level
HANDOFF = $(BUILD)/handoff
HANDOFF_STATES = signed eco
HANDOFF_MODES = func shift
MANIFEST = python3 flow/manifest.py

handoff handoff-compare handoff-bad: THREADS = 4
$(HANDOFF)/%: THREADS = 4

# the layout that each state hands off, and the sign-off file of its budgets
handoff_layout_signed_lec_lane = $(BUILD)/lec_lane
handoff_layout_signed_lec_density = $(BUILD)/lec_density
handoff_layout_signed_lec_top = $(BUILD)/lec_top
handoff_layout_eco_lec_lane = $(ECO_LANE)
handoff_layout_eco_lec_density = $(BUILD)/lec_density
handoff_layout_eco_lec_top = $(ECO_TOP)
handoff_budgets_signed_lec_lane = signoff/lec_lane.toml
handoff_budgets_signed_lec_density = signoff/lec_density.toml
handoff_budgets_eco_lec_lane = signoff/lec_lane_eco.toml
handoff_budgets_eco_lec_density = signoff/lec_density.toml

# The 1.1 GHz grade hands off one state, its own layouts as signed off, with
# the budgets of its own sign-off files and of its section of the document.
HANDOFF_BUDGET_SECTION = Partitions
ifeq ($(GRADE),1100)
HANDOFF = build/handoff/grade_1100
HANDOFF_STATES = signed
handoff_budgets_signed_lec_lane = signoff/lec_lane_1100.toml
handoff_budgets_signed_lec_density = signoff/lec_density_1100.toml
HANDOFF_BUDGET_SECTION = Speed grade 1.1 GHz
endif

# the file whose rule writes a layout's database
handoff_database = $(1)/final.odb

# what a level's mode files read
handoff_constraints = $(wildcard constraints/$(1).sdc constraints/$(1)_*) constraints/lec_margins.tcl /opt/signoff/sdc.tcl

# the partitions' timing views that a state's top reads: $(call handoff_partition_libs,state,corner)
handoff_partition_libs = $(foreach part,$(PARTITIONS),$(handoff_layout_$(1)_$(part))/views/$(part)_$(2).lib)

SPEF_NOTE = one extraction for every corner: the kit has one set of extraction rules, so the SS, TT and FF files are the same

# files of every level: $(call handoff_level,state,level,layout)
define handoff_level
HANDOFF_FILES_$(1) += $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).lef $(2).v $(2)_pg.v \
  $(foreach corner,$(ABSTRACT_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc) $(if $(filter $(PARTITIONS),$(2)),$(2)_budgets.tsv))

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/final.gds flow/manifest.py
	@mkdir -p $$(@D)
	cp $$< $$@
	$(MANIFEST) record $$@ --level $(2) --kind gds --source $$< \
	  --note "$(if $(filter lec_top,$(2)),flat$(,) with the partitions' layouts merged,)"

$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/final.v $(call handoff_database,$(3)) flow/manifest.py
	@mkdir -p $$(@D)
	cp $(3)/final.v $$@
	$(MANIFEST) record $$@ --level $(2) --kind netlist --source $(3)/final.v \
	  --note "$(if $(filter lec_top,$(2)),the partitions as instances of their own cells,)"

$(HANDOFF)/$(1)/$(2)/$(2)_pg.v: $(3)/final_pg.v $(call handoff_database,$(3)) flow/manifest.py
	@mkdir -p $$(@D)
	cp $(3)/final_pg.v $$@
	$(MANIFEST) record $$@ --level $(2) --kind "netlist with supplies" --source $(3)/final_pg.v

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(3)/final.spef $(call handoff_database,$(3)) flow/manifest.py
	@mkdir -p $$(@D)
	cp $(3)/final.spef $$@
	$(MANIFEST) record $$@ --level $(2) --kind "spef $$*" --source $(3)/final.spef --note "$(SPEF_NOTE)"

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(call handoff_database,$(3)) $(3)/final.spef $(call handoff_constraints,$(2)) \
  $(if $(filter lec_top,$(2)),$(call handoff_partition_libs,$(1),SS) $(call handoff_partition_libs,$(1),FF)) \
  flow/handoff_views.tcl flow/manifest.py
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	LEVEL=$(2) VIEW=sdc DATABASE=$(3)/final.odb SPEF_FILE=$(3)/final.spef SDC_FILE=constraints/$(2)_$$*.sdc OUTPUT=$$@ \
	LIB_FILES="$$(call cell_libs,SS) $(MACRO_LIBS) $(if $(filter lec_top,$(2)),$(call handoff_partition_libs,$(1),SS))" \
	FAST_LIB_FILES="$$(call cell_libs,FF) $(MACRO_LIBS) $(if $(filter lec_top,$(2)),$(call handoff_partition_libs,$(1),FF))" \
	$$(call layout,flow/handoff_views.tcl,$(HANDOFF)/$(1)/logs/$(2)_$$*_sdc.log)
	$(MANIFEST) record $$@ --level $(2) --kind "sdc $$*" --source $(3)/final.odb $(3)/final.spef constraints/$(2)_$$*.sdc \
	  --note "written from the mode's constraints on the routed database at SS and FF$(,) port budgets resolved to their reference registers"
endef

# a partition's abstract, timing views and budgets
define handoff_partition
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/views/$(2).lef flow/manifest.py
	@mkdir -p $$(@D)
	cp $$< $$@
	$(MANIFEST) record $$@ --level $(2) --kind lef --source $$<

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/views/$(2)_%.lib flow/manifest.py
	@mkdir -p $$(@D)
	cp $$< $$@
	$(MANIFEST) record $$@ --level $(2) --kind "liberty $$*" --source $$< \
	  --note "written from the routed parasitics without the clock port's driver"

$(HANDOFF)/$(1)/$(2)/$(2)_budgets.tsv: $(handoff_budgets_$(1)_$(2)) signoff/$(2)$(SIGNOFF_SUFFIX).limits.toml \
  doc/timing_budgets.rst flow/handoff_budgets.py flow/manifest.py
	@mkdir -p $$(@D)
	python3 flow/handoff_budgets.py --level $(2) --signoff $(handoff_budgets_$(1)_$(2)) \
	  --document doc/timing_budgets.rst --section "$(HANDOFF_BUDGET_SECTION)" --out $$@
	$(MANIFEST) record $$@ --level $(2) --kind "port budgets" --source $(handoff_budgets_$(1)_$(2)) doc/timing_budgets.rst
endef

# the top's own abstract and timing views, against the state's partition views
define handoff_top
$(HANDOFF)/$(1)/lec_top/lec_top.lef: $(call handoff_database,$(2)) flow/lec_top.tcl flow/handoff_views.tcl flow/manifest.py
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	LEVEL=lec_top VIEW=lef DATABASE=$(2)/final.odb OUTPUT=$$@ CHECK_REPORT=$(HANDOFF)/$(1)/logs/lec_top_lef_check.txt \
	$$(call layout,flow/handoff_views.tcl,$(HANDOFF)/$(1)/logs/lec_top_lef.log)
	$(MANIFEST) record $$@ --level lec_top --kind lef --source $(2)/final.odb \
	  --note "write_abstract_lef; $$$$(tail -n 1 $(HANDOFF)/$(1)/logs/lec_top_lef_check.txt)"

$(HANDOFF)/$(1)/lec_top/lec_top_%.lib: $(call handoff_database,$(2)) $(2)/final.spef $(call handoff_partition_libs,$(1),%) \
  $(call handoff_constraints,lec_top) flow/handoff_views.tcl flow/manifest.py
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	LEVEL=lec_top VIEW=$$* DATABASE=$(2)/final.odb SPEF_FILE=$(2)/final.spef SDC_FILE=$(SDC_lec_top) OUTPUT=$$@ \
	LIB_FILES="$$(call cell_libs,$$*) $(MACRO_LIBS) $(call handoff_partition_libs,$(1),$$*)" \
	$$(call layout,flow/handoff_views.tcl,$(HANDOFF)/$(1)/logs/lec_top_$$*.log)
	$(MANIFEST) record $$@ --level lec_top --kind "liberty $$*" \
	  --source $(2)/final.odb $(2)/final.spef $(call handoff_partition_libs,$(1),$$*) \
	  --note "written from the routed parasitics without the clocks' drivers$(,) the partitions as their views of the corner"
endef

, := ,
$(foreach state,$(HANDOFF_STATES),$(foreach level,$(LEVELS),\
  $(eval $(call handoff_level,$(state),$(level),$(handoff_layout_$(state)_$(level))))))
$(foreach state,$(HANDOFF_STATES),$(foreach part,$(PARTITIONS),\
  $(eval $(call handoff_partition,$(state),$(part),$(handoff_layout_$(state)_$(part))))))
$(foreach state,$(HANDOFF_STATES),$(eval $(call handoff_top,$(state),$(handoff_layout_$(state)_lec_top))))

# one manifest a state, over every file of its level folders
define handoff_manifest
$(HANDOFF)/$(1)/manifest.tsv: $$(HANDOFF_FILES_$(1)) flow/manifest.py
	$(MANIFEST) write --state $(HANDOFF)/$(1) --levels $(LEVELS) --out $$@
endef
$(foreach state,$(HANDOFF_STATES),$(eval $(call handoff_manifest,$(state))))

.PHONY: handoff handoff-compare handoff-bad
handoff: $(foreach state,$(HANDOFF_STATES),$(HANDOFF)/$(state)/manifest.tsv)
	@for state in $(HANDOFF_STATES); do \
	  echo "$(HANDOFF)/$$state: $$(($$(wc -l < $(HANDOFF)/$$state/manifest.tsv) - 1)) files"; \
	  tail -n 1 $(HANDOFF)/$$state/logs/lec_top_lef_check.txt; \
	done
	$(if $(GRADE),,$(MAKE) --no-print-directory GRADE=1100 handoff)

# The top's timing view against flat timing at SS and FF, at every port arc
# of the view. Both sessions read the hand-off's own files, the flat one the
# netlists of all three levels with their parasitics.
HANDOFF_COMPARE = $(HANDOFF)/compare
HANDOFF_COMPARE_CORNERS = SS FF

define handoff_compare
$(HANDOFF_COMPARE)/$(1)/arcs_%.tsv: $(HANDOFF)/$(1)/lec_top/lec_top_%.lib flow/compare_abstract.py
	@mkdir -p $$(@D)
	python3 flow/compare_abstract.py arcs --liberty $$< --out $$@

$(HANDOFF_COMPARE)/$(1)/view_%.tsv: $(HANDOFF_COMPARE)/$(1)/arcs_%.tsv $(HANDOFF)/$(1)/lec_top/lec_top_%.lib \
  $(HANDOFF)/$(1)/lec_top/lec_top.v $(call handoff_constraints,lec_top) flow/handoff_compare.tcl
	ARCS=$$< REPORT=$$@ MODEL=$(HANDOFF)/$(1)/lec_top/lec_top_$$*.lib PORTS_NETLIST=$(HANDOFF)/$(1)/lec_top/lec_top.v \
	LIB_FILES="$$(call cell_libs,$$*) $(MACRO_LIBS)" SDC_FILE=$(SDC_lec_top) \
	$$(call layout,flow/handoff_compare.tcl,$(HANDOFF_COMPARE)/$(1)/view_$$*.log)

$(HANDOFF_COMPARE)/$(1)/flat_%.tsv: $(HANDOFF_COMPARE)/$(1)/arcs_%.tsv \
  $(foreach level,$(LEVELS),$(HANDOFF)/$(1)/$(level)/$(level).v $(HANDOFF)/$(1)/$(level)/$(level)_%.spef) \
  $(call handoff_constraints,lec_top) flow/handoff_compare.tcl
	ARCS=$$< REPORT=$$@ NETLIST_FILES="$(foreach level,$(LEVELS),$(HANDOFF)/$(1)/$(level)/$(level).v)" \
	PARASITICS="$(foreach level,$(LEVELS),$(level) $(HANDOFF)/$(1)/$(level)/$(level)_$$*.spef)" \
	LIB_FILES="$$(call cell_libs,$$*) $(MACRO_LIBS)" SDC_FILE=$(SDC_lec_top) \
	$$(call layout,flow/handoff_compare.tcl,$(HANDOFF_COMPARE)/$(1)/flat_$$*.log)

$(HANDOFF_COMPARE)/$(1)/compare_%.txt: $(HANDOFF_COMPARE)/$(1)/arcs_%.tsv $(HANDOFF_COMPARE)/$(1)/view_%.tsv \
  $(HANDOFF_COMPARE)/$(1)/flat_%.tsv flow/compare_abstract.py
	python3 flow/compare_abstract.py compare --arcs $$< --liberty $(HANDOFF)/$(1)/lec_top/lec_top_$$*.lib \
	  --view $(HANDOFF_COMPARE)/$(1)/view_$$*.tsv --flat $(HANDOFF_COMPARE)/$(1)/flat_$$*.tsv --label "$(1) $$*" --out $$@
endef
$(foreach state,$(HANDOFF_STATES),$(eval $(call handoff_compare,$(state))))

handoff-compare: $(foreach state,$(HANDOFF_STATES),$(foreach corner,$(HANDOFF_COMPARE_CORNERS),\
  $(HANDOFF_COMPARE)/$(state)/compare_$(corner).txt))
	@for report in $^; do tail -n 1 $$report; done
	$(if $(GRADE),,$(MAKE) --no-print-directory GRADE=1100 handoff-compare)

# the comparison without one flat figure, and the top's abstract without its
# VDD pin, must both fail
HANDOFF_BAD = $(HANDOFF)/bad
handoff-bad: $(addprefix $(HANDOFF_COMPARE)/signed/,arcs_SS.tsv view_SS.tsv flat_SS.tsv) $(HANDOFF)/signed/lec_top/lec_top.lef
	@mkdir -p $(HANDOFF_BAD)
	grep -v -P '^pass1_valid\tinput\tsetup\t' $(HANDOFF_COMPARE)/signed/flat_SS.tsv > $(HANDOFF_BAD)/flat_SS.tsv
	@if python3 flow/compare_abstract.py compare --arcs $(HANDOFF_COMPARE)/signed/arcs_SS.tsv \
	  --liberty $(HANDOFF)/signed/lec_top/lec_top_SS.lib --view $(HANDOFF_COMPARE)/signed/view_SS.tsv \
	  --flat $(HANDOFF_BAD)/flat_SS.tsv --label "spoiled SS" --out $(HANDOFF_BAD)/compare_SS.txt > $(HANDOFF_BAD)/compare.log; then \
	  echo "handoff-bad: the comparison passed without a flat figure"; exit 1; fi
	grep -q '^FAIL  no slack in the flat session .* for pass1_valid input setup clk$$' $(HANDOFF_BAD)/compare.log
	awk '/^  PIN VDD$$/ { skip = 1 } !skip { print } /^  END VDD$$/ { skip = 0 }' \
	  $(HANDOFF)/signed/lec_top/lec_top.lef > $(HANDOFF_BAD)/lec_top.lef
	@if LEVEL=lec_top VIEW=lef_check DATABASE=$(BUILD)/lec_top/final.odb OUTPUT=$(HANDOFF_BAD)/lec_top.lef \
	  CHECK_REPORT=$(HANDOFF_BAD)/lec_top_lef_check.txt \
	  $(call layout,flow/handoff_views.tcl,$(HANDOFF_BAD)/lec_top_lef_check.log); then \
	  echo "handoff-bad: the abstract without VDD passed"; exit 1; fi
	grep -q '^FAIL  supply pin VDD (POWER) is missing$$' $(HANDOFF_BAD)/lec_top_lef_check.txt
	@echo "handoff-bad: the comparison and the supply pin check failed on their spoiled inputs"
