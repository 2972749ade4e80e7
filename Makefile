THREADS ?= 8
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
LEVELS = lec_lane lec_density lec_top

# a speed grade (GRADE=1100) sets its own folder, period, sources and flavours
GRADE ?=
include grade.mk
PARTITIONS = lec_lane lec_density

include tools/tools.mk

# kit views
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS ?= RVT LVT
SYNTH_VTS ?= $(VTS)
cell_libs = $(foreach vt,$(or $(2),$(VTS)),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACROS = fakeregfile_128x64 fakeram_256x64 fakeram7_64x28
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# flops map to DFFHQN, whose scan twin is SDFH; inferred clock gates are left out
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# sources
WRAPPERS = rtl/lec_regfile_128x64.sv rtl/lec_ram_256x64.sv rtl/lec_ram_64x28.sv \
  rtl/lec_clock_gate.sv rtl/lec_reset_sync.sv
LANE_RTL = $(sort $(wildcard rtl/lec_lane*.sv))
DENSITY_RTL = $(sort $(wildcard rtl/lec_density*.sv))
RTL_lec_lane ?= rtl/lec_pkg.sv $(WRAPPERS) $(LANE_RTL)
RTL_lec_density ?= rtl/lec_pkg.sv $(WRAPPERS) $(DENSITY_RTL)
RTL_lec_top ?= rtl/lec_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/lec_top*.sv)) $(LANE_RTL) $(DENSITY_RTL)
BLACKBOXES_lec_top = $(PARTITIONS)
SDC_lec_lane ?= constraints/lec_lane.sdc
SDC_lec_density ?= constraints/lec_density.sdc
SDC_lec_top ?= constraints/lec_top.sdc
PARAMETERS_lec_lane ?=

# every stage restarts from the checkpoint of the one before; a speed grade
# may add the spare cells' stage before detailed placement and the recovery
# stage before finishing
PLACE_INPUT ?= 5_gpl
FINISH_INPUT ?= 8_route
FLOW_SCRIPTS = flow/common.tcl flow/$(1).tcl tools/tools.mk $(FLOW_SETTINGS) $(LEVEL_SETTINGS_$*) $(GRADE_SETTINGS)

# top is placed with the partitions as abstracts
ABSTRACT_CORNERS = SS TT FF
# the top reads the views of the routed partitions, or with
# PARTITION_VIEWS=placed the abstracts of their placement
PARTITION_VIEWS ?= routed
view_dir = $(BUILD)/$(1)$(if $(filter routed,$(PARTITION_VIEWS)),/views)
abstract_files = $(foreach part,$(PARTITIONS),$(call view_dir,$(part))/$(part).lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(call view_dir,$(part))/$(part)_$(corner).lib))

.PHONY: all synth floorplan place abstract picture check-floorplan check-floorplan-bad early clean FORCE \
  cts route finish gds views signoff
.SECONDARY:
.DELETE_ON_ERROR:

