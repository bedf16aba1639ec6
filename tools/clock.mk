# CLOCK UNIT SIMULATION
CLOCK_SIM_SEED ?= 1
CLOCK_SIM = poppy sim -f tests/cases/clock/rob_clock_unit.f --top rob_clock_unit_tb --seed $(CLOCK_SIM_SEED) --threads 1 --timescale 1ps/1ps

.PHONY: clock-sim
clock-sim:
	$(CLOCK_SIM)
