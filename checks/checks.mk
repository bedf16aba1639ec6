.PHONY: checks check-floorplan-port check-floorplan-top check-slvt check-slvt-port check-slvt-top \
        check-control-x check-flat-timing check-clocks check-scan-shift check-scan-shift-port \
        check-scan-shift-top signoff-checks check-faults check-faults-floorplan check-faults-supply

CHECKS_OUT := $(BUILD)/checks
FAULTS_OUT := $(CHECKS_OUT)/faults

# LAYOUTS UNDER CHECK
# Utilization is a starting figure, so it is taken from the layout before placement adds buffers: the
# partition after its scan swap and the top after its macros and taps. The partition's other items are
# checked after global placement, where its chains are stitched and where continuous integration stops.
CHECK_PORT_DEF ?= $(BUILD)/rob_port/gpl.def
CHECK_PORT_START_DEF ?= $(BUILD)/rob_port/scan.def
CHECK_TOP_DEF ?= $(BUILD)/rob_top/place.def
CHECK_TOP_START_DB ?= $(BUILD)/rob_top/macros.odb
CHECK_TOP_START_DEF := $(CHECKS_OUT)/rob_top.start.def
CHECK_PORT_NETLIST ?= $(BUILD)/rob_port/synth/rob_port.v
LAYOUT_ITEMS := outline keepouts pins macros layers scan

# $(1) level, $(2) DEF, $(3) items
floorplan_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_ITEMS="$(3)" openroad -no_init -exit checks/floorplan.tcl

show_check = grep -E '^(PASS|FAIL|FLOORPLAN|checking)' $(1)

# FLOORPLAN
check-floorplan-port: $(CHECK_PORT_DEF) $(CHECK_PORT_START_DEF)
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(call floorplan_check,rob_port,$(CHECK_PORT_START_DEF),utilization) > $(CHECKS_OUT)/floorplan_port_start.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_OUT)/floorplan_port_start.log) || status=1; \
	$(call floorplan_check,rob_port,$(CHECK_PORT_DEF),$(LAYOUT_ITEMS)) > $(CHECKS_OUT)/floorplan_port.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_OUT)/floorplan_port.log) || status=1; \
	exit $$status

$(CHECK_TOP_START_DEF): $(CHECK_TOP_START_DB) checks/db_to_def.tcl
	@mkdir -p $(@D)
	$(call db_to_def,$<,$@) > $(CHECKS_OUT)/rob_top.start.log 2>&1

check-floorplan-top: $(CHECK_TOP_DEF) $(CHECK_TOP_START_DEF)
	@status=0; \
	$(call floorplan_check,rob_top,$(CHECK_TOP_START_DEF),utilization) > $(CHECKS_OUT)/floorplan_top_start.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_OUT)/floorplan_top_start.log) || status=1; \
	$(call floorplan_check,rob_top,$(CHECK_TOP_DEF),$(LAYOUT_ITEMS)) > $(CHECKS_OUT)/floorplan_top.log 2>&1 || status=1; \
	$(call show_check,$(CHECKS_OUT)/floorplan_top.log) || status=1; \
	exit $$status

# SLVT SHARE
check-slvt-port: $(CHECK_PORT_DEF)
	@tclsh checks/slvt_share.tcl $(CHECK_PORT_DEF)

check-slvt-top: $(CHECK_TOP_DEF)
	@tclsh checks/slvt_share.tcl $(CHECK_TOP_DEF)

check-slvt: check-slvt-port check-slvt-top