all: place
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
abstract: $(abstract_files)
abstract-lec_lane: $(filter $(BUILD)/lec_lane/%,$(abstract_files))
abstract-lec_density: $(filter $(BUILD)/lec_density/%,$(abstract_files))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
finish: $(foreach level,$(LEVELS),finish-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
views: $(foreach part,$(PARTITIONS),views-$(part))

synth-%: $(BUILD)/%/1_synth.v ; @cat $(BUILD)/$*/reports/synth_count.txt
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
scan-%: $(BUILD)/%/3_scan.odb ;
pdn-%: $(BUILD)/%/4_pdn.odb ;
gpl-%: $(BUILD)/%/5_gpl.odb ;
place-%: $(BUILD)/%/6_place.odb
	@cat $(addprefix $(BUILD)/$*/reports/,global.summary.txt legalized.summary.txt detailed.summary.txt)

# content signatures: a stage reruns only when what it reads has changed
define signature
@mkdir -p $(dir $@)
@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

export PLATFORM_DIR THREADS TECH_LEF DONT_USE FLOW_SETTINGS

# synthesis
$(BUILD)/%/sig/synth: FORCE
	$(call signature,$(RTL_$*) $(SDC_$*) tools/synth.tcl tools/tools.mk $(call cell_libs,SS,$(SYNTH_VTS)),"$(DONT_USE)" "$(PARAMETERS_$*)" "$(BLACKBOXES_$*)" $(SDC_VARIABLES))

$(BUILD)/%/1_synth.v: $(BUILD)/%/sig/synth
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	DESIGN=$* RESULTS_DIR=$(BUILD)/$* REPORTS_DIR=$(BUILD)/$*/reports \
	LIB_FILES="$(call cell_libs,SS,$(SYNTH_VTS)) $(MACRO_LIBS)" \
	RTL_FILES="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" PARAMETERS="$(PARAMETERS_$*)" \
	SDC_FILE=$(SDC_$*) SDC_DIR=/opt/signoff \
	$(call synthesize,$(BUILD)/$*/logs/1_synth.log)
	@python3 flow/count_cells.py $(BUILD)/$*/reports/synth_cells.txt > $(BUILD)/$*/reports/synth_count.txt

# layout stages
PARTITION_LEFS = $(foreach part,$(PARTITIONS),$(call view_dir,$(part))/$(part).lef)
PARTITION_LIBS = $(foreach part,$(PARTITIONS),$(call view_dir,$(part))/$(part)_SS.lib)
PARTITION_FAST_LIBS = $(foreach part,$(PARTITIONS),$(call view_dir,$(part))/$(part)_FF.lib)
LAYOUT_ENV = LEVEL=$* RESULTS_DIR=$(BUILD)/$* REPORTS_DIR=$(BUILD)/$*/reports \
  LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS) $(if $(filter lec_top,$*),$(PARTITION_LIBS))" \
  FAST_LIB_FILES="$(call cell_libs,FF) $(MACRO_LIBS) $(if $(filter lec_top,$*),$(PARTITION_FAST_LIBS))" \
  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter lec_top,$*),$(PARTITION_LEFS))" \
  SDC_FILE=$(SDC_$*) FLOW_SETTINGS="$(strip $(or $(FLOW_SETTINGS),$(LEVEL_SETTINGS_$*)) $(GRADE_SETTINGS))"

define layout_stage
@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
$(LAYOUT_ENV) $(call layout,flow/$(1).tcl,$(BUILD)/$*/logs/$(notdir $(basename $@)).log)
endef

