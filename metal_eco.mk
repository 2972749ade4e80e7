# Release 1.3 of the grade: the lane's LIMIT register, a metal-only change on
# the routed lane of release 1.2. Its RTL and bench changes are a second patch,
# applied after the limit patch to a copy of its own, and its layout rewires
# spare cells of the routed lane. The top's layout is not changed, and only
# its GDS is merged again with the changed lane.
METAL_PATCH = eco/lec_lane_readback.patch
METAL_SRC = build/metal_eco_src

.PHONY: metal-eco-src

$(METAL_SRC)/sig: FORCE
	$(call signature,$(ECO_PATCH) $(METAL_PATCH) $(ECO_SOURCES))

$(METAL_SRC)/patched: $(METAL_SRC)/sig
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model
	cp -r rtl tb model $(METAL_SRC)/
	patch -p1 -s -d $(METAL_SRC) < $(ECO_PATCH)
	patch -p1 -s -d $(METAL_SRC) < $(METAL_PATCH)
	touch $@

metal-eco-src: $(METAL_SRC)/patched

ifeq ($(GRADE),1100)
METAL_LANE = $(BUILD)/lec_lane_metal_eco
METAL_TOP = $(BUILD)/lec_top_metal_eco
METAL_CHANGE = flow/readback_change.tcl

.PHONY: metal-eco metal-eco-views metal-eco-layout signoff-metal-eco signoff-lec_lane_metal_eco signoff-lec_top_metal_eco

# the changed lane synthesized whole as the grade's, for the equivalence checks
RTL_lec_lane_metal_eco = $(patsubst $(ECO_SRC)/%,$(METAL_SRC)/%,$(RTL_lec_lane))

$(METAL_LANE)/sig/synth: $(METAL_SRC)/patched FORCE
	$(call signature,$(RTL_lec_lane_metal_eco) $(SDC_lec_lane) tools/synth.tcl tools/tools.mk $(call cell_libs,SS,$(SYNTH_VTS)),"$(DONT_USE)" $(SDC_VARIABLES))

$(METAL_LANE)/1_synth.v: $(METAL_LANE)/sig/synth
	@mkdir -p $(METAL_LANE)/reports $(METAL_LANE)/logs
	DESIGN=lec_lane RESULTS_DIR=$(METAL_LANE) REPORTS_DIR=$(METAL_LANE)/reports \
	LIB_FILES="$(call cell_libs,SS,$(SYNTH_VTS)) $(MACRO_LIBS)" RTL_FILES="$(RTL_lec_lane_metal_eco)" BLACKBOXES="" PARAMETERS="" \
	SDC_FILE=$(SDC_lec_lane) SDC_DIR=/opt/signoff \
	$(call synthesize,$(METAL_LANE)/logs/1_synth.log)
	@python3 flow/count_cells.py $(METAL_LANE)/reports/synth_cells.txt > $(METAL_LANE)/reports/synth_count.txt

# the lane's own settings and the grade's, on the change's folder
METAL_ENV = LEVEL=lec_lane RESULTS_DIR=$(METAL_LANE) REPORTS_DIR=$(METAL_LANE)/reports \
  LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS)" FAST_LIB_FILES="$(call cell_libs,FF) $(MACRO_LIBS)" \
  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SDC_FILE=$(SDC_lec_lane) FLOW_SETTINGS="$(GRADE_SETTINGS)"

$(METAL_LANE)/sig/eco: $(BUILD)/lec_lane/final.odb FORCE
	$(call signature,$(BUILD)/lec_lane/final.odb $(BUILD)/lec_lane/final.spef $(SDC_lec_lane) $(METAL_CHANGE) \
	  $(call FLOW_SCRIPTS,metal_eco) $(LATE_SCRIPTS) flow/lec_lane.tcl,$(SDC_VARIABLES))

$(METAL_LANE)/final.odb: $(METAL_LANE)/sig/eco
	@mkdir -p $(METAL_LANE)/logs $(METAL_LANE)/reports
	$(METAL_ENV) ECO_START=$(BUILD)/lec_lane/final.odb CHANGE=$(METAL_CHANGE) \
	$(call layout,flow/metal_eco.tcl,$(METAL_LANE)/logs/metal_eco.log)

metal-eco: $(METAL_LANE)/final.gds
	@cat $(METAL_LANE)/reports/metal_eco_plan.txt

# the changed lane's views for the top, one session a corner
METAL_VIEWS = $(METAL_LANE)/views/lec_lane.lef $(foreach corner,$(ABSTRACT_CORNERS),$(METAL_LANE)/views/lec_lane_$(corner).lib)

$(METAL_LANE)/sig/views: $(METAL_LANE)/final.odb FORCE
	$(call signature,$< $(METAL_LANE)/final.spef $(SDC_lec_lane) $(call FLOW_SCRIPTS,views),$(SDC_VARIABLES))

$(METAL_LANE)/views/lec_lane.lef: $(METAL_LANE)/sig/views
	@mkdir -p $(METAL_LANE)/views
	$(METAL_ENV) VIEW=lef $(call layout,flow/views.tcl,$(METAL_LANE)/logs/views_lef.log)

$(METAL_LANE)/views/lec_lane_%.lib: $(METAL_LANE)/sig/views
	@mkdir -p $(METAL_LANE)/views
	$(METAL_ENV) LIB_FILES="$(call cell_libs,$*) $(MACRO_LIBS)" VIEW=$* \
	$(call layout,flow/views.tcl,$(METAL_LANE)/logs/views_$*.log)

metal-eco-views: $(METAL_VIEWS)

# the top's database as it stands, its GDS merged again with the changed lane
$(METAL_TOP)/final.def: $(BUILD)/lec_top/final.odb
	@mkdir -p $(METAL_TOP)
	cp $(addprefix $(BUILD)/lec_top/,final.odb final.def final.v final_pg.v final.spef) $(METAL_TOP)/

$(METAL_TOP)/final.gds: $(METAL_TOP)/final.def flow/gds.py $(BUILD)/lec_density/final.gds $(METAL_LANE)/final.gds \
  $(BUILD)/lec_density/views/lec_density.lef $(METAL_LANE)/views/lec_lane.lef
	@mkdir -p $(METAL_TOP)/logs
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/lec_density/views/lec_density.lef $(METAL_LANE)/views/lec_lane.lef" \
	GDS_FILES="$(GDS_CELLS) $(BUILD)/lec_density/final.gds $(METAL_LANE)/final.gds" ALLOW_EMPTY="^fake" \
	LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(METAL_TOP)/final.def GDS_FILE=$@ \
	$(PYTHON_EXE) flow/gds.py > $(METAL_TOP)/logs/gds.log 2>&1

metal-eco-layout: metal-eco metal-eco-views $(METAL_TOP)/final.gds

signoff-lec_lane_metal_eco: $(METAL_LANE)/final.gds $(METAL_LANE)/1_synth.v
	signoff run signoff/lec_lane_1100_metal_eco.toml --out $(BUILD)/signoff/lec_lane_metal_eco

signoff-lec_top_metal_eco: $(METAL_TOP)/final.gds $(METAL_VIEWS) $(abstract_files)
	signoff run signoff/lec_top_1100_metal_eco.toml --out $(BUILD)/signoff/lec_top_metal_eco

signoff-metal-eco:
	$(MAKE) signoff-lec_lane_metal_eco
	$(MAKE) signoff-lec_top_metal_eco
endif
