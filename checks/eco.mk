# Each -eco variant runs its check's own rules again in a make of their own,
# with the changed lane and top and the ECO's sign-off runs in place of the
# signed-off ones, and writes under CHECKS_ECO.
CHECKS_ECO = $(BUILD)/checks_eco
ECO_LANE_RUN = $(BUILD)/signoff/lec_lane_eco
ECO_TOP_RUN = $(BUILD)/signoff/lec_top_eco

# The checks read the changed layouts and views as they stand: -o keeps
# their makes from running the ECO again when its scripts are newer.
ECO_CHECK_SETTINGS = CELL_MODEL_DIR=$(CHECKS_ECO)/cells $(addprefix -o ,$(ECO_LANE)/final.odb $(ECO_VIEWS) $(ECO_TOP)/final.odb)

# the top's patched sources
ECO_RTL_lec_top = $(RTL_lec_top_eco)

OWN_CHECKS_ECO = scan-eco four-state-eco flat-timing-eco idle-power-eco targets-eco

# The variants run one after another, each to its end, since they share the
# cell models and the gate-level file list, which two makes side by side
# would write at once.
.PHONY: checks-eco
checks-eco:
	@status=0; \
	for check in $(OWN_CHECKS_ECO); do \
	  $(MAKE) --no-print-directory check-$$check || { status=1; echo "checks-eco: check-$$check failed"; }; \
	done; \
	exit $$status
