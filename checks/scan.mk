SCAN_DIR = $(BUILD)/checks/scan
SCAN_BAD_DIR = $(BUILD)/checks/scan_bad
SCAN_MODELS = $(sort $(wildcard rtl/macros/*.sv))

# the lane's layout folder, its netlist and chain report; a change that
# leaves the chains as they were may take the report of the lane it started from
SCAN_LANE ?= $(BUILD)/lec_lane
SCAN_LANE_CHAINS ?= $(SCAN_LANE)/reports/scan_chains.txt
# the top's layout folder
SCAN_TOP ?= $(BUILD)/lec_top
scan_folder = $(if $(filter lec_top,$(1)),$(SCAN_TOP),$(BUILD)/$(1))
scan_chains = $(if $(filter lec_lane,$(1)),$(SCAN_LANE_CHAINS),$(call scan_folder,$(1))/reports/scan_chains.txt)

# top scan ports: 9:0 the top's chains, 17:10 the density partition's,
# 8k+25:8k+18 lane k's
scan_netlists_lec_lane = $(SCAN_LANE)/final.v
scan_netlists_lec_density = $(BUILD)/lec_density/final.v
scan_netlists_lec_top = $(SCAN_TOP)/final.v $(BUILD)/lec_density/final.v $(SCAN_LANE)/final.v
scan_partitions_lec_top = u_density=$(BUILD)/lec_density/reports/scan_chains.txt:10 \
  u_lane0=$(SCAN_LANE_CHAINS):18 \
  u_lane1=$(SCAN_LANE_CHAINS):26 \
  u_lane2=$(SCAN_LANE_CHAINS):34 \
  u_lane3=$(SCAN_LANE_CHAINS):42
scan_clocks_lec_lane = clk
scan_clocks_lec_density = clk
scan_clocks_lec_top = clk axi_clk
scan_resets_lec_lane = rst_n
scan_resets_lec_density = rst_n
scan_resets_lec_top = rst_n axi_rst_n

# $(call scan_check,level,netlists,folder,report): exits as the report does
define scan_check
rm -rf $(3) && mkdir -p $(3) && { \
  $(PYTHON_EXE) -B checks/scan/harness.py --level $(1) --netlist $(2) \
    --chains $(call scan_chains,$(1)) --partition $(scan_partitions_$(1)) \
    --cells $(CELL_MODEL_DIR)/cells.f --models $(SCAN_MODELS) \
    --clocks $(scan_clocks_$(1)) --resets $(scan_resets_$(1)) --out $(3) > $(3)/harness.log 2>&1; \
  echo $$? > $(3)/harness.status; \
  if [ -f $(3)/scan_shift.sv ]; then \
    $(call simulate,$(3)/files.f,scan_shift,$(3)/simulation.log,$(GATE_SIM_OPTIONS) $(SIM_THREAD_OPTIONS)); \
    echo $$? > $(3)/simulation.status; \
  fi; \
  $(PYTHON_EXE) -B checks/scan/report.py $(3) $(4); }
endef

.PHONY: check-scan check-scan-bad check-scan-eco $(addprefix check-scan-,$(LEVELS))

check-scan: $(addprefix check-scan-,$(LEVELS))

$(addprefix check-scan-,$(LEVELS)): check-scan-%: $(CELL_MODEL_DIR)/cells.f
	@$(call scan_check,$*,$(scan_netlists_$*),$(SCAN_DIR)/$*,$(SCAN_DIR)/$*.txt)

# every level again with the changed lane and top
check-scan-eco:
	@$(MAKE) --no-print-directory check-scan $(ECO_CHECK_SETTINGS) SCAN_DIR=$(CHECKS_ECO)/scan SCAN_LANE=$(ECO_LANE) \
	  SCAN_TOP=$(ECO_TOP)

# one flop of SCAN_LANE's netlist is taken out of chain 3, which must then
# fail alone, shifting a cycle early and with the other polarity
SCAN_BAD_CHAIN = 3

check-scan-bad: $(CELL_MODEL_DIR)/cells.f
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	@$(PYTHON_EXE) -B checks/scan/spoil_chain.py --netlist $(SCAN_LANE)/final.v --module lec_lane \
	  --chains $(SCAN_LANE_CHAINS) --chain $(SCAN_BAD_CHAIN) \
	  --out $(SCAN_BAD_DIR)/final.v > $(SCAN_BAD_DIR)/spoil.txt && cat $(SCAN_BAD_DIR)/spoil.txt
	@if $(call scan_check,lec_lane,$(SCAN_BAD_DIR)/final.v,$(SCAN_BAD_DIR)/lec_lane,$(SCAN_BAD_DIR)/lec_lane.txt); then \
	  echo "check-scan-bad: the broken chain passed"; exit 1; fi
	@$(PYTHON_EXE) -B checks/scan/expect_broken.py $(SCAN_BAD_DIR)/lec_lane.txt \
	  $(SCAN_LANE_CHAINS) $(SCAN_BAD_CHAIN)
