# CLOCK UNIT SIMULATION
# Four-state runs of the divider testbench. The netlist run leaves the cell models' timing out, so every
# divided-clock edge falls on a core edge.
DIVIDER_THREADS = 2
divider_sim = poppy sim --top rob_clock_unit_tb --seed 1 --threads $(DIVIDER_THREADS) --timescale 1ps/1ps $(1)
divider_netlist_sim = $(call divider_sim,-nospecify +define+DIVIDER_NETLIST $(1))
