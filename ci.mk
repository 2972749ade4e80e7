include tools/equivalence.mk

CI_DIR = $(BUILD)/ci
CHECK_FLOW_BAD = $(BUILD)/check_flow_bad
CI_BENCH = lec_lane lec_density lec_top lec_lane_eco
CI_STREAMS = $(addprefix bench-,$(CI_BENCH)) layout grade
CI_SOURCES = -o $(ECO_SRC)/sig -o $(ECO_SRC)/patched -o $(GRADE_SRC)/sig -o $(GRADE_SRC)/patched

.PHONY: ci ci-bench ci-layout ci-flow ci-equiv ci-early ci-floorplan check-flow-bad

# The patched copies are made first, since every stream reads them. Then the
# bench runs, the layout steps at the first grade and the grade's own run side
# by side; each stream stops at its first failure.
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-src grade-src || { echo "ci: the patched sources failed"; exit 1; }; \
	CI_START=$$start $(MAKE) --no-print-directory -k -j $(words $(CI_STREAMS)) $(CI_SOURCES) \
	  $(addprefix ci-stream-,$(CI_STREAMS)) PARTITION_VIEWS=placed THREADS=$(CI_THREADS); status=$$?; \
	passed=$$(ls $(CI_DIR)/passed 2>/dev/null | wc -l); \
	echo "ci: $$passed of $(words $(CI_STREAMS)) streams passed in $$(( $$(date +%s) - start )) s"; \
	exit $$status

CI_THREADS = 4

ci-stream-%:
	@mkdir -p $(CI_DIR)/passed && rm -f $(CI_DIR)/passed/$*
	@$(MAKE) --no-print-directory $(CI_SOURCES) ci-$* || { echo "ci: stream $* failed"; exit 1; }
	@touch $(CI_DIR)/passed/$*
	@echo "ci: stream $* passed at $$(( $$(date +%s) - $${CI_START:-$$(date +%s)} )) s"

# lock, design description, bench and coverage on every level, mutants on the
# top, and the same with mutants on the lane after the late change
ci_bench_checks = lock,design,bench,coverage$(if $(filter lec_top lec_lane_eco,$(1)),$(comma)mutants)
comma = ,

ci-bench: $(addprefix ci-bench-,$(CI_BENCH))

ci-bench-%:
	signoff run -j $(THREADS) signoff/$*.toml --only $(call ci_bench_checks,$*) --out $(CI_DIR)/$*_bench

# the flow through placement at the first grade, its equivalence, the early
# sign-off runs and the floorplan check, one after another
ci-layout:
	@for step in flow equiv early floorplan; do \
	  $(MAKE) --no-print-directory $(CI_SOURCES) ci-$$step || { echo "ci: step $$step failed"; exit 1; }; \
	  echo "ci: step $$step passed at $$(( $$(date +%s) - $${CI_START:-$$(date +%s)} )) s"; \
	done

ci-flow: check-flow-lec_lane check-flow-bad

ci-equiv: equiv-lec_lane

ci-early: $(addprefix ci-early-,$(LEVELS))

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad

# checks after global placement; the netlist for the equivalence check is written only if they pass
$(BUILD)/%/sig/check_flow: $(BUILD)/%/5_gpl.odb FORCE
	$(call signature,$< $(SDC_$*) $(call FLOW_SCRIPTS,check_flow) flow/$*.tcl)

$(BUILD)/%/5_gpl_equiv.v: $(BUILD)/%/sig/check_flow
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@$(LAYOUT_ENV) $(call layout,flow/check_flow.tcl,$(BUILD)/$*/logs/check_flow.log) \
	  || { cat $(BUILD)/$*/reports/check_flow.txt; echo "check-flow-$*: failed, see $(BUILD)/$*/logs/check_flow.log"; exit 1; }

check-flow-%: $(BUILD)/%/5_gpl_equiv.v
	@cat $(BUILD)/$*/reports/check_flow.txt