FLOORPLAN_INPUTS_lec_top = $(abstract_files)
# the top's later stages time against the partitions' views too
VIEW_INPUTS_lec_top = $(abstract_files)
$(BUILD)/lec_top/sig/floorplan: $(abstract_files)
$(BUILD)/%/sig/floorplan: $(BUILD)/%/1_synth.v FORCE
	$(call signature,$< $(SDC_$*) $(call FLOW_SCRIPTS,floorplan) flow/$*.tcl $(FLOORPLAN_INPUTS_$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/sig/floorplan
	$(call layout_stage,floorplan)

$(BUILD)/%/sig/scan: $(BUILD)/%/2_floorplan.odb FORCE
	$(call signature,$< $(call FLOW_SCRIPTS,scan_swap) flow/$*.tcl)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/sig/scan
	$(call layout_stage,scan_swap)

$(BUILD)/%/sig/pdn: $(BUILD)/%/3_scan.odb FORCE
	$(call signature,$< $(call FLOW_SCRIPTS,pdn) flow/$*.tcl)

$(BUILD)/%/4_pdn.odb: $(BUILD)/%/sig/pdn
	$(call layout_stage,pdn)

$(BUILD)/%/sig/gpl: $(BUILD)/%/4_pdn.odb FORCE
	$(call signature,$< $(SDC_$*) $(call FLOW_SCRIPTS,global_place) flow/scan_stitch.tcl flow/trace.tcl flow/$*.tcl $(VIEW_INPUTS_$*),$(SDC_VARIABLES))

$(BUILD)/%/5_gpl.odb: $(BUILD)/%/sig/gpl
	$(call layout_stage,global_place)

# spare cells for metal-only changes, placed after global placement
$(BUILD)/%/sig/spares: $(BUILD)/%/5_gpl.odb FORCE
	$(call signature,$< $(BUILD)/$*/1_synth.v $(call FLOW_SCRIPTS,spares) flow/spares_settings.tcl flow/$*.tcl)

$(BUILD)/%/5_spares.odb: $(BUILD)/%/sig/spares
	$(call layout_stage,spares)

$(BUILD)/%/sig/place: $(BUILD)/%/$(PLACE_INPUT).odb FORCE
	$(call signature,$< $(SDC_$*) $(call FLOW_SCRIPTS,detail_place) flow/$*.tcl $(VIEW_INPUTS_$*),$(SDC_VARIABLES))

$(BUILD)/%/6_place.odb: $(BUILD)/%/sig/place
	$(call layout_stage,detail_place)

# clock tree, routing and the finished layout
LATE_SCRIPTS = flow/closure.tcl flow/trace.tcl $(LAYOUT_HOOK)

cts-%: $(BUILD)/%/7_cts.odb
	@cat $(BUILD)/$*/reports/cts.summary.txt
route-%: $(BUILD)/%/8_route.odb
	@cat $(BUILD)/$*/reports/global_route.summary.txt $(BUILD)/$*/reports/route.summary.txt
finish-%: $(BUILD)/%/final.odb
	@cat $(BUILD)/$*/reports/final.summary.txt
gds-%: $(BUILD)/%/final.gds ;

$(BUILD)/%/sig/cts: $(BUILD)/%/6_place.odb FORCE
	$(call signature,$< $(SDC_$*) $(call FLOW_SCRIPTS,cts) $(LATE_SCRIPTS) flow/$*.tcl $(VIEW_INPUTS_$*),$(SDC_VARIABLES))

$(BUILD)/%/7_cts.odb: $(BUILD)/%/sig/cts
	$(call layout_stage,cts)

$(BUILD)/%/sig/route: $(BUILD)/%/7_cts.odb FORCE
	$(call signature,$< $(SDC_$*) $(call FLOW_SCRIPTS,route) $(LATE_SCRIPTS) flow/$*.tcl $(ROUTE_HOLD_$*) $(VIEW_INPUTS_$*),$(SDC_VARIABLES))

$(BUILD)/%/8_route.odb: $(BUILD)/%/sig/route
	$(call layout_stage,route)
	$(if $(ROUTE_HOLD_$*),$(LAYOUT_ENV) ECO_HOOK=$(ECO_HOOK) \
	  $(call layout,$(ROUTE_HOLD_$*),$(BUILD)/$*/logs/8_route_hold.log))

# The top's late settings: hold is repaired after routing, on extracted
# parasitics, by a second step of the routing stage.
ROUTE_HOLD_lec_top = flow/hold_route.tcl
LEVEL_SETTINGS_lec_top = flow/lec_top_late.tcl

# leakage recovery on the routed level: cells with slack to spare go back to
# the slower flavours
$(BUILD)/%/sig/recover: $(BUILD)/%/8_route.odb FORCE
	$(call signature,$< $(SDC_$*) $(call FLOW_SCRIPTS,vt_recovery) flow/vt_recovery_settings.tcl $(LATE_SCRIPTS) flow/$*.tcl $(VIEW_INPUTS_$*),$(SDC_VARIABLES))

$(BUILD)/%/8_recover.odb: $(BUILD)/%/sig/recover
	$(call layout_stage,vt_recovery)

$(BUILD)/%/sig/finish: $(BUILD)/%/$(FINISH_INPUT).odb FORCE
	$(call signature,$< $(SDC_$*) $(call FLOW_SCRIPTS,finish) $(LATE_SCRIPTS) flow/$*.tcl $(VIEW_INPUTS_$*),$(SDC_VARIABLES))

$(BUILD)/%/final.odb: $(BUILD)/%/sig/finish
	$(call layout_stage,finish)

# the cells' and the partitions' layouts merged under the routed DEF; the
# kit's memories have no layout and stay black boxes
GDS_CELLS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
PARTITION_GDS = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds)
gds_blocks = $(if $(filter lec_top,$(1)),$(PARTITION_GDS))
.SECONDEXPANSION:
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/gds.py $$(call gds_blocks,$$*)
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter lec_top,$*),$(PARTITION_LEFS))" \
	GDS_FILES="$(GDS_CELLS) $(call gds_blocks,$*)" ALLOW_EMPTY="^fake" \
	LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(BUILD)/$*/final.def GDS_FILE=$@ \
	$(PYTHON_EXE) flow/gds.py > $(BUILD)/$*/logs/gds.log 2>&1

# the sign-off command on the finished level, one output folder a run; the
# top's run reads the partitions' views
signoff-%: $(BUILD)/%/final.gds $$(if $$(filter lec_top,$$*),$$(abstract_files))
	signoff run signoff/$*$(SIGNOFF_SUFFIX).toml --out $(BUILD)/signoff/$*

# partition views for the top, one session a corner
define abstract_rules
$(BUILD)/$(1)/sig/abstract: $(BUILD)/$(1)/6_place.odb FORCE
	$$(call signature,$$< $(SDC_$(1)) $(call FLOW_SCRIPTS,abstract),$(SDC_VARIABLES))

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/sig/abstract
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports SDC_FILE=$(SDC_$(1)) \
	LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	ABSTRACT=lef $$(call layout,flow/abstract.tcl,$(BUILD)/$(1)/logs/abstract_lef.log)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/sig/abstract
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports SDC_FILE=$(SDC_$(1)) \
	LIB_FILES="$$(call cell_libs,$$*) $(MACRO_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	ABSTRACT=$$* $$(call layout,flow/abstract.tcl,$(BUILD)/$(1)/logs/abstract_$$*.log)
