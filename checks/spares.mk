ifeq ($(GRADE),1100)
# spare cells of every routed level
SPARES_DIR = $(BUILD)/checks/spares
SPARES_BAD_DIR = $(BUILD)/checks/spares_bad
SPARES_LEFS = $(CELL_LEFS) $(MACRO_LEFS)
spares_lefs_lec_top = $(PARTITION_LEFS)

# $(call spares_check,level,final DEF,netlist,report): exits as the report does
spares_check = $(PYTHON_EXE) -B checks/spares/check.py --level $(1) --def $(2) --netlist $(3) \
  --reference $(BUILD)/$(1)/5_spares.def --stage-report $(BUILD)/$(1)/reports/spares.txt \
  --lef $(SPARES_LEFS) $(spares_lefs_$(1)) --report $(4)

# The layouts are no prerequisites, since their rules could start a layout run.
.PHONY: check-spares check-spares-bad $(addprefix check-spares-,$(LEVELS))
check-spares: $(addprefix check-spares-,$(LEVELS))

$(addprefix check-spares-,$(LEVELS)): check-spares-%:
	@$(call spares_check,$*,$(BUILD)/$*/final.def,$(BUILD)/$*/final.v,$(SPARES_DIR)/$*.txt)

# The top without one cluster and with a spare flop on a clock net must fail,
# and so must the check without a netlist.
SPARES_BAD_CLUSTER = c04
check-spares-bad:
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	$(PYTHON_EXE) -B checks/spares/spoil.py --def $(BUILD)/lec_top/final.def --cluster $(SPARES_BAD_CLUSTER) \
	  --out $(SPARES_BAD_DIR)/final.def
	@if $(call spares_check,lec_top,$(SPARES_BAD_DIR)/final.def,$(BUILD)/lec_top/final.v,$(SPARES_BAD_DIR)/lec_top.txt) \
	  > $(SPARES_BAD_DIR)/lec_top.log 2>&1; then \
	  echo "check-spares-bad: the spoiled DEF passed"; exit 1; fi
	@$(PYTHON_EXE) -B checks/spares/spoil.py --expect spoiled --cluster $(SPARES_BAD_CLUSTER) $(SPARES_BAD_DIR)/lec_top.txt
	@if $(call spares_check,lec_top,$(BUILD)/lec_top/final.def,$(SPARES_BAD_DIR)/missing.v,$(SPARES_BAD_DIR)/missing.txt) \
	  > $(SPARES_BAD_DIR)/missing.log 2>&1; then \
	  echo "check-spares-bad: the check passed without a netlist"; exit 1; fi
	@$(PYTHON_EXE) -B checks/spares/spoil.py --expect missing --cluster $(SPARES_BAD_CLUSTER) $(SPARES_BAD_DIR)/missing.txt
	@grep -h '^FAIL' $(SPARES_BAD_DIR)/lec_top.txt $(SPARES_BAD_DIR)/missing.txt | sed 's/^/check-spares-bad: /'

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
