# PROJECT CHECKS
# The control check runs in the four-state simulator. The top's database before placement is written out
# as DEF by the router, whose database the open tools cannot read.
CHECK_THREADS = 2
control_x_sim = poppy sim --top control_x --seed 1 --threads $(CHECK_THREADS) $(1)
db_to_def = CHECK_DB=$(1) CHECK_OUT=$(2) laypnr -threads $(CHECK_THREADS) -no_splash -exit checks/db_to_def.tcl

# FLAT TIMING, CLOCKS AND SCAN CHAINS
# Each session of the router's timer holds one level, one corner and one mode. The scan shift runs on the
# routed netlists in the four-state simulator, with the cell models' timing left out.
check_session = laypnr -threads $(CHECK_THREADS) -no_splash -exit $(1)
scan_shift_sim = poppy sim --top scan_shift --seed 1 --threads $(CHECK_THREADS) -nospecify --timescale 1ps/1ps $(1)
