# the kit's cell models for gate-level runs, in every threshold flavour of
# the build; the kit models RVT only, so the other flavours' modules are
# renamed copies of them
CELL_MODEL_DIR = $(BUILD)/checks/cells
STDCELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODEL_FLAVOURS = $(filter-out R,$(foreach vt,$(VTS),$(call vt_tag,$(vt))))

$(CELL_MODEL_DIR)/cells.f: $(STDCELL_MODELS)
	@rm -rf $(CELL_MODEL_DIR) && mkdir -p $(CELL_MODEL_DIR)
	@for model in $(STDCELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CELL_MODEL_DIR)/$$name.v; \
	  echo $(abspath $(CELL_MODEL_DIR))/$$name.v >> $@.new; \
	  for flavour in $(CELL_MODEL_FLAVOURS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CELL_MODEL_DIR)/$${name}_$$flavour.v; \
	    echo $(abspath $(CELL_MODEL_DIR))/$${name}_$$flavour.v >> $@.new; \
	  done; \
	done
	@mv $@.new $@