# every kind of fault that the checks look for, each in its own spoiled copy of the lane
CHECK_FLOW_CASES = unconstrained unmatched macro supply
check_flow_env = LEVEL=lec_lane RESULTS_DIR=$(CHECK_FLOW_BAD)/$(1) REPORTS_DIR=$(CHECK_FLOW_BAD)/$(1) \
  LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS)" SDC_FILE=$(CHECK_FLOW_BAD)/$(1)/constraints/$(notdir $(SDC_lec_lane))

expected_unconstrained = FAIL  check_setup: There (is|are) [0-9]+ unconstrained endpoints?;FAIL  check_setup: There (is|are) 1 output ports? missing set_output_delay
expected_unmatched = FAIL  [0-9]+ warnings reading;shot_readiness. not found
expected_macro = FAIL  1 macro overlaps;FAIL  1 macros outside the core;FAIL  1 macros not fixed
expected_supply = FAIL  1 supply pins off VDD and VSS;FAIL  grid of VDD connected

check-flow-bad: $(BUILD)/lec_lane/5_gpl_equiv.v
	@rm -rf $(CHECK_FLOW_BAD)
	@for case in $(CHECK_FLOW_CASES); do \
	  mkdir -p $(CHECK_FLOW_BAD)/$$case/constraints && cp -r $(dir $(SDC_lec_lane)). $(CHECK_FLOW_BAD)/$$case/constraints/ && \
	  cp $(BUILD)/lec_lane/5_gpl.odb $(CHECK_FLOW_BAD)/$$case/ || exit 1; \
	done
	sed -i '/get_ports shot_ready/d' $(CHECK_FLOW_BAD)/unconstrained/constraints/$(notdir $(SDC_lec_lane))
	echo 'set_false_path -to [get_ports shot_readiness]' >> $(CHECK_FLOW_BAD)/unmatched/constraints/$(notdir $(SDC_lec_lane))
	SOURCE=$(BUILD)/lec_lane/5_gpl.odb SPOIL=macro $(call check_flow_env,macro) \
	  $(call layout,flow/spoil_flow.tcl,$(CHECK_FLOW_BAD)/macro/spoil.log)
	SOURCE=$(BUILD)/lec_lane/5_gpl.odb SPOIL=supply $(call check_flow_env,supply) \
	  $(call layout,flow/spoil_flow.tcl,$(CHECK_FLOW_BAD)/supply/spoil.log)
	@$(foreach case,$(CHECK_FLOW_CASES), \
	  if $(call check_flow_env,$(case)) $(call layout,flow/check_flow.tcl,$(CHECK_FLOW_BAD)/$(case)/check.log); then \
	    echo "check-flow-bad: the $(case) case passed"; exit 1; fi; \
	  echo '$(expected_$(case))' | tr ';' '\n' | while read -r pattern; do \
	    grep -Eq "$$pattern" $(CHECK_FLOW_BAD)/$(case)/check_flow.txt \
	      || { echo "check-flow-bad: the $(case) case did not report: $$pattern"; exit 1; }; \
	  done || exit 1; \
	  awk '/^FAIL/ {shown = 1; print; next} /^      / && shown {print; next} {shown = 0}' \
	    $(CHECK_FLOW_BAD)/$(case)/check_flow.txt | sed 's/^/check-flow-bad: $(case): /';)
	@echo "check-flow-bad: every spoiled case failed as expected"

# constraints and taps of a placed level, by the sign-off command
ci-early-%: $(BUILD)/%/6_place.odb
	signoff run -j $(THREADS) signoff/$*$(SIGNOFF_SUFFIX).toml --early $(BUILD)/$*/6_place.def --out $(CI_DIR)/$*_early

# the same on every level of the 1.1 GHz grade, placed from its own synthesis
.PHONY: ci-grade
ci-grade:
	$(MAKE) --no-print-directory GRADE=1100 $(CI_SOURCES) ci-early
