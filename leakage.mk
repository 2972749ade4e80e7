# Leakage of every level at TT and SS, one corner a session: the build's
# routed level before recovery (8_route) and its finished one (final), and
# the finished levels of an earlier release when LEAKAGE_BASE names its
# build folder (such as release 1.1's grade_1100). The runs read the
# databases as they stand and never build them, so a missing one fails.
LEAKAGE_DIR = $(BUILD)/leakage
LEAKAGE_CORNERS = TT SS
LEAKAGE_BASE ?=

# the partitions' views at the corner, which the top's blocks link to:
# $(call leakage_views,folder,corner)
leakage_views = $(foreach part,$(PARTITIONS),$(1)/$(part)/views/$(part)_$(2).lib)
leakage_libs = $(call cell_libs,$(2)) $(MACRO_LIBS) $(if $(filter lec_top,$(1)),$(call leakage_views,$(3),$(2)))
leakage_need = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error $(file) is missing, which the leakage report reads)))

# $(call leakage_rules,set,folder,level,stage,corner)
define leakage_rules
$(LEAKAGE_DIR)/sig/$(1)_$(3)_$(4)_$(5): FORCE
	$$(call leakage_need,$(2)/$(3)/$(4).odb $(call leakage_libs,$(3),$(5),$(2)))
	$$(call signature,$(2)/$(3)/$(4).odb $(call leakage_libs,$(3),$(5),$(2)) flow/leakage.tcl tools/tools.mk)

$(LEAKAGE_DIR)/$(1)_$(3)_$(4)_$(5).txt: $(LEAKAGE_DIR)/sig/$(1)_$(3)_$(4)_$(5)
	@mkdir -p $(LEAKAGE_DIR)/logs
	LEAKAGE_SET=$(1) DB=$(2)/$(3)/$(4).odb LIB_FILES="$(call leakage_libs,$(3),$(5),$(2))" REPORT=$$@ \
	$$(call layout,flow/leakage.tcl,$(LEAKAGE_DIR)/logs/$(1)_$(3)_$(4)_$(5).log)

LEAKAGE_RUNS += $(LEAKAGE_DIR)/$(1)_$(3)_$(4)_$(5).txt
endef

LEAKAGE_RUNS =
LEAKAGE_SOURCES = "build: $(BUILD), 8_route before recovery and final after it"
$(foreach level,$(LEVELS),$(foreach stage,8_route final,$(foreach corner,$(LEAKAGE_CORNERS),\
  $(eval $(call leakage_rules,build,$(BUILD),$(level),$(stage),$(corner))))))
ifneq ($(LEAKAGE_BASE),)
LEAKAGE_SOURCES += "base: $(LEAKAGE_BASE), final"
$(foreach level,$(LEVELS),$(foreach corner,$(LEAKAGE_CORNERS),\
  $(eval $(call leakage_rules,base,$(LEAKAGE_BASE),$(level),final,$(corner)))))
endif

$(LEAKAGE_DIR)/leakage.txt: $(LEAKAGE_RUNS) flow/leakage.tcl
	TABLE=$@ RUNS="$(LEAKAGE_RUNS)" SOURCES='$(LEAKAGE_SOURCES)' tclsh flow/leakage.tcl

.PHONY: leakage
leakage: $(LEAKAGE_DIR)/leakage.txt
	@cat $<
