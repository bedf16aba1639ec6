# PROJECT CHECKS
# The control check runs in the four-state simulator. The top's database before placement is written out
# as DEF by the router, whose database the open tools cannot read.
CHECK_THREADS = 2
control_x_sim = poppy sim --top control_x --seed 1 --threads $(CHECK_THREADS) $(1)
db_to_def = CHECK_DB=$(1) CHECK_OUT=$(2) laypnr -threads $(CHECK_THREADS) -no_splash -exit checks/db_to_def.tcl