endef
$(foreach part,$(PARTITIONS),$(eval $(call abstract_rules,$(part))))

# views of the routed partitions, one session a corner
define view_rules
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

$(BUILD)/$(1)/sig/views: $(BUILD)/$(1)/final.odb FORCE
	$$(call signature,$$< $(BUILD)/$(1)/final.spef $(SDC_$(1)) $(call FLOW_SCRIPTS,views),$(SDC_VARIABLES))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/sig/views
	@mkdir -p $(BUILD)/$(1)/views
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports SDC_FILE=$(SDC_$(1)) \
	LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS)" \
	VIEW=lef $$(call layout,flow/views.tcl,$(BUILD)/$(1)/logs/views_lef.log)

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/sig/views
	@mkdir -p $(BUILD)/$(1)/views
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports SDC_FILE=$(SDC_$(1)) \
	LIB_FILES="$$(call cell_libs,$$*) $(MACRO_LIBS)" \
	VIEW=$$* $$(call layout,flow/views.tcl,$(BUILD)/$(1)/logs/views_$$*.log)
endef
$(foreach part,$(PARTITIONS),$(eval $(call view_rules,$(part))))

# pictures of each level's grid, placement and routing, drawn by OpenROAD from the DEF
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(wildcard $(PARTITION_LEFS))
picture:
	@mkdir -p $(BUILD)/pictures
	@for level in $(LEVELS); do \
	  for picture in grid:4_pdn place:6_place route:final; do \
	    kind=$${picture%%:*}; def=$(BUILD)/$$level/$${picture#*:}.def; \
	    image=$(BUILD)/pictures/$${level}_$$kind.png; \
	    [ -f $$def ] || continue; \
	    LEF_FILES="$(PICTURE_LEFS)" DEF_FILE=$$def IMAGE=$$image PICTURE=$$kind QT_QPA_PLATFORM=offscreen \
	      openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/$${level}_$$kind.log 2>&1 \
	      && [ -s $$image ] || { echo "picture $$image failed"; exit 1; }; \
	    echo $$image; \
	  done; \
	done

# floorplan and scan targets held against the placed design
check-floorplan-%: $(BUILD)/%/6_place.odb
	LEVEL=$* DEF_FILE=$(BUILD)/$*/6_place.def REPORT=$(BUILD)/$*/reports/check_floorplan.txt \
	LEF_FILES="$(PICTURE_LEFS)" openroad -no_splash -exit flow/check_floorplan.tcl

# the same check on a lane whose macro, pin and chain were spoiled on purpose
check-floorplan-bad: $(BUILD)/lec_lane/6_place.odb
	@mkdir -p $(BUILD)/check_bad
	python3 flow/spoil_floorplan.py $(BUILD)/lec_lane/6_place.def $(BUILD)/check_bad/6_place.def
	@if LEVEL=lec_lane DEF_FILE=$(BUILD)/check_bad/6_place.def REPORT=$(BUILD)/check_bad/check_floorplan.txt \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  openroad -no_splash -exit flow/check_floorplan.tcl > $(BUILD)/check_bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the spoiled lane passed"; exit 1; fi
	python3 flow/spoil_floorplan.py --expect $(BUILD)/check_bad/check_floorplan.txt

# constraints and taps of the placed level, by the sign-off command
early-%: $(BUILD)/%/6_place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/6_place.def --out $(BUILD)/signoff_early_$*

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) lec_lane_eco lec_top_eco pictures check_bad checks checks_eco) $(ECO_SRC) $(GRADE_SRC)

FORCE:
-include ci.mk
include eco.mk
include handoff.mk
include hold.mk
include leakage.mk

# The worst paths between clk and axi_clk in both directions at each corner, and
# again with the axi_clk port moved by each offset, from a routed top with its
# partitions' views; by default the netlist and extraction of the top's
# sign-off run, or CROSSING_SPEF for a layout's own.
CROSSING_DIR ?= $(BUILD)/crossing
CROSSING_TOP ?= $(BUILD)/signoff/lec_top
CROSSING_LANE ?= $(BUILD)/lec_lane
CROSSING_NETLIST ?= $(CROSSING_TOP)/layout/final.v
CROSSING_SPEF ?=
CROSSING_OFFSETS ?= 0 -10 10
crossing_spef = $(or $(CROSSING_SPEF),$(CROSSING_TOP)/parasitics/$(1).spef)

