# four-state runs of the idle design after reset
FOUR_STATE_DIR = $(BUILD)/checks/four_state
FOUR_STATE_BAD_DIR = $(BUILD)/checks/four_state_bad
FOUR_STATE_BENCH = checks/four_state/bench.sv
FOUR_STATE_RTL_DIR ?= rtl
FOUR_STATE_MACROS = $(sort $(wildcard $(FOUR_STATE_RTL_DIR)/macros/*.sv))
FOUR_STATE_TOP_RTL ?= $(RTL_lec_top)
FOUR_STATE_LANE ?= $(BUILD)/lec_lane/final.v
FOUR_STATE_TOP ?= $(BUILD)/lec_top/final.v
FOUR_STATE_NETLISTS = $(BUILD)/lec_density/final.v $(FOUR_STATE_LANE) $(FOUR_STATE_TOP)
FOUR_STATE_OPTIONS = $(SIM_DEFAULT_TIMESCALE) $(SIM_THREAD_OPTIONS)
FOUR_STATE_TIME_LIMIT = 900
FOUR_STATE_CONTROLS = 18
four_state_controls = '^(pass[12]_ready|out_valid\[[0-3]\]|out_last\[[0-3]\]|s_axi_[a-z]+|irq) +(clk|axi_clk) '

# the clock-gate wrapper instantiates the kit's gate cell, so the RTL run
# reads the kit's cell models as well
FOUR_STATE_RTL = $(FOUR_STATE_TOP_RTL) $(FOUR_STATE_MACROS) $(CELL_MODEL_DIR)/cells.f $(FOUR_STATE_BENCH)
FOUR_STATE_NETLIST = $(CELL_MODEL_DIR)/cells.f $(FOUR_STATE_MACROS) $(FOUR_STATE_NETLISTS) $(FOUR_STATE_BENCH)

# the lane's output-stage valid flop without its reset, and in a copy of the
# lane's netlist with its data pin open
FOUR_STATE_OUTPUT_RTL = $(FOUR_STATE_RTL_DIR)/lec_lane_output.sv
FOUR_STATE_SPOILED = $(FOUR_STATE_BAD_DIR)/lec_lane_output.sv
FOUR_STATE_BAD_RTL = $(patsubst $(FOUR_STATE_OUTPUT_RTL),$(FOUR_STATE_SPOILED),$(FOUR_STATE_RTL))
FOUR_STATE_SPOILED_LANE = $(FOUR_STATE_BAD_DIR)/lec_lane.v
FOUR_STATE_BAD_NETLIST = $(patsubst $(FOUR_STATE_LANE),$(FOUR_STATE_SPOILED_LANE),$(FOUR_STATE_NETLIST))

.PHONY: check-four-state check-four-state-rtl check-four-state-netlist check-four-state-bad check-four-state-eco

check-four-state: check-four-state-rtl check-four-state-netlist

# $(call four_state_run,name,sources,options,folder) leaves the exit status in folder/name.status
define four_state_run
@mkdir -p $(4)
@rm -f $(4)/$(1).f $(4)/$(1).txt $(4)/$(1).log $(4)/$(1).status
@for file in $(2); do \
  [ -f $$file ] || { echo "check-four-state-$(1): FAIL, missing $$file" >&2; exit 1; }; \
  case $$file in *.f) echo "-f $(abspath .)/$$file" ;; *) echo "$(abspath .)/$$file" ;; esac; \
done > $(4)/$(1).f
@status=0; timeout $(FOUR_STATE_TIME_LIMIT) \
  $(call simulate,$(4)/$(1).f,four_state_bench,$(4)/$(1).log,$(3) +level=$(1) +report=$(4)/$(1).txt +sources=$(4)/$(1).f) \
  || status=$$?; echo $$status > $(4)/$(1).status
endef

# $(call four_state_verdict,name,folder) passes only on a clean run with a complete report
define four_state_verdict
@status=$$(cat $(2)/$(1).status); report=$(2)/$(1).txt; \
if [ "$$status" = 124 ]; then echo "check-four-state-$(1): FAIL, time-out after $(FOUR_STATE_TIME_LIMIT) s"; exit 1; fi; \
if [ ! -s $$report ] || ! grep -q '^result: ' $$report; then \
  tail -n 20 $(2)/$(1).log; echo "check-four-state-$(1): FAIL, no complete report (exit $$status), see $(2)/$(1).log"; exit 1; fi; \
controls=$$(grep -cE $(four_state_controls) $$report); \
grep -E $(four_state_controls) $$report | sed 's/^/check-four-state-$(1): /'; \
grep -E '^(out_data|s_axi_rdata|read |not checked|four-state start)' $$report | sed 's/^/check-four-state-$(1): /'; \
if [ "$$status" != 0 ] || [ "$$controls" != $(FOUR_STATE_CONTROLS) ] || grep -q 'FAIL' $$report \
  || ! grep -q '^result: PASS$$' $$report; then \
  echo "check-four-state-$(1): FAIL, exit $$status, $$controls of $(FOUR_STATE_CONTROLS) control outputs reported, see $$report"; exit 1; fi; \
echo "check-four-state-$(1): PASS, $$controls control outputs known after reset, report $$report"
endef

check-four-state-rtl: $(CELL_MODEL_DIR)/cells.f
	$(call four_state_run,rtl,$(FOUR_STATE_RTL),$(FOUR_STATE_OPTIONS),$(FOUR_STATE_DIR))
	$(call four_state_verdict,rtl,$(FOUR_STATE_DIR))

check-four-state-netlist: $(CELL_MODEL_DIR)/cells.f
	$(call four_state_run,netlist,$(FOUR_STATE_NETLIST),$(FOUR_STATE_OPTIONS) $(GATE_SIM_OPTIONS),$(FOUR_STATE_DIR))
	$(call four_state_verdict,netlist,$(FOUR_STATE_DIR))

# both runs again on the patched sources and the changed lane's netlist
check-four-state-eco:
	@$(MAKE) --no-print-directory check-four-state $(ECO_CHECK_SETTINGS) FOUR_STATE_DIR=$(CHECKS_ECO)/four_state \
	  FOUR_STATE_RTL_DIR=$(ECO_SRC)/rtl FOUR_STATE_TOP_RTL='$(ECO_RTL_lec_top)' FOUR_STATE_LANE=$(ECO_LANE)/final.v \
	  FOUR_STATE_TOP=$(ECO_TOP)/final.v

# $(call four_state_expect_failure,name,folder) passes only if the run failed
# on out_valid of every lane
define four_state_expect_failure
@status=$$(cat $(2)/$(1).status); report=$(2)/$(1).txt; \
if [ "$$status" = 0 ] || [ "$$status" = 124 ] || [ ! -s $$report ] || ! grep -q '^result: FAIL$$' $$report; then \
  echo "check-four-state-bad: the spoiled $(1) did not fail the check (exit $$status), see $$report"; exit 1; fi; \
for lane in 0 1 2 3; do \
  grep -Eq "^out_valid\[$$lane\] .*FAIL" $$report \
    || { echo "check-four-state-bad: the spoiled $(1) did not report out_valid[$$lane]"; exit 1; }; \
done; \
grep -E 'FAIL|^result' $$report | sed 's/^/check-four-state-bad: $(1): /'
endef

# the same checks on the spoiled copies; the target passes only if both fail
check-four-state-bad: $(CELL_MODEL_DIR)/cells.f
	@mkdir -p $(FOUR_STATE_BAD_DIR)
	@[ -n "$(filter $(FOUR_STATE_SPOILED),$(FOUR_STATE_BAD_RTL))" ] && [ -n "$(filter $(FOUR_STATE_SPOILED_LANE),$(FOUR_STATE_BAD_NETLIST))" ] \
	  || { echo "check-four-state-bad: $(FOUR_STATE_OUTPUT_RTL) or $(FOUR_STATE_LANE) is not among the run's sources"; exit 1; }
	sed "/if (!rst_n) begin/,/end else begin/{/out_valid <= 1'b0;/d}" $(FOUR_STATE_OUTPUT_RTL) > $(FOUR_STATE_SPOILED)
	@[ "$$(diff $(FOUR_STATE_OUTPUT_RTL) $(FOUR_STATE_SPOILED) | grep -c '^<')" = 1 ] \
	  || { echo "check-four-state-bad: the spoiled RTL does not differ by the one reset line"; exit 1; }
	sed '/u_output\.out_valid\$$_/,/;/s/\.D([^)]*)/.D(spoiled_open)/' $(FOUR_STATE_LANE) > $(FOUR_STATE_SPOILED_LANE)
	@[ "$$(diff $(FOUR_STATE_LANE) $(FOUR_STATE_SPOILED_LANE) | grep -c '^<')" = 1 ] \
	  || { echo "check-four-state-bad: the spoiled netlist does not differ by the one data pin"; exit 1; }
	$(call four_state_run,rtl,$(FOUR_STATE_BAD_RTL),$(FOUR_STATE_OPTIONS),$(FOUR_STATE_BAD_DIR))
	$(call four_state_expect_failure,rtl,$(FOUR_STATE_BAD_DIR))
	$(call four_state_run,netlist,$(FOUR_STATE_BAD_NETLIST),$(FOUR_STATE_OPTIONS) $(GATE_SIM_OPTIONS),$(FOUR_STATE_BAD_DIR))
	$(call four_state_expect_failure,netlist,$(FOUR_STATE_BAD_DIR))
	@echo "check-four-state-bad: both spoiled copies failed as expected"
