# Hold endpoints by class, before hold repair, and the hold buffers of the
# finished levels by the class of path that they serve. Each level is timed at
# the fast corner in the functional mode: the libraries time the SI and D pins
# of a scan flop whatever its enable, so the shift mode lists the same
# endpoints. HOLD_BUILD names the build to read, the grade's by default.
HOLD_BUILD ?= $(BUILD)
HOLD_DIR ?= $(BUILD)/hold_classes
HOLD_MARGIN_PS ?= 10
hold_views = $(foreach part,$(PARTITIONS),$(HOLD_BUILD)/$(part)/views/$(part)$(1))
hold_prehold_db = $(if $(filter lec_top,$(1)),8_prehold,7_prehold)
hold_spef = $(if $(filter lec_top,$(1)),$(HOLD_BUILD)/lec_top/reports/prehold.spef)

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_DIR)
	@$(foreach level,$(LEVELS), \
	  test -f $(HOLD_BUILD)/$(level)/$(call hold_prehold_db,$(level)).odb \
	    || { echo "hold-classes: no $(HOLD_BUILD)/$(level)/$(call hold_prehold_db,$(level)).odb"; exit 1; }; \
	  LEVEL=$(level) DB=$(HOLD_BUILD)/$(level)/$(call hold_prehold_db,$(level)).odb \
	  SPEF_FILE=$(call hold_spef,$(level)) SDC_FILE=constraints/$(level)_func.sdc \
	  MARGIN_PS=$(HOLD_MARGIN_PS) REPORT=$(HOLD_DIR)/$(level)_endpoints.tsv \
	  LIB_FILES="$(call cell_libs,FF) $(MACRO_LIBS) $(if $(filter lec_top,$(level)),$(call hold_views,_FF.lib))" \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter lec_top,$(level)),$(call hold_views,.lef))" \
	  $(call layout,flow/hold_classes.tcl,$(HOLD_DIR)/$(level)_endpoints.log) \
	    || { tail -n 5 $(HOLD_DIR)/$(level)_endpoints.log; exit 1; }; \
	  LEVEL=$(level) DB=$(HOLD_BUILD)/$(level)/final.odb REPORT=$(HOLD_DIR)/$(level)_buffers.txt \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter lec_top,$(level)),$(call hold_views,.lef))" \
	  $(call layout,flow/hold_buffers.tcl,$(HOLD_DIR)/$(level)_buffers.log) \
	    || { tail -n 5 $(HOLD_DIR)/$(level)_buffers.log; exit 1; };)
	python3 flow/hold_classes.py --margin $(HOLD_MARGIN_PS) --out $(HOLD_DIR)/classes.txt \
	  $(foreach level,$(LEVELS),$(level)=$(HOLD_DIR)/$(level)_endpoints.tsv)
	@$(foreach level,$(LEVELS),sed -n '/^hold buffers:/p;/^hold chains/,$$p' $(HOLD_DIR)/$(level)_buffers.txt \
	  | sed 's/^/$(level): /';)

# Release 1.1 of the grade, built again from its commit with two checkpoints
# added, the tree before hold repair and the routed top before its hold step,
# which change no result. Its hold classes then come from the same rules.
RELEASE_1_1_COMMIT = a6a24a1
RELEASE_1_1_DIR ?= $(BUILD)/release_1_1
.PHONY: release-1.1 hold-classes-1.1
release-1.1:
	@test -d $(RELEASE_1_1_DIR) || git worktree add --detach $(RELEASE_1_1_DIR) $(RELEASE_1_1_COMMIT)
	cd $(RELEASE_1_1_DIR) && git checkout -q -- flow && git apply $(CURDIR)/flow/release_1_1_prehold.patch
	$(MAKE) -C $(RELEASE_1_1_DIR) grade-1100

hold-classes-1.1: release-1.1
	$(MAKE) GRADE=1100 hold-classes HOLD_BUILD=$(RELEASE_1_1_DIR)/build/grade_1100 HOLD_DIR=$(BUILD)/hold_classes_1_1
