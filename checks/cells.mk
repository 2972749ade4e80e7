# the kit's cell models for gate-level runs, in both threshold flavors; the
# kit models RVT only, so the LVT modules are renamed copies of them
CELL_MODEL_DIR = $(BUILD)/checks/cells
STDCELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(CELL_MODEL_DIR)/cells.f: $(STDCELL_MODELS)
	@rm -rf $(CELL_MODEL_DIR) && mkdir -p $(CELL_MODEL_DIR)
	@for model in $(STDCELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CELL_MODEL_DIR)/$$name.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CELL_MODEL_DIR)/$${name}_L.v; \
	  echo $(abspath $(CELL_MODEL_DIR))/$$name.v >> $@.new; \
	  echo $(abspath $(CELL_MODEL_DIR))/$${name}_L.v >> $@.new; \
	done
	@mv $@.new $@
