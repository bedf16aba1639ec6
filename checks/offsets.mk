.PHONY: check-offsets check-offsets-faults

OFFSETS_OUT := $(CHECKS_OUT)/offsets
OFFSETS_FAULTS_OUT := $(CHECKS_OUT)/offsets_faults

# CROSSING OFFSETS
# One session a corner measures the clock arrivals at every crossing pair of the flat top, and the report
# step judges both corners together. The routed files are read as they lie, since the levels' own targets
# make them first in sign-off, and a missing one fails the session.
# $(1) output folder, $(2) partition SPEF
offsets_check = ( status=0; rm -f $(1)/pairs_*.txt $(1)/crossing_offsets.rpt; \
	for corner in $(CHECK_CORNERS); do \
	  $(call routed_setup,rob_top,func,$$corner) CHECK_PORT_SPEF=$(2) CHECK_STEP=measure \
	    CHECK_PAIRS=$(1)/pairs_$$corner.txt $(call check_session,checks/crossing_offsets.tcl) \
	    > $(1)/measure.$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|INFO +(inputs|pairs)|OFFSETS)' $(1)/measure.$$corner.log || status=1; \
	done; \
	CHECK_STEP=report CHECK_CORNERS="$(CHECK_CORNERS)" CHECK_OUT=$(1) tclsh checks/crossing_offsets.tcl || status=1; \
	exit $$status )

check-offsets: $(CHECK_SRAM_LIBS)
	@mkdir -p $(OFFSETS_OUT)
	@$(call offsets_check,$(OFFSETS_OUT),$(CHECK_PORT_SPEF)) 2>&1 | tee $(OFFSETS_OUT)/check.log

SIGNOFF_CHECKS += check-offsets

# BAD INPUTS
# A partition SPEF with one slow clk_core leaf must fail the offset of the half to core crossings at both
# corners. A cut and damaged measurement, with one corner missing, must fail on input, parse and section.
check-offsets-faults:
	@mkdir -p $(OFFSETS_FAULTS_OUT)
	@tests/cases/offsets/slow_clock_leaf.sh $(CHECK_PORT_FINAL) $(CHECK_PORT_SPEF) $(OFFSETS_FAULTS_OUT)
	$(call expect_failure,$(call offsets_check,$(OFFSETS_FAULTS_OUT),$(OFFSETS_FAULTS_OUT)/slow_clock_leaf.spef),$(OFFSETS_FAULTS_OUT)/slow_clock_leaf.log,offsets with a slow clk_core leaf,offset)
	@tests/cases/offsets/damaged_pairs.sh $(OFFSETS_FAULTS_OUT)/pairs_slow.txt $(OFFSETS_FAULTS_OUT)/damaged
	$(call expect_failure,CHECK_STEP=report CHECK_CORNERS="$(CHECK_CORNERS)" CHECK_OUT=$(OFFSETS_FAULTS_OUT)/damaged tclsh checks/crossing_offsets.tcl,$(OFFSETS_FAULTS_OUT)/damaged.log,offsets from a cut measurement,input parse section)
