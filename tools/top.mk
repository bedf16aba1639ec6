# TOP LEVEL
TOP_SYNTH_RUN = gatesyn tools/synth_rob_top.tcl
TOP_PORTS_RUN = gatesyn ports --top rob_port --threads 4
