ifeq ($(GRADE),1100)
# spare cells of every routed level
SPARES_DIR = $(BUILD)/checks/spares
SPARES_BAD_DIR = $(BUILD)/checks/spares_bad
SPARES_LEFS = $(CELL_LEFS) $(MACRO_LEFS)
spares_lefs_lec_top = $(PARTITION_LEFS)

# the lane after the metal-only change, held to the routed lane it started from
SPARES_CHANGED = $(BUILD)/lec_lane_metal_eco
SPARES_BASE = $(BUILD)/lec_lane
# release 1.3's change is no longer built, so check-spares takes it only
# with SPARES_METAL_ECO=yes (its own checks at that release's commit), and a
# missing folder then fails
SPARES_METAL_ECO ?= no
ifeq ($(filter yes no,$(SPARES_METAL_ECO)),)
$(error SPARES_METAL_ECO is yes or no, not '$(SPARES_METAL_ECO)')
endif
SPARES_LEVELS = $(LEVELS) $(if $(filter yes,$(SPARES_METAL_ECO)),lec_lane_metal_eco)

# $(call spares_check,level,folder of the spare stage,final DEF,netlist,report[,base DEF]):
# exits as the report does
spares_check = $(PYTHON_EXE) -B checks/spares/check.py --level $(1) --def $(3) --netlist $(4) \
  --reference $(2)/5_spares.def --stage-report $(2)/reports/spares.txt \
  --lef $(SPARES_LEFS) $(spares_lefs_$(1)) --report $(5) $(if $(6),--base $(6))

# The layouts are no prerequisites, since their rules could start a layout run.
.PHONY: check-spares check-spares-bad $(addprefix check-spares-,$(LEVELS) lec_lane_metal_eco)
check-spares: $(addprefix check-spares-,$(SPARES_LEVELS))

$(addprefix check-spares-,$(LEVELS)): check-spares-%:
	@$(call spares_check,$*,$(BUILD)/$*,$(BUILD)/$*/final.def,$(BUILD)/$*/final.v,$(SPARES_DIR)/$*.txt)

check-spares-lec_lane_metal_eco:
	@$(call spares_check,lec_lane_metal_eco,$(SPARES_BASE),$(SPARES_CHANGED)/final.def,$(SPARES_CHANGED)/final.v,\
	  $(SPARES_DIR)/lec_lane_metal_eco.txt,$(SPARES_BASE)/final.def)

# The top without one cluster and with a spare flop on a clock net must fail,
# and so must the check without a netlist. Two spares of a lane cluster put to
# use must pass, and fail once one of them is moved by a site and the other's
# input is left floating. They are put to use on the routed lane, so that the
# case runs whether the changed lane exists or not.
SPARES_BAD_CLUSTER = c04
SPARES_BAD_USED_CLUSTER = c11
SPARES_BAD_USED = $(SPARES_BAD_DIR)/used
check-spares-bad:
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	$(PYTHON_EXE) -B checks/spares/spoil.py --def $(BUILD)/lec_top/final.def --cluster $(SPARES_BAD_CLUSTER) \
	  --out $(SPARES_BAD_DIR)/final.def
	@if $(call spares_check,lec_top,$(BUILD)/lec_top,$(SPARES_BAD_DIR)/final.def,$(BUILD)/lec_top/final.v,$(SPARES_BAD_DIR)/lec_top.txt) \
	  > $(SPARES_BAD_DIR)/lec_top.log 2>&1; then \
	  echo "check-spares-bad: the spoiled DEF passed"; exit 1; fi
	@$(PYTHON_EXE) -B checks/spares/spoil.py --expect spoiled --cluster $(SPARES_BAD_CLUSTER) $(SPARES_BAD_DIR)/lec_top.txt
	@if $(call spares_check,lec_top,$(BUILD)/lec_top,$(BUILD)/lec_top/final.def,$(SPARES_BAD_DIR)/missing.v,$(SPARES_BAD_DIR)/missing.txt) \
	  > $(SPARES_BAD_DIR)/missing.log 2>&1; then \
	  echo "check-spares-bad: the check passed without a netlist"; exit 1; fi
	@$(PYTHON_EXE) -B checks/spares/spoil.py --expect missing --cluster $(SPARES_BAD_CLUSTER) $(SPARES_BAD_DIR)/missing.txt
	$(PYTHON_EXE) -B checks/spares/spoil.py --use --def $(SPARES_BASE)/final.def --netlist $(SPARES_BASE)/final.v \
	  --cluster $(SPARES_BAD_USED_CLUSTER) --out $(SPARES_BAD_USED)
	@$(call spares_check,lec_lane,$(SPARES_BASE),$(SPARES_BAD_USED)/final.def,$(SPARES_BAD_USED)/final.v,\
	  $(SPARES_BAD_USED)/used.txt,$(SPARES_BASE)/final.def) > $(SPARES_BAD_USED)/used.log 2>&1 || \
	  { echo "check-spares-bad: the lane with two spares put to use failed, see $(SPARES_BAD_USED)/used.txt"; exit 1; }
	@if $(call spares_check,lec_lane,$(SPARES_BASE),$(SPARES_BAD_USED)/spoiled.def,$(SPARES_BAD_USED)/final.v,\
	  $(SPARES_BAD_USED)/spoiled.txt,$(SPARES_BASE)/final.def) > $(SPARES_BAD_USED)/spoiled.log 2>&1; then \
	  echo "check-spares-bad: the spoiled used spares passed"; exit 1; fi
	@$(PYTHON_EXE) -B checks/spares/spoil.py --expect used --cluster $(SPARES_BAD_USED_CLUSTER) $(SPARES_BAD_USED)/spoiled.txt
	@grep -h '^FAIL' $(SPARES_BAD_DIR)/lec_top.txt $(SPARES_BAD_DIR)/missing.txt $(SPARES_BAD_USED)/spoiled.txt \
	  | sed 's/^/check-spares-bad: /'

# tables and pictures of each level's spare cells for the integration notes
SPARES_TABLES = $(BUILD)/spares
.PHONY: spare-tables
spare-tables:
	@mkdir -p $(SPARES_TABLES)
	@for level in $(LEVELS); do \
	  lefs="$(SPARES_LEFS)"; [ $$level = lec_top ] && lefs="$$lefs $(spares_lefs_lec_top)"; \
	  $(PYTHON_EXE) -B flow/spare_table.py $(BUILD)/$$level/final.def --level $$level --lef $$lefs \
	    --table $(SPARES_TABLES)/$$level.rst --picture $(SPARES_TABLES)/$$level.png || exit 1; \
	  echo "$(SPARES_TABLES)/$$level.rst $(SPARES_TABLES)/$$level.png"; \
	done
endif

ifeq ($(GRADE),1100)
# the changed lane's spares, the used ones marked
SPARES_METAL_ECO_TABLES ?= $(BUILD)/spares
.PHONY: spare-tables-metal-eco
spare-tables-metal-eco:
	@mkdir -p $(SPARES_METAL_ECO_TABLES)
	@$(PYTHON_EXE) -B flow/spare_table.py $(BUILD)/lec_lane_metal_eco/final.def --level lec_lane_metal_eco \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --used --width 1200 --table $(SPARES_METAL_ECO_TABLES)/lec_lane_metal_eco.rst \
	  --picture $(SPARES_METAL_ECO_TABLES)/lec_lane_metal_eco.png
	@echo "$(SPARES_METAL_ECO_TABLES)/lec_lane_metal_eco.rst $(SPARES_METAL_ECO_TABLES)/lec_lane_metal_eco.png"
endif
