.PHONY: check-divider-rtl check-divider-netlist check-faults-divider

DIVIDER_OUT := $(CHECKS_OUT)/divider
DIVIDER_TB := tests/cases/clock/rob_clock_unit_tb.sv
DIVIDER_RTL := rtl/common/rob_sync.sv rtl/common/rob_reset_sync.sv rtl/common/rob_clock_mux.sv \
	rtl/top/rob_clock_divider.sv rtl/top/rob_clock_unit.sv
DIVIDER_TOP_NETLIST ?= $(BUILD)/rob_top/final.v
DIVIDER_PORT_NETLIST ?= $(BUILD)/rob_port/final.v
DIVIDER_FAULTS := no_hold no_step load_at_capture reset_flag_inverted

# $(1) simulator command, $(2) log
define divider_result
	@status=0; \
	$(1) > $(2) 2>&1 || status=1; \
	grep -E '^(FAIL|pulses|slowest|shortest|sweep|DIVIDER SIM)' $(2) || status=1; \
	grep -q '^DIVIDER SIM PASS' $(2) || status=1; \
	exit $$status
endef

# RTL
check-divider-rtl: $(DIVIDER_TB) $(DIVIDER_RTL)
	@mkdir -p $(DIVIDER_OUT)
	$(call divider_result,$(call divider_sim,$(DIVIDER_RTL) $(DIVIDER_TB)),$(DIVIDER_OUT)/rtl.log)

# ROUTED TOP
# The whole flat netlist runs with the kit's cell models. The partitions are empty modules with the ports of
# their own netlist, because nothing of theirs reaches the clock unit, and the SRAMs are the testbench models.
check-divider-netlist: $(DIVIDER_TB) $(SCAN_OUT)/cells.f
	@mkdir -p $(DIVIDER_OUT)
	@for file in $(DIVIDER_TOP_NETLIST) $(DIVIDER_PORT_NETLIST); do \
	  test -f $$file || { echo "FAIL divider: $$file is not there"; exit 1; }; \
	done
	@awk '/^module rob_port /{ keep = 1 } keep && /^ *wire /{ exit } keep { print } END { print "endmodule" }' \
	  $(DIVIDER_PORT_NETLIST) > $(DIVIDER_OUT)/rob_port_empty.v
	@{ grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+' $(DIVIDER_TOP_NETLIST) || true; } | sort -u | \
	  awk '{ print "module " $$1 " (); endmodule" }' > $(DIVIDER_OUT)/physical.v
	@{ cat $(SCAN_OUT)/cells.f; echo $(DIVIDER_OUT)/physical.v; echo $(DIVIDER_OUT)/rob_port_empty.v; \
	  echo $(SCAN_SRAM_MODELS) | tr ' ' '\n'; echo $(DIVIDER_TOP_NETLIST); echo $(DIVIDER_TB); } > $(DIVIDER_OUT)/netlist.f
	$(call divider_result,$(call divider_netlist_sim,-f $(DIVIDER_OUT)/netlist.f),$(DIVIDER_OUT)/netlist.log)

SIGNOFF_CHECKS += check-divider-rtl check-divider-netlist

# BAD INPUTS
# A divider that takes every target cuts phases, and one that never advances by a single step stays out of
# the sync phase. A clock unit that loads the dividers at the edge after the pulse is captured cuts a
# clk_quarter phase in a full reset that starts from an out-of-phase count. One that loads outside full
# resets only, which the two-state testbench cannot tell apart, leaves clk_quarter unknown after power-up.
check-faults-divider: $(DIVIDER_TB)
	@for fault in $(DIVIDER_FAULTS); do \
	  rm -rf $(FAULTS_OUT)/divider_$$fault; \
	  mkdir -p $(FAULTS_OUT)/divider_$$fault; \
	  cp -r rtl $(FAULTS_OUT)/divider_$$fault/rtl; \
	  patch -s -p1 -d $(FAULTS_OUT)/divider_$$fault < tests/cases/clock/divider_$$fault.patch; \
	done
	$(call expect_failure,$(call divider_sim,$(addprefix $(FAULTS_OUT)/divider_no_hold/,$(DIVIDER_RTL)) $(DIVIDER_TB)),$(FAULTS_OUT)/divider_no_hold.log,divider without holding,phase)
	$(call expect_failure,$(call divider_sim,$(addprefix $(FAULTS_OUT)/divider_no_step/,$(DIVIDER_RTL)) $(DIVIDER_TB)),$(FAULTS_OUT)/divider_no_step.log,divider without single steps,align)
	$(call expect_failure,$(call divider_sim,$(addprefix $(FAULTS_OUT)/divider_load_at_capture/,$(DIVIDER_RTL)) $(DIVIDER_TB)),$(FAULTS_OUT)/divider_load_at_capture.log,divider load at the pulse capture,phase)
	$(call expect_failure,$(call divider_sim,$(addprefix $(FAULTS_OUT)/divider_reset_flag_inverted/,$(DIVIDER_RTL)) $(DIVIDER_TB)),$(FAULTS_OUT)/divider_reset_flag_inverted.log,divider load outside full resets,align)

check-faults: check-faults-divider
