ifeq ($(GRADE),1100)
# The changed top against the signed-off one, layer by layer: only the
# routing layers M1 to M9 and V1 to V8 may differ.
MASKS_DIR = $(BUILD)/checks/masks
MASKS_BAD_DIR = $(BUILD)/checks/masks_bad
MASKS_BEFORE = $(BUILD)/lec_top/final.gds
MASKS_AFTER ?= $(BUILD)/lec_top_metal_eco/final.gds
MASKS_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(call masks_check,after GDS,report): exits as the report does
masks_check = $(PYTHON_EXE) -B checks/masks/compare.py --before $(MASKS_BEFORE) --after $(1) --top lec_top \
  --layer-map $(MASKS_LAYER_MAP) --report $(2)

# The layouts are no prerequisites, since their rules could start a layout run.
.PHONY: check-masks check-masks-bad
check-masks:
	@$(call masks_check,$(MASKS_AFTER),$(MASKS_DIR)/lec_top.txt)

# The changed top with a spare cell of the lane moved by one site must fail
# on base layers, and so must the check without a changed top.
MASKS_BAD_INSTANCE = spare_*
check-masks-bad:
	@rm -rf $(MASKS_BAD_DIR) && mkdir -p $(MASKS_BAD_DIR)
	$(PYTHON_EXE) -B checks/masks/spoil.py --gds $(MASKS_AFTER) --cell lec_lane --instance '$(MASKS_BAD_INSTANCE)' \
	  --out $(MASKS_BAD_DIR)/final.gds
	@if $(call masks_check,$(MASKS_BAD_DIR)/final.gds,$(MASKS_BAD_DIR)/lec_top.txt) \
	  > $(MASKS_BAD_DIR)/lec_top.log 2>&1; then \
	  echo "check-masks-bad: the spoiled GDS passed"; exit 1; fi
	@$(PYTHON_EXE) -B checks/masks/spoil.py --expect spoiled --cell lec_lane $(MASKS_BAD_DIR)/lec_top.txt
	@if $(call masks_check,$(MASKS_BAD_DIR)/missing.gds,$(MASKS_BAD_DIR)/missing.txt) \
	  > $(MASKS_BAD_DIR)/missing.log 2>&1; then \
	  echo "check-masks-bad: the check passed without a changed GDS"; exit 1; fi
	@$(PYTHON_EXE) -B checks/masks/spoil.py --expect missing --cell lec_lane $(MASKS_BAD_DIR)/missing.txt
	@grep -h '^FAIL' $(MASKS_BAD_DIR)/lec_top.txt $(MASKS_BAD_DIR)/missing.txt | sed 's/^/check-masks-bad: /'
endif