# CONTROL OUTPUTS IN FOUR STATES
# The source list is written by the shell, because the patched copy of the RTL for the bad input exists
# only once its recipe runs. $(1) is the folder that holds rtl/ and tb/models/, $(2) the list.
control_x_list = { ls $(1)/rtl/*/*_pkg.sv; ls $(1)/rtl/common/*.sv $(1)/rtl/port/*.sv $(1)/rtl/top/*.sv | grep -v '_pkg\.sv$$'; \
	ls $(1)/tb/models/*.v; echo checks/control_x.sv; } > $(2)

check-control-x: checks/control_x.sv
	@mkdir -p $(CHECKS_OUT)
	@test -f rtl/top/rob_top.sv || { echo "FAIL control_x: rtl/top/rob_top.sv is not there"; exit 1; }
	@ls tb/models/*.v > /dev/null 2>&1 || { echo "FAIL control_x: no SRAM models in tb/models"; exit 1; }
	@$(call control_x_list,.,$(CHECKS_OUT)/control_x.f)
	@status=0; \
	$(call control_x_sim,-f $(CHECKS_OUT)/control_x.f) > $(CHECKS_OUT)/control_x.log 2>&1 || status=1; \
	grep -E '^(control_x|CONTROL X|FAIL)' $(CHECKS_OUT)/control_x.log || status=1; \
	grep -q '^CONTROL X PASS' $(CHECKS_OUT)/control_x.log || status=1; \
	exit $$status

# ROUTED LEVELS
# The partition is checked alone and then inside the top, with each partition instance linked in from its
# routed netlist and read with its own parasitics. The top's final files come from its own flow, which the
# sign-off target runs first. A missing file fails the check.
CHECK_LEVELS ?= rob_port rob_top
CHECK_CORNERS := slow fast
CHECK_PORT_FINAL := $(BUILD)/rob_port/final.v
CHECK_PORT_SPEF := $(BUILD)/rob_port/final.spef
CHECK_TOP_FINAL ?= $(BUILD)/rob_top/final.v
CHECK_TOP_SPEF ?= $(BUILD)/rob_top/final.spef
FLAT_OUT := $(CHECKS_OUT)/flat
CLOCKS_OUT := $(CHECKS_OUT)/clocks
SCAN_OUT := $(CHECKS_OUT)/scan

# SRAM VIEWS
# The platform's SRAM views carry no macro attribute. A session that links the routed netlists, as these
# checks do, then takes the SRAMs for registers, and the sign-off helper made an SRAM clock pin the reference
# of the top's port budgets, which its rule leaves to registers (run hold-fix-3). The sessions read run-time
# copies of the two views with the attribute.
CHECK_SRAM_VIEWS := $(CHECKS_OUT)/sram_views
CHECK_SRAM_LIBS := $(CHECK_SRAM_VIEWS)/fakeram_256x128.lib $(CHECK_SRAM_VIEWS)/fakeram_256x64.lib

$(CHECK_SRAM_VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/^cell($*) {$$/a\    is_macro_cell : true ;' $< > $@
	@grep -q 'is_macro_cell' $@ || { echo "FAIL sram views: no cell group $* in $<"; rm -f $@; exit 1; }

# $(1) level, $(2) mode, $(3) corner
routed_setup = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_PORT_NETLIST=$(CHECK_PORT_FINAL) \
	CHECK_PORT_SPEF=$(CHECK_PORT_SPEF) CHECK_TOP_NETLIST=$(CHECK_TOP_FINAL) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
	CHECK_SRAM_VIEWS=$(CHECK_SRAM_VIEWS)

# FLAT TIMING
# The partition's functional run writes the slack of its own crossings, which the top's run compares with
# every instance. An old file is removed first, so that the top is never compared with a stale one.
check-flat-timing: $(CHECK_PORT_FINAL) $(CHECK_PORT_SPEF) $(CHECK_SRAM_LIBS)
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.crossings
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  for corner in $(CHECK_CORNERS); do \
	    for mode in func shift; do \
	      log=$(FLAT_OUT)/$$level.$$mode.$$corner.log; \
	      $(call routed_setup,$$level,$$mode,$$corner) CHECK_RESULT=$(FLAT_OUT)/rob_port.$$corner.crossings \
	        CHECK_REFERENCE=$(FLAT_OUT)/rob_port.$$corner.crossings \
	        $(call check_session,checks/flat_timing.tcl) > $$log 2>&1 || status=1; \
	      grep -E '^(FAIL|PASS +(setup|hold|crossing)|INFO +inside|FLAT)' $$log || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# CLOCK TREES
# The functional run of each corner sorts the registers by tree, and the shift run of the same corner reads
# that sorting, so the modes run in this order.
check-clocks: $(CHECK_PORT_FINAL) $(CHECK_PORT_SPEF) $(CHECK_SRAM_LIBS)
	@mkdir -p $(CLOCKS_OUT)
	@rm -f $(CLOCKS_OUT)/*/offsets_*.txt $(CLOCKS_OUT)/*/registers_*.txt
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  for corner in $(CHECK_CORNERS); do \
	    for mode in func shift; do \
	      log=$(CLOCKS_OUT)/$$level.$$mode.$$corner.log; \
	      $(call routed_setup,$$level,$$mode,$$corner) CHECK_OUT=$(CLOCKS_OUT)/$$level \
	        $(call check_session,checks/clock_report.tcl) > $$log 2>&1 || status=1; \
	      grep -E '^(FAIL|PASS +(skew|insertion|offset|slew)|INFO +(insertion|slew)|CLOCKS)' $$log || status=1; \
	    done; \
	  done; \
	done; \
	{ printf "%-8s %-5s %-66s %-11s %-11s %8s %8s %4s\n" level corner "capture register" capture launch \
	    "offset" "deviation" "launch registers"; \
	  cat $(CLOCKS_OUT)/*/offsets_*.txt 2>/dev/null || true; } > $(CHECKS_OUT)/crossing_offsets.txt; \
	grep -h -E '^(FAIL|PASS|INFO) +(skew|insertion|offset|slew)|^CLOCKS' $(CLOCKS_OUT)/*.log \
	  > $(CLOCKS_OUT)/summary.txt || status=1; \
	echo "offsets at crossing registers: $(CHECKS_OUT)/crossing_offsets.txt"; \
	exit $$status

# SCAN SHIFT
# The kit has cell models for RVT only. Copies renamed to the LVT and SLVT cells are made at run time, and
# the physical cells that carry no logic get empty modules.
SCAN_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

$(SCAN_OUT)/cells.f: $(SCAN_CELL_MODELS)
	@mkdir -p $(SCAN_OUT)/cells
	@test -n "$(SCAN_CELL_MODELS)" || { echo "FAIL scan_shift: no cell models in the platform"; exit 1; }
	@for file in $(SCAN_CELL_MODELS); do \
	  name=$$(basename $$file); \
	  echo $$file; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(SCAN_OUT)/cells/$${name/RVT/$${vt}VT}; \
	    echo $(SCAN_OUT)/cells/$${name/RVT/$${vt}VT}; \
	  done; \
	done > $@

# $(1) level, $(2) netlists, $(3) more sources and options for the simulator
define scan_shift_level
	@status=0; \
	$(call routed_setup,$(1),netlist,slow) CHECK_CHAINS=$(SCAN_OUT)/$(1).chains \
	  $(call check_session,checks/scan_chains.tcl) > $(SCAN_OUT)/$(1).chains.log 2>&1 || status=1; \
	grep -E '^(FAIL|PASS|CHAINS)' $(SCAN_OUT)/$(1).chains.log || status=1; \
	exit $$status
	@{ grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+' $(2) || true; } | sort -u | \
	  awk '{ print "module " $$1 " (); endmodule" }' > $(SCAN_OUT)/$(1).physical.v
	@{ cat $(SCAN_OUT)/cells.f; echo $(SCAN_OUT)/$(1).physical.v; echo checks/scan_shift.sv; \
	  for file in $(2); do echo $$file; done; } > $(SCAN_OUT)/$(1).f
	@status=0; \
	$(call scan_shift_sim,$(3) -f $(SCAN_OUT)/$(1).f -f $(SCAN_OUT)/$(1).chains) > $(SCAN_OUT)/$(1).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|SCAN SHIFT|ERROR)' $(SCAN_OUT)/$(1).log || status=1; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_OUT)/$(1).log || status=1; \
	exit $$status
endef

check-scan-shift-port: $(CHECK_PORT_FINAL) $(SCAN_OUT)/cells.f checks/scan_shift.sv
	$(call scan_shift_level,rob_port,$(CHECK_PORT_FINAL),)

check-scan-shift-top: $(CHECK_PORT_FINAL) $(SCAN_OUT)/cells.f checks/scan_shift.sv $(CHECK_SRAM_LIBS)
	$(call scan_shift_level,rob_top,$(CHECK_PORT_FINAL) $(CHECK_TOP_FINAL),+define+SCAN_TOP $(SCAN_SRAM_MODELS))

check-scan-shift: $(addprefix check-scan-shift-,$(patsubst rob_%,%,$(CHECK_LEVELS)))

# SIGN-OFF CHECKS
# The checks that sign-off does not make. Each runs to its end even when one before it has failed, and the
# target fails if any of them did.
SIGNOFF_CHECKS := check-flat-timing check-clocks check-scan-shift check-floorplan-top check-slvt-top \
	check-control-x

# The routed files of both levels are its prerequisites, so that under make -j no check starts before the
# layouts that it reads are made.
signoff-checks: $(CHECK_PORT_FINAL) $(CHECK_PORT_SPEF) $(CHECK_PORT_DEF) $(CHECK_PORT_START_DEF) \
        $(CHECK_TOP_FINAL) $(CHECK_TOP_SPEF) $(CHECK_TOP_DEF) $(CHECK_TOP_START_DEF)
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: all passed"

SIGNOFF_TARGETS += signoff-checks

checks: check-floorplan-port check-floorplan-top check-slvt check-control-x

CI_TARGETS += check-floorplan-port check-slvt-port check-control-x

# BAD INPUTS
# Each bad input must make its check exit non-zero, with a FAIL line for every item listed.
# $(1) command, $(2) log, $(3) name, $(4) items that must fail
define expect_failure
	@if $(1) > $(2) 2>&1; then echo "check-faults: $(3) passed, but should fail"; exit 1; fi
	@for item in $(4); do \
	  grep -q "^FAIL *$$item" $(2) || { echo "check-faults: $(3) gave no FAIL for $$item"; cat $(2); exit 1; }; \
	done
	@echo "check-faults: $(3) fails as it should"; grep -E '^(FAIL|CONTROL X FAIL)' $(2) | cut -c1-180
endef

FAULT_CONTROL_X := $(FAULTS_OUT)/control_x
FAULT_PORT_LAYOUT = $(call floorplan_check,rob_port,$(FAULTS_OUT)/rob_port.def,$(LAYOUT_ITEMS))
FAULT_PORT_SETTINGS = CHECK_SETTINGS=tests/cases/faults/port_settings.tcl $(call floorplan_check,rob_port,$(CHECK_PORT_START_DEF),utilization layers)
FAULT_PORT_GOAL = CHECK_LIMITS=tests/cases/faults/port_goal.toml $(call floorplan_check,rob_port,$(CHECK_PORT_START_DEF),outline)
FAULT_TOP_LAYOUT = $(call floorplan_check,rob_top,$(FAULTS_OUT)/rob_top.def,keepouts pins macros)
FAULT_TOP_OUTLINE = $(call floorplan_check,rob_top,$(FAULTS_OUT)/rob_top.outline.def,outline)
FAULT_TOP_SETTINGS = CHECK_SETTINGS=tests/cases/faults/top_settings.tcl $(call floorplan_check,rob_top,$(CHECK_TOP_START_DEF),layers)

FAULT_FLAT = $(call routed_setup,rob_port,func,fast) CHECK_SDC=$(FAULTS_OUT)/late_half.sdc \
	$(call check_session,checks/flat_timing.tcl)
FAULT_SPEF = $(call routed_setup,rob_port,func,slow) CHECK_PORT_SPEF=$(FAULTS_OUT)/truncated.spef \
	$(call check_session,checks/flat_timing.tcl)
FAULT_CLOCKS = $(call routed_setup,rob_port,func,slow) CHECK_SDC=$(FAULTS_OUT)/late_half.sdc \
	CHECK_OUT=$(FAULTS_OUT)/clocks $(call check_session,checks/clock_report.tcl)
FAULT_SCAN = { $(call routed_setup,rob_port,netlist,slow) CHECK_PORT_NETLIST=$(FAULTS_OUT)/scan_enable.v \
	CHECK_CHAINS=$(FAULTS_OUT)/scan_enable.chains $(call check_session,checks/scan_chains.tcl) && \
	$(call scan_shift_sim,-f $(FAULTS_OUT)/scan_enable.f -f $(FAULTS_OUT)/scan_enable.chains); }

# SUPPLY CONNECTIONS
# The partition's grid stage is run from its real pins database in a patched copy of its scripts, once for
# each bad input, and must stop with the supply summary line given here.
SUPPLY_FAULTS_OUT := $(FAULTS_OUT)/supply

# $(1) bad input, $(2) summary line
define supply_fault
	@rm -rf $(SUPPLY_FAULTS_OUT)/$(1)
	@mkdir -p $(SUPPLY_FAULTS_OUT)/$(1)/flow $(SUPPLY_FAULTS_OUT)/$(1)/constraints $(SUPPLY_FAULTS_OUT)/$(1)/build/rob_port
	@cp -r flow/rob_port $(SUPPLY_FAULTS_OUT)/$(1)/flow/
	@cp constraints/rob_port.func.sdc $(SUPPLY_FAULTS_OUT)/$(1)/constraints/
	@ln -s $(abspath $(BUILD)/rob_port/pins.odb) $(SUPPLY_FAULTS_OUT)/$(1)/build/rob_port/pins.odb
	@patch -s -p1 -d $(SUPPLY_FAULTS_OUT)/$(1) < tests/cases/faults/supply_$(1).patch
	@if cd $(SUPPLY_FAULTS_OUT)/$(1) && $(call pnr,flow/rob_port/pdn.tcl,pdn.log); then \
	  echo "check-faults: supply $(1) passed, but should fail"; exit 1; fi
	@grep -qE '^supply: $(2)' $(SUPPLY_FAULTS_OUT)/$(1)/pdn.log || \
	  { echo "check-faults: supply $(1) gave no line 'supply: $(2)'"; tail -5 $(SUPPLY_FAULTS_OUT)/$(1)/pdn.log; exit 1; }
	@echo "check-faults: supply $(1) fails as it should"; grep '^supply:' $(SUPPLY_FAULTS_OUT)/$(1)/pdn.log
endef

SUPPLY_COUNTS := [0-9]+ instances, [0-9]+ supply pins checked,

check-faults-supply: $(BUILD)/rob_port/pins.def
	$(call supply_fault,pattern,$(SUPPLY_COUNTS) [1-9][0-9]* unconnected)
	$(call supply_fault,pin,$(SUPPLY_COUNTS) 1 unconnected)
	$(call supply_fault,grid,VDD grid is not connected)

CI_TARGETS += check-faults-supply

# The floorplan check's bad inputs run first, and alone as their own target.
check-faults-floorplan: $(CHECK_PORT_DEF) $(CHECK_PORT_START_DEF) $(CHECK_TOP_DEF) $(CHECK_TOP_START_DEF)
	@mkdir -p $(FAULTS_OUT)
	@FAULT_IN=$(CHECK_PORT_DEF) FAULT_OUT=$(FAULTS_OUT)/rob_port.def \
	  openroad -no_init -exit tests/cases/faults/floorplan_port.tcl > $(FAULTS_OUT)/rob_port.make.log 2>&1
	$(call expect_failure,$(FAULT_PORT_LAYOUT),$(FAULTS_OUT)/floorplan_port.log,partition layout,pins keepouts scan)
	$(call expect_failure,$(FAULT_PORT_SETTINGS),$(FAULTS_OUT)/settings_port.log,partition settings,utilization layers)
	$(call expect_failure,$(FAULT_PORT_GOAL),$(FAULTS_OUT)/goal_port.log,unreadable area goal,outline)
	@FAULT_IN=$(CHECK_TOP_DEF) FAULT_OUT=$(FAULTS_OUT)/rob_top.def \
	  openroad -no_init -exit tests/cases/faults/floorplan_top.tcl > $(FAULTS_OUT)/rob_top.make.log 2>&1
	$(call expect_failure,$(FAULT_TOP_LAYOUT),$(FAULTS_OUT)/floorplan_top.log,top layout,keepouts pins macros)
	@FAULT_IN=$(CHECK_TOP_START_DEF) FAULT_OUT=$(FAULTS_OUT)/rob_top.outline.def \
	  tclsh tests/cases/faults/floorplan_outline.tcl > $(FAULTS_OUT)/rob_top.outline.log 2>&1
	$(call expect_failure,$(FAULT_TOP_OUTLINE),$(FAULTS_OUT)/outline_top.log,top die at 2.4:1,outline)
	$(call expect_failure,$(FAULT_TOP_SETTINGS),$(FAULTS_OUT)/settings_top.log,top settings,layers)

check-faults: check-faults-floorplan check-faults-supply $(CHECK_PORT_NETLIST) checks/control_x.sv $(CHECK_PORT_FINAL) \
        $(CHECK_PORT_SPEF) $(SCAN_OUT)/cells.f
	@mkdir -p $(FAULTS_OUT)
	@tests/cases/faults/slvt_inputs.sh $(CHECK_PORT_NETLIST) $(CHECK_PORT_DEF) $(FAULTS_OUT)
	$(call expect_failure,tclsh checks/slvt_share.tcl $(FAULTS_OUT)/slvt.v,$(FAULTS_OUT)/slvt.log,SLVT netlist,slvt)
	$(call expect_failure,tclsh checks/slvt_share.tcl $(FAULTS_OUT)/truncated.def,$(FAULTS_OUT)/truncated.log,cut DEF,slvt)
	@rm -rf $(FAULT_CONTROL_X)
	@mkdir -p $(FAULT_CONTROL_X)/tb
	@cp -r rtl $(FAULT_CONTROL_X)/rtl
	@cp -r tb/models $(FAULT_CONTROL_X)/tb/models
	@patch -s -p1 -d $(FAULT_CONTROL_X) < tests/cases/faults/control_x_ack_reset.patch
	@$(call control_x_list,$(FAULT_CONTROL_X),$(FAULT_CONTROL_X)/files.f)
	$(call expect_failure,$(call control_x_sim,-f $(FAULT_CONTROL_X)/files.f),$(FAULTS_OUT)/control_x.log,ack_valid without reset,control_x)
	@tests/cases/faults/routed_inputs.sh $(CHECK_PORT_FINAL) $(CHECK_PORT_SPEF) constraints/rob_port.func.sdc $(FAULTS_OUT)
	$(call expect_failure,$(FAULT_FLAT),$(FAULTS_OUT)/flat_late_half.log,flat timing with clk_half late,hold crossing)
	$(call expect_failure,$(FAULT_SPEF),$(FAULTS_OUT)/flat_truncated.log,flat timing with cut SPEF,parasitics)
	$(call expect_failure,$(FAULT_CLOCKS),$(FAULTS_OUT)/clocks_late_half.log,clocks with clk_half late,offset slew)
	@{ cat $(SCAN_OUT)/cells.f; echo checks/scan_shift.sv; echo $(FAULTS_OUT)/scan_enable.v; } > $(FAULTS_OUT)/scan_enable.f
	$(call expect_failure,$(FAULT_SCAN),$(FAULTS_OUT)/scan_enable.log,scan flop held in capture,scan_shift)
