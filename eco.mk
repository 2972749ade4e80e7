# The late change, the edge-bias limit: its RTL and bench changes are a
# patch on a copy of the sources, and its layout is an ECO on the routed
# lane, which stays as it was signed off. The top's layout is not changed,
# and only its GDS is merged again with the changed lane.
ECO_PATCH = eco/lec_lane_limit.patch
ECO_SRC = build/eco_src
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/cells/*.sv model/*.sv))
ECO_LANE = $(BUILD)/lec_lane_eco
ECO_TOP = $(BUILD)/lec_top_eco
ECO_HOOK = tools/eco_hook.tcl

.PHONY: eco-src eco eco-views signoff-eco picture-eco

$(ECO_SRC)/sig: FORCE
	$(call signature,$(ECO_PATCH) $(ECO_SOURCES))

$(ECO_SRC)/patched: $(ECO_SRC)/sig
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/patched

# a speed grade synthesizes every level from the patched copy
ifneq ($(GRADE),)
$(foreach level,$(LEVELS),$(BUILD)/$(level)/sig/synth): $(ECO_SRC)/patched
endif

# the changed lane, synthesized whole for the equivalence checks and as the
# source of the changed cones
RTL_lec_lane_eco = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_lec_lane)) $(ECO_SRC)/rtl/lec_lane_limit.sv
SDC_lec_lane_eco = $(SDC_lec_lane)

$(ECO_LANE)/sig/synth: $(ECO_SRC)/patched FORCE
	$(call signature,$(RTL_lec_lane_eco) $(SDC_lec_lane) tools/synth.tcl tools/tools.mk $(call cell_libs,SS),"$(DONT_USE)")

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/sig/synth
	@mkdir -p $(ECO_LANE)/reports $(ECO_LANE)/logs
	DESIGN=lec_lane RESULTS_DIR=$(ECO_LANE) REPORTS_DIR=$(ECO_LANE)/reports \
	LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS)" RTL_FILES="$(RTL_lec_lane_eco)" BLACKBOXES="" PARAMETERS="" \
	SDC_FILE=$(SDC_lec_lane) SDC_DIR=/opt/signoff \
	$(call synthesize,$(ECO_LANE)/logs/1_synth.log)
	@python3 flow/count_cells.py $(ECO_LANE)/reports/synth_cells.txt > $(ECO_LANE)/reports/synth_count.txt

# the registers whose inputs the change touches, and their cones
ECO_REGISTERS = 'u_bias.bias[[]*[]]$$_DFFE_PP_' 'u_limit.*'

$(ECO_LANE)/cone.tcl: $(ECO_LANE)/1_synth.v flow/eco_cone.py
	python3 flow/eco_cone.py --netlist $< --top lec_lane --liberty $(call cell_libs,SS) $(MACRO_LIBS) \
	  --registers $(ECO_REGISTERS) --out $@

$(ECO_LANE)/sig/eco: $(ECO_LANE)/cone.tcl $(BUILD)/lec_lane/final.odb FORCE
	$(call signature,$< $(BUILD)/lec_lane/final.odb $(BUILD)/lec_lane/final.spef $(SDC_lec_lane) \
	  $(call FLOW_SCRIPTS,eco) $(LATE_SCRIPTS) $(ECO_HOOK) flow/lec_lane.tcl)

# the lane's own settings and stage scripts, on the ECO's folder
ECO_ENV = LEVEL=lec_lane RESULTS_DIR=$(ECO_LANE) REPORTS_DIR=$(ECO_LANE)/reports \
  LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS)" FAST_LIB_FILES="$(call cell_libs,FF) $(MACRO_LIBS)" \
  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SDC_FILE=$(SDC_lec_lane)

$(ECO_LANE)/8_route.odb: $(ECO_LANE)/sig/eco
	@mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	$(ECO_ENV) ECO_START=$(BUILD)/lec_lane/final.odb ECO_CONE=$(ECO_LANE)/cone.tcl ECO_HOOK=$(ECO_HOOK) \
	$(call layout,flow/eco.tcl,$(ECO_LANE)/logs/8_route.log)

$(ECO_LANE)/sig/finish: $(ECO_LANE)/8_route.odb FORCE
	$(call signature,$< $(SDC_lec_lane) $(call FLOW_SCRIPTS,finish) $(LATE_SCRIPTS) flow/lec_lane.tcl)

$(ECO_LANE)/final.odb: $(ECO_LANE)/sig/finish
	$(ECO_ENV) $(call layout,flow/finish.tcl,$(ECO_LANE)/logs/final.log)

eco: $(ECO_LANE)/final.gds
	@cat $(ECO_LANE)/reports/eco_summary.txt

# the changed lane's views for the top, one session a corner
ECO_VIEWS = $(ECO_LANE)/views/lec_lane.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ECO_LANE)/views/lec_lane_$(corner).lib)

$(ECO_LANE)/sig/views: $(ECO_LANE)/final.odb FORCE
	$(call signature,$< $(ECO_LANE)/final.spef $(SDC_lec_lane) $(call FLOW_SCRIPTS,views))

$(ECO_LANE)/views/lec_lane.lef: $(ECO_LANE)/sig/views
	@mkdir -p $(ECO_LANE)/views
	$(ECO_ENV) VIEW=lef $(call layout,flow/views.tcl,$(ECO_LANE)/logs/views_lef.log)

$(ECO_LANE)/views/lec_lane_%.lib: $(ECO_LANE)/sig/views
	@mkdir -p $(ECO_LANE)/views
	$(ECO_ENV) LIB_FILES="$(call cell_libs,$*) $(MACRO_LIBS)" VIEW=$* \
	$(call layout,flow/views.tcl,$(ECO_LANE)/logs/views_$*.log)

eco-views: $(ECO_VIEWS)

# the top's database is carried over as it stands, and its GDS merged again
# with the changed lane
$(ECO_TOP)/final.def: $(BUILD)/lec_top/final.odb
	@mkdir -p $(ECO_TOP)
	cp $(addprefix $(BUILD)/lec_top/,final.odb final.def final.v final_pg.v final.spef) $(ECO_TOP)/

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/gds.py $(BUILD)/lec_density/final.gds $(ECO_LANE)/final.gds \
  $(BUILD)/lec_density/views/lec_density.lef $(ECO_LANE)/views/lec_lane.lef
	@mkdir -p $(ECO_TOP)/logs
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/lec_density/views/lec_density.lef $(ECO_LANE)/views/lec_lane.lef" \
	GDS_FILES="$(GDS_CELLS) $(BUILD)/lec_density/final.gds $(ECO_LANE)/final.gds" ALLOW_EMPTY="^fake" \
	LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(ECO_TOP)/final.def GDS_FILE=$@ \
	$(PYTHON_EXE) flow/gds.py > $(ECO_TOP)/logs/gds.log 2>&1

signoff-lec_lane_eco: $(ECO_LANE)/final.gds
	signoff run signoff/lec_lane_eco.toml --out $(BUILD)/signoff/lec_lane_eco

signoff-lec_top_eco: $(ECO_TOP)/final.gds $(ECO_VIEWS) $(abstract_files)
	signoff run signoff/lec_top_eco.toml --out $(BUILD)/signoff/lec_top_eco

signoff-eco:
	$(MAKE) signoff-lec_lane_eco
	$(MAKE) signoff-lec_top_eco

# pictures of the changed lane, and one of the cells that the ECO added
# (red) or moved (orange)
picture-eco: $(ECO_LANE)/final.def
	@mkdir -p $(BUILD)/pictures
	@for kind in place route; do \
	  image=$(BUILD)/pictures/lec_lane_eco_$$kind.png; \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF_FILE=$< IMAGE=$$image PICTURE=$$kind QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/lec_lane_eco_$$kind.log 2>&1 \
	    && [ -s $$image ] || { echo "picture $$image failed"; exit 1; }; \
	  echo $$image; \
	done
	python3 flow/eco_picture.py --def $< --start $(BUILD)/lec_lane/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(BUILD)/pictures/lec_lane_eco_changes.svg
	convert $(BUILD)/pictures/lec_lane_eco_changes.svg -resize 900x -colors 8 $(BUILD)/pictures/lec_lane_eco_changes.png
