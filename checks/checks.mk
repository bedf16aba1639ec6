.PHONY: checks check-floorplan-port check-floorplan-top check-slvt check-slvt-port check-slvt-top \
        check-control-x check-faults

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
LAYOUT_ITEMS := keepouts pins macros layers scan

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
FAULT_PORT_SETTINGS = CHECK_SETTINGS=tests/faults/port_settings.tcl $(call floorplan_check,rob_port,$(CHECK_PORT_START_DEF),utilization layers)
FAULT_TOP_LAYOUT = $(call floorplan_check,rob_top,$(FAULTS_OUT)/rob_top.def,keepouts pins macros)
FAULT_TOP_SETTINGS = CHECK_SETTINGS=tests/faults/top_settings.tcl $(call floorplan_check,rob_top,$(CHECK_TOP_START_DEF),utilization layers)

check-faults: $(CHECK_PORT_DEF) $(CHECK_PORT_START_DEF) $(CHECK_TOP_DEF) $(CHECK_TOP_START_DEF) \
        $(CHECK_PORT_NETLIST) checks/control_x.sv
	@mkdir -p $(FAULTS_OUT)
	@FAULT_IN=$(CHECK_PORT_DEF) FAULT_OUT=$(FAULTS_OUT)/rob_port.def \
	  openroad -no_init -exit tests/faults/floorplan_port.tcl > $(FAULTS_OUT)/rob_port.make.log 2>&1
	$(call expect_failure,$(FAULT_PORT_LAYOUT),$(FAULTS_OUT)/floorplan_port.log,partition layout,pins keepouts scan)
	$(call expect_failure,$(FAULT_PORT_SETTINGS),$(FAULTS_OUT)/settings_port.log,partition settings,utilization layers)
	@FAULT_IN=$(CHECK_TOP_DEF) FAULT_OUT=$(FAULTS_OUT)/rob_top.def \
	  openroad -no_init -exit tests/faults/floorplan_top.tcl > $(FAULTS_OUT)/rob_top.make.log 2>&1
	$(call expect_failure,$(FAULT_TOP_LAYOUT),$(FAULTS_OUT)/floorplan_top.log,top layout,keepouts pins macros)
	$(call expect_failure,$(FAULT_TOP_SETTINGS),$(FAULTS_OUT)/settings_top.log,top settings,utilization layers)
	@tests/faults/slvt_inputs.sh $(CHECK_PORT_NETLIST) $(CHECK_PORT_DEF) $(FAULTS_OUT)
	$(call expect_failure,tclsh checks/slvt_share.tcl $(FAULTS_OUT)/slvt.v,$(FAULTS_OUT)/slvt.log,SLVT netlist,slvt)
	$(call expect_failure,tclsh checks/slvt_share.tcl $(FAULTS_OUT)/truncated.def,$(FAULTS_OUT)/truncated.log,cut DEF,slvt)
	@rm -rf $(FAULT_CONTROL_X)
	@mkdir -p $(FAULT_CONTROL_X)/tb
	@cp -r rtl $(FAULT_CONTROL_X)/rtl
	@cp -r tb/models $(FAULT_CONTROL_X)/tb/models
	@patch -s -p1 -d $(FAULT_CONTROL_X) < tests/faults/control_x_ack_reset.patch
	@$(call control_x_list,$(FAULT_CONTROL_X),$(FAULT_CONTROL_X)/files.f)
	$(call expect_failure,$(call control_x_sim,-f $(FAULT_CONTROL_X)/files.f),$(FAULTS_OUT)/control_x.log,ack_valid without reset,control_x)
