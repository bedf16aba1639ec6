.PHONY: hold-budget hold-count hold-budget-faults

# HOLD-BUFFER BUDGET
# Lists every hold buffer (hold<N>) of each level's routed netlist with the stage and repair call that
# inserted it and the endpoints that it serves, and classes them by mode, clocks and trees, path kind,
# crossing of a partition's pins and stage. HOLD_BUILD may name any build folder (such as a release build
# under /var/cache); its files are only read.
HOLD_BUILD ?= $(BUILD)
HOLD_OUT ?= $(CHECKS_OUT)/hold
HOLD_CORNERS ?= slow fast
HOLD_FAULTS_OUT ?= $(CHECKS_OUT)/hold_faults

HOLD_PORT_DEFS = cts=$(HOLD_BUILD)/rob_port/cts.def route=$(HOLD_BUILD)/rob_port/route.def
HOLD_TOP_DEFS = cts=$(HOLD_BUILD)/rob_top/cts.def groute=$(HOLD_BUILD)/rob_top/route.def

# $(1) level, $(2) mode, $(3) corner, $(4) view (signoff or flow)
hold_session = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_HOLD_VIEW=$(4) \
	CHECK_PORT_NETLIST=$(HOLD_BUILD)/rob_port/final.v CHECK_PORT_SPEF=$(HOLD_BUILD)/rob_port/final.spef \
	CHECK_TOP_NETLIST=$(HOLD_BUILD)/rob_top/final.v CHECK_TOP_SPEF=$(HOLD_BUILD)/rob_top/final.spef \
	CHECK_SRAM_VIEWS=$(CHECK_SRAM_VIEWS) CHECK_HOLD_OUT=$(HOLD_OUT) CHECK_HOLD_DEFS="$$([ $(1) = rob_top ] && echo '$(HOLD_TOP_DEFS)' || echo '$(HOLD_PORT_DEFS)')" \
	$(call check_session,checks/hold_buffers.tcl)

# COUNT
# From the DEFs, the final netlists and the stage logs alone, without timing.
hold-count:
	@mkdir -p $(HOLD_OUT)
	@python3 checks/hold_budget.py count $(HOLD_BUILD) $(HOLD_OUT)

# CLASSES
# One session per level, mode and corner; the functional session of a corner writes the register trees that
# the shift session reads, so func runs first. The partition's functional sessions run twice: as sign-off
# reads its constraints (one corner, that corner's pin offset) and as its layout flow loaded them (both
# corners, the SS offset and 144 ps from clk_half to clk_core), which is the view that its repair saw.
hold-budget: hold-count $(CHECK_SRAM_LIBS)
	@rm -f $(HOLD_OUT)/*.*.*.tsv $(HOLD_OUT)/tree_*.txt $(HOLD_OUT)/classes.tsv $(HOLD_OUT)/times.txt
	@status=0; \
	for level in rob_port rob_top; do \
	  for corner in $(HOLD_CORNERS); do \
	    for mode in func shift; do \
	      for view in signoff $$([ $$level-$$mode = rob_port-func ] && echo flow); do \
	        log=$(HOLD_OUT)/$$level.$$mode.$$corner.$$view.log; \
	        /usr/bin/time -f "time $$level $$mode $$corner $$view: %e s, %M KB" -a -o $(HOLD_OUT)/times.txt env \
	          $(call hold_session,$$level,$$mode,$$corner,$$view) > $$log 2>&1 || status=1; \
	        grep -E '^(FAIL|INFO +rows|HOLD)' $$log || status=1; \
	      done; \
	    done; \
	  done; \
	done; \
	python3 checks/hold_budget.py summary $(HOLD_OUT) | tee $(HOLD_OUT)/summary.txt || status=1; \
	exit $$status

# BAD INPUT
# A kept set of session files, cut short and with one session missing, must fail on input, parse and a
# buffer that the sessions lack. It needs no build.
hold-budget-faults:
	@mkdir -p $(HOLD_FAULTS_OUT)
	$(call expect_failure,python3 checks/hold_budget.py summary tests/cases/hold/truncated,$(HOLD_FAULTS_OUT)/truncated.log,hold budget from cut sessions,input parse buffers)

check-faults: hold-budget-faults
CI_TARGETS += hold-budget-faults
