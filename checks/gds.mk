.PHONY: gds-compare check-faults-gds

GDS_FAULTS_OUT := $(FAULTS_OUT)/gds
GDS_CASES := $(GDS_FAULTS_OUT)/cases

# GDS COMPARE
# Two streams of the same layout may differ only in the dates of their library and structure headers.
gds-compare:
	@test -n "$(GDS_A)" -a -n "$(GDS_B)" || { echo "FAIL gds_compare: give GDS_A and GDS_B"; exit 1; }
	@python3 checks/gds_compare.py $(GDS_A) $(GDS_B)

# BAD INPUTS
# A moved corner, an extra shape, a cut stream, an odd record length and a missing file must each fail, while
# a copy written at another time must pass. The small streams are written at run time by their generator.
check-faults-gds:
	@mkdir -p $(GDS_CASES)
	@python3 tests/cases/gds/make_cases.py $(GDS_CASES)
	@python3 checks/gds_compare.py $(GDS_CASES)/reference.gds $(GDS_CASES)/redated.gds > $(GDS_FAULTS_OUT)/redated.log 2>&1 || \
	  { echo "check-faults: redated GDS should pass"; cat $(GDS_FAULTS_OUT)/redated.log; exit 1; }
	@echo "check-faults: redated GDS passes as it should"
	$(call expect_failure,python3 checks/gds_compare.py $(GDS_CASES)/reference.gds $(GDS_CASES)/moved.gds,$(GDS_FAULTS_OUT)/moved.log,GDS with a moved corner,gds_compare)
	$(call expect_failure,python3 checks/gds_compare.py $(GDS_CASES)/reference.gds $(GDS_CASES)/extra.gds,$(GDS_FAULTS_OUT)/extra.log,GDS with an extra shape,gds_compare)
	$(call expect_failure,python3 checks/gds_compare.py $(GDS_CASES)/reference.gds $(GDS_CASES)/truncated.gds,$(GDS_FAULTS_OUT)/truncated.log,cut GDS,gds_compare)
	$(call expect_failure,python3 checks/gds_compare.py $(GDS_CASES)/odd_length.gds $(GDS_CASES)/reference.gds,$(GDS_FAULTS_OUT)/odd_length.log,GDS with an odd record length,gds_compare)
	$(call expect_failure,python3 checks/gds_compare.py $(GDS_CASES)/reference.gds $(GDS_CASES)/absent.gds,$(GDS_FAULTS_OUT)/absent.log,missing GDS,gds_compare)

check-faults: check-faults-gds

CI_TARGETS += check-faults-gds
