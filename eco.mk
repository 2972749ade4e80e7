# The late change, the edge-bias limit, and the table write that a core
# reset meets: their RTL and bench changes are patches on a copy of the
# sources, applied in turn. The layout is an ECO on the routed lane and one on
# the routed top, which stay as they were signed off.
ECO_PATCHES = eco/lec_lane_limit.patch eco/lec_table_reset.patch
ECO_SRC = build/eco_src
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/cells/*.sv model/*.sv))
ECO_LANE = $(BUILD)/lec_lane_eco
ECO_TOP = $(BUILD)/lec_top_eco
ECO_HOOK = tools/eco_hook.tcl

.PHONY: eco-src grade-src eco eco-top eco-views signoff-eco picture-eco

$(ECO_SRC)/sig: FORCE
	$(call signature,$(ECO_PATCHES) $(ECO_SOURCES))

$(ECO_SRC)/patched: $(ECO_SRC)/sig
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched

# the speed grade's copy, with the LIMIT register's patch too
$(GRADE_SRC)/sig: FORCE
	$(call signature,$(GRADE_PATCHES) $(ECO_SOURCES))

$(GRADE_SRC)/patched: $(GRADE_SRC)/sig
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model
	cp -r rtl tb model $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

grade-src: $(GRADE_SRC)/patched

# a speed grade synthesizes every level from a patched copy of its own
ifneq ($(GRADE),)
$(foreach level,$(LEVELS),$(BUILD)/$(level)/sig/synth): $(GRADE_SRC)/patched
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

# the registers whose inputs the change touches, and their cones: the bias
# and the limit, and the table access's path that a core reset no longer clears
ECO_REGISTERS = 'u_bias.bias[[]*[]]$$_DFFE_PP_' 'u_limit.*' 'u_registers.port_valid$$_*' \
  'u_registers.table_request$$_*' 'u_table.pending$$_*'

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

# the top: the AXI slave's write response and the flop that records that
# the core took the access, on the routed top with the changed lane's views
RTL_lec_top_eco = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_lec_top)) \
  $(filter-out $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_lec_lane)),$(RTL_lec_lane_eco))
ECO_TOP_REGISTERS = 'u_axi_slave.s_axi_bresp[[]1[]]*' 'u_axi_slave.taken*'
ECO_PARTITION_LEFS = $(BUILD)/lec_density/views/lec_density.lef $(ECO_LANE)/views/lec_lane.lef
eco_partition_libs = $(BUILD)/lec_density/views/lec_density_$(1).lib $(ECO_LANE)/views/lec_lane_$(1).lib

$(ECO_TOP)/sig/synth: $(ECO_SRC)/patched FORCE
	$(call signature,$(RTL_lec_top_eco) $(SDC_lec_top) tools/synth.tcl tools/tools.mk $(call cell_libs,SS),"$(DONT_USE)" "$(BLACKBOXES_lec_top)")

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/sig/synth
	@mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs
	DESIGN=lec_top RESULTS_DIR=$(ECO_TOP) REPORTS_DIR=$(ECO_TOP)/reports \
	LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS)" RTL_FILES="$(RTL_lec_top_eco)" BLACKBOXES="$(BLACKBOXES_lec_top)" PARAMETERS="" \
	SDC_FILE=$(SDC_lec_top) SDC_DIR=/opt/signoff \
	$(call synthesize,$(ECO_TOP)/logs/1_synth.log)
	@python3 flow/count_cells.py $(ECO_TOP)/reports/synth_cells.txt > $(ECO_TOP)/reports/synth_count.txt

$(ECO_TOP)/cone.tcl: $(ECO_TOP)/1_synth.v flow/eco_cone.py $(call eco_partition_libs,SS)
	python3 flow/eco_cone.py --netlist $< --top lec_top --liberty $(call cell_libs,SS) $(MACRO_LIBS) $(call eco_partition_libs,SS) \
	  --registers $(ECO_TOP_REGISTERS) --out $@

ECO_TOP_ENV = LEVEL=lec_top RESULTS_DIR=$(ECO_TOP) REPORTS_DIR=$(ECO_TOP)/reports \
  LIB_FILES="$(call cell_libs,SS) $(MACRO_LIBS) $(call eco_partition_libs,SS)" \
  FAST_LIB_FILES="$(call cell_libs,FF) $(MACRO_LIBS) $(call eco_partition_libs,FF)" \
  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_PARTITION_LEFS)" SDC_FILE=$(SDC_lec_top) \
  FLOW_SETTINGS="$(LEVEL_SETTINGS_lec_top)"

$(ECO_TOP)/sig/eco: $(ECO_TOP)/cone.tcl $(BUILD)/lec_top/final.odb $(ECO_VIEWS) FORCE
	$(call signature,$< $(BUILD)/lec_top/final.odb $(BUILD)/lec_top/final.spef $(SDC_lec_top) $(ECO_VIEWS) \
	  $(call eco_partition_libs,SS) $(call eco_partition_libs,FF) $(call FLOW_SCRIPTS,eco) $(LATE_SCRIPTS) $(ECO_HOOK) \
	  flow/lec_top.tcl $(LEVEL_SETTINGS_lec_top) $(ROUTE_HOLD_lec_top))

# hold is repaired on the extracted routes, as in the top's own flow
$(ECO_TOP)/8_route.odb: $(ECO_TOP)/sig/eco
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(ECO_TOP_ENV) ECO_START=$(BUILD)/lec_top/final.odb ECO_CONE=$(ECO_TOP)/cone.tcl ECO_HOOK=$(ECO_HOOK) \
	$(call layout,flow/eco.tcl,$(ECO_TOP)/logs/8_route.log)
	$(ECO_TOP_ENV) ECO_HOOK=$(ECO_HOOK) $(call layout,$(ROUTE_HOLD_lec_top),$(ECO_TOP)/logs/8_route_hold.log)

$(ECO_TOP)/sig/finish: $(ECO_TOP)/8_route.odb FORCE
	$(call signature,$< $(SDC_lec_top) $(call FLOW_SCRIPTS,finish) $(LATE_SCRIPTS) flow/lec_top.tcl $(LEVEL_SETTINGS_lec_top))

$(ECO_TOP)/final.odb: $(ECO_TOP)/sig/finish
	$(ECO_TOP_ENV) $(call layout,flow/finish.tcl,$(ECO_TOP)/logs/final.log)

$(ECO_TOP)/final.def: $(ECO_TOP)/final.odb ;

# the changed top merged with the partitions' layouts
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb flow/gds.py $(BUILD)/lec_density/final.gds $(ECO_LANE)/final.gds \
  $(ECO_PARTITION_LEFS)
	@mkdir -p $(ECO_TOP)/logs
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_PARTITION_LEFS)" \
	GDS_FILES="$(GDS_CELLS) $(BUILD)/lec_density/final.gds $(ECO_LANE)/final.gds" ALLOW_EMPTY="^fake" \
	LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(ECO_TOP)/final.def GDS_FILE=$@ \
	$(PYTHON_EXE) flow/gds.py > $(ECO_TOP)/logs/gds.log 2>&1

signoff-lec_lane_eco: $(ECO_LANE)/final.gds
	signoff run signoff/lec_lane_eco.toml --out $(BUILD)/signoff/lec_lane_eco

eco-top: $(ECO_TOP)/final.gds
	@cat $(ECO_TOP)/reports/eco_summary.txt

signoff-lec_top_eco: $(ECO_TOP)/final.gds $(ECO_TOP)/1_synth.v $(ECO_VIEWS) $(abstract_files)
	signoff run signoff/lec_top_eco.toml --out $(BUILD)/signoff/lec_top_eco

signoff-eco:
	$(MAKE) signoff-lec_lane_eco
	$(MAKE) signoff-lec_top_eco

# pictures of the changed lane and top, and of the cells that each ECO added
# (red) or moved (orange)
picture-eco: $(ECO_LANE)/final.def $(ECO_TOP)/final.def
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
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_PARTITION_LEFS)" DEF_FILE=$(ECO_TOP)/final.def \
	  IMAGE=$(BUILD)/pictures/lec_top_eco_route.png PICTURE=route QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/lec_top_eco_route.log 2>&1 \
	  && [ -s $(BUILD)/pictures/lec_top_eco_route.png ] || { echo "picture lec_top_eco_route.png failed"; exit 1; }
	python3 flow/eco_picture.py --def $(ECO_TOP)/final.def --start $(BUILD)/lec_top/final.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(ECO_PARTITION_LEFS) --out $(BUILD)/pictures/lec_top_eco_changes.svg
	convert $(BUILD)/pictures/lec_top_eco_changes.svg -resize 900x -colors 8 $(BUILD)/pictures/lec_top_eco_changes.png
