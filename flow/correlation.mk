.PHONY: correlation-top correlation-port correlation-faults

ifndef pnr
include tools/tools.mk
endif
BUILD ?= build

# PARASITIC CORRELATION
# The estimates that the repairs of each stage saw, against the extracted wires of the routed layout, on any
# finished build of both levels (CORRELATION_BUILD). The databases are not prerequisites, so that a measurement
# never starts the flow. A missing one stops the run.
CORRELATION_BUILD ?= $(BUILD)
CORRELATION_OUT ?= $(CORRELATION_BUILD)/correlation

# $(1) level, $(2) table, $(3) database, $(4) wires
correlation_run = CORRELATION_OUT=$(CORRELATION_OUT)/$(1) CORRELATION_NAME=$(2) CORRELATION_STAGE=$(3) \
    CORRELATION_WIRES=$(4) $(call pnr,flow/rob_$(1)/correlation.tcl,$(CORRELATION_OUT)/$(1)/$(2).log)

correlation-top correlation-port: PNR_THREADS = 2

# The top's global-route estimate is read from the guides kept in groute.odb, and the extracted wires are those
# of the filled layout that the final repair saw (route.odb plus fillers).
correlation-top: export TOP_OUT = $(CORRELATION_BUILD)/rob_top
correlation-top:
	@mkdir -p $(CORRELATION_OUT)/top
	$(call correlation_run,top,extracted,route,$(CORRELATION_BUILD)/rob_top/fill.spef)
	$(call correlation_run,top,groute,groute,global_route)
	$(call correlation_run,top,place,groute,placement)
	$(call correlation_run,top,cts,cts,placement)
	python3 flow/correlation.py $(CORRELATION_OUT)/top extracted groute place cts | tee $(CORRELATION_OUT)/top/summary.txt

# The partition's global route and repairs run in its route stage, whose database keeps the guides.
correlation-port: export PORT_OUT = $(CORRELATION_BUILD)/rob_port
correlation-port:
	@mkdir -p $(CORRELATION_OUT)/port
	$(call correlation_run,port,extracted,route,$(CORRELATION_BUILD)/rob_port/final.spef)
	$(call correlation_run,port,groute,route,global_route)
	$(call correlation_run,port,place,route,placement)
	$(call correlation_run,port,cts,cts,placement)
	python3 flow/correlation.py $(CORRELATION_OUT)/port extracted groute place cts | tee $(CORRELATION_OUT)/port/summary.txt

# A table cut short while it was written must fail the summary.
correlation-faults:
	@mkdir -p $(CORRELATION_OUT)
	@if python3 flow/correlation.py tests/cases/correlation extracted groute > $(CORRELATION_OUT)/faults.log 2>&1; then \
	  echo "correlation-faults: a cut table passed, but should fail"; exit 1; fi
	@grep '^FAIL correlation' $(CORRELATION_OUT)/faults.log
	@echo "correlation-faults: a cut table fails as it should"

CI_TARGETS += correlation-faults
