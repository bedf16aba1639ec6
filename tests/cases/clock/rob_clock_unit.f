rtl/common/rob_sync.sv
rtl/common/rob_reset_sync.sv
rtl/common/rob_clock_mux.sv
rtl/top/rob_clock_divider.sv
rtl/top/rob_clock_unit.sv
tests/cases/clock/rob_clock_unit_tb.sv
