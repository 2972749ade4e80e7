# The 1.1 GHz speed grade is the design after the late change with the
# lane's LIMIT register, its patches applied in turn to a copy of the sources,
# synthesized and laid out afresh for a core clock of 909 ps with no ECO. It
# is built by the same rules as release 1.0, with GRADE=1100, in a folder of
# its own beside 1.0's databases.
GRADE_1100_BUILD = build/grade_1100
GRADE_1100_PERIOD_PS = 909
GRADE_PATCHES = eco/lec_lane_limit.patch eco/lec_lane_readback.patch eco/lec_table_reset.patch
GRADE_SRC = build/grade_src

ifeq ($(GRADE),1100)
BUILD = $(GRADE_1100_BUILD)
CLOCK_PERIOD_PS = $(GRADE_1100_PERIOD_PS)
# The route of the top's scan ports from the south edge to the farthest lane
# takes about 400 ps of buffered wire, which 30% of 909 ps does not leave.
SCAN_BUDGET_PS = 150
export CLOCK_PERIOD_PS SCAN_BUDGET_PS
# constraint settings that the stages' signatures include
SDC_VARIABLES = CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SCAN_BUDGET_PS=$(SCAN_BUDGET_PS)

# synthesis maps to RVT and LVT as for 1.0; layout may swap cells on
# critical paths to SLVT
VTS = RVT LVT SLVT
SYNTH_VTS = RVT LVT

# every level from the patched copy, the lane with its limit register
grade_sources = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(1))
RTL_lec_lane = $(call grade_sources,rtl/lec_pkg.sv $(WRAPPERS) $(LANE_RTL)) $(GRADE_SRC)/rtl/lec_lane_limit.sv
RTL_lec_density = $(call grade_sources,rtl/lec_pkg.sv $(WRAPPERS) $(DENSITY_RTL))
RTL_lec_top = $(call grade_sources,rtl/lec_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/lec_top*.sv)) $(LANE_RTL) $(DENSITY_RTL)) \
  $(GRADE_SRC)/rtl/lec_lane_limit.sv

GRADE_SETTINGS = flow/grade_1100.tcl
# release 1.2 of the grade adds the spare cells' and the recovery stages, and
# the partitions repair hold once more on their extracted routes, as the top
PLACE_INPUT = 5_spares
FINISH_INPUT = 8_recover
ROUTE_HOLD_lec_lane = flow/hold_route.tcl
ROUTE_HOLD_lec_density = flow/hold_route.tcl
SIGNOFF_SUFFIX = _1100
endif

# the grade's levels to GDS and their sign-off runs, in 1.0's order
.PHONY: grade-1100 signoff-grade-1100
grade_1100_make = $(MAKE) --no-print-directory GRADE=1100

grade-1100:
	$(grade_1100_make) grade-src
	$(grade_1100_make) gds-lec_lane gds-lec_density views-lec_lane views-lec_density
	$(grade_1100_make) gds-lec_top

signoff-grade-1100: grade-1100
	$(grade_1100_make) signoff-lec_lane signoff-lec_density
	$(grade_1100_make) signoff-lec_top

# Release 1.0's routed levels timed at the grade's period from their sign-off
# runs' netlists and parasitics, at the slow corner in func, with every failing
# endpoint sorted by cause. No layout is changed. The flat view comes from the
# flat timing check on the late change's levels, run at the grade's period.
PROBE_BUILD ?= build
PROBE_DIR ?= build/grade_probe
PROBE_LEVELS = lec_lane lec_lane_eco lec_density lec_top lec_top_eco
probe_design = $(patsubst %_eco,%,$(1))
probe_views = $(if $(filter lec_top%,$(1)),$(PROBE_BUILD)/lec_density/views/lec_density_SS.lib \
  $(PROBE_BUILD)/$(if $(filter %_eco,$(1)),lec_lane_eco,lec_lane)/views/lec_lane_SS.lib)
probe_runs = $(PROBE_BUILD)/signoff/$(1)

.PHONY: grade-probe
grade-probe:
	@mkdir -p $(PROBE_DIR)
	@$(foreach level,$(PROBE_LEVELS), \
	  CLOCK_PERIOD_PS=$(GRADE_1100_PERIOD_PS) LEVEL=$(call probe_design,$(level)) SIDE=max \
	  REPORT=$(PROBE_DIR)/$(level).tsv SDC_FILE=constraints/$(call probe_design,$(level))_func.sdc \
	  NETLIST_FILE=$(call probe_runs,$(level))/layout/final.v SPEF_FILE=$(call probe_runs,$(level))/parasitics/SS.spef \
	  LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS) $(call probe_views,$(level))" \
	  $(call layout,flow/period_probe.tcl,$(PROBE_DIR)/$(level).log) || { tail -n 5 $(PROBE_DIR)/$(level).log; exit 1; };)
	-CLOCK_PERIOD_PS=$(GRADE_1100_PERIOD_PS) $(MAKE) --no-print-directory check-flat-timing-func-SS \
	  BUILD=$(PROBE_BUILD) FLAT_DIR=$(PROBE_DIR)/flat FLAT_LAYOUT_lec_lane=$(PROBE_BUILD)/lec_lane_eco \
	  FLAT_RUN_lec_lane=$(PROBE_BUILD)/signoff/lec_lane_eco FLAT_RUN_lec_top=$(PROBE_BUILD)/signoff/lec_top_eco
	python3 flow/period_probe.py $(foreach level,$(PROBE_LEVELS),$(PROBE_DIR)/$(level).tsv) \
	  --flat $(PROBE_DIR)/flat/func_SS_failing.tsv --out $(PROBE_DIR)/causes.txt

# the top's signal pins of release 1.0, which the grade's top takes as they
# are; run on 1.0's routed top to write the committed table again
.PHONY: grade-pins
grade-pins: build/lec_top/final.def
	python3 flow/pin_table.py --def $< --source "the routed top of release 1.0" --out flow/lec_top_pins.tcl