.PHONY: crossing
crossing: crossing-SS crossing-TT crossing-FF
	@awk -F '\t' '$$2 == 0 { late = ($$3 == "clk") == ($$5 == "hold"); \
	  if (late && (!seen_late || $$6 < least_late)) { least_late = $$6; seen_late = 1 } \
	  if (!late && (!seen_early || $$6 < least_early)) { least_early = $$6; seen_early = 1 } } \
	  END { if (!seen_late || !seen_early) { print "crossing: no paths read"; exit 1 } \
	    printf "crossing: axi_clk may reach its port up to %.1f ps after clk and %.1f ps before it\n", least_late, least_early }' \
	  $(foreach corner,SS TT FF,$(CROSSING_DIR)/$(corner).tsv) | tee $(CROSSING_DIR)/offset.txt

crossing-%:
	@mkdir -p $(CROSSING_DIR)
	CORNER=$* REPORT=$(CROSSING_DIR)/$*.tsv OFFSETS="$(CROSSING_OFFSETS)" SDC_FILE=constraints/lec_top_func.sdc \
	LIB_FILES="$(call cell_libs,$*) $(MACRO_LIBS) $(CROSSING_LANE)/views/lec_lane_$*.lib $(BUILD)/lec_density/views/lec_density_$*.lib" \
	NETLIST_FILE=$(CROSSING_NETLIST) SPEF_FILE=$(call crossing_spef,$*) TIMING_HOOK=tools/timing_hook.tcl \
	$(call layout,flow/crossing.tcl,$(CROSSING_DIR)/$*.log)
	@cat $(CROSSING_DIR)/$*.tsv

# the project's own checks of what the sign-off command does not measure,
# and each of them on a spoiled input
# Release 1.3's change in metal (metal_eco.mk and its checks in
# checks/metal_eco.mk and checks/masks.mk) is not built here: the grade's
# levels are laid out afresh with its patch. Those files run at the release's
# own commit.
include $(filter-out checks/metal_eco.mk checks/masks.mk,$(sort $(wildcard checks/*.mk)))
# The project's grid solve (make check-power-grid) stood in for the sign-off
# command's power and drop while the command could not run them at the
# density partition and the top. The command now judges them at every level,
# so the solve is kept only to look at other windows of the workload, such as
# the densest 3 us (POWER_GRID_WINDOW=load), and is no sign-off check.
OWN_CHECKS = scan four-state flat-timing idle-power targets
# the grade's revision holds spare cells, and each unread port of its top
# has its input buffer and no arc behind it
OWN_CHECKS += $(if $(filter 1100,$(GRADE)),spares unread-ports)
.PHONY: checks checks-bad
checks: $(addprefix check-,$(OWN_CHECKS))
checks-bad: $(addprefix check-,$(addsuffix -bad,$(OWN_CHECKS)))

# every level from its sources to GDS, then the sign-off command on each, the
# partitions first since the top's run reads theirs, then the ECO on the
# signed-off lane and top and their runs. The 1.1 GHz grade's levels and runs
# go side by side with 1.0's, each reading its patched copy made first. Then
# the own checks run on the design before and after the ECO and on the grade.
# The steps run in turn, and a failed check stops nothing after it.
.PHONY: signoff-1.0
signoff_sources = -o $(ECO_SRC)/sig -o $(ECO_SRC)/patched -o $(GRADE_SRC)/sig -o $(GRADE_SRC)/patched
signoff:
	$(MAKE) eco-src grade-src
	$(MAKE) -j 2 $(signoff_sources) signoff-1.0 signoff-grade-1100
	@status=0; \
	$(MAKE) -k $(signoff_sources) checks checks-bad checks-eco || status=1; \
	$(MAKE) -k $(signoff_sources) GRADE=1100 checks checks-bad || status=1; \
	exit $$status

signoff-1.0:
	$(MAKE) gds-lec_lane gds-lec_density views-lec_lane views-lec_density
	$(MAKE) gds-lec_top
	$(MAKE) signoff-lec_lane signoff-lec_density
	$(MAKE) signoff-lec_top
	$(MAKE) eco eco-views
	$(MAKE) eco-top
	$(MAKE) signoff-lec_lane_eco
	$(MAKE) signoff-lec_top_eco
