# SYNTHESIS
synthesize = gatesyn tools/synth_rob_port.tcl $(1) $(2) $(3) > $(4) 2>&1

# PLACE AND ROUTE
# Stage scripts use OpenROAD commands only, and the router saves its own database (.odb) beside each DEF.
# The settings file holds the router's own commands, and the stages from the clock tree on source it.
PNR_THREADS = 4
PNR_SETTINGS = tools/layout_settings.tcl
pnr = LAYOUT_SETTINGS=$(PNR_SETTINGS) laypnr -threads $(PNR_THREADS) -no_splash -log $(2) -exit $(1) > /dev/null

# SIMULATION AND EQUIVALENCE
simulate = poppy sim -f $(1) --top $(2) --seed $(3)
prove = eqcheck --config $(1)
prove_port = tools/equiv_rob_port.sh $(1) $(2) $(3) $(4) > $(5) 2>&1

# VERSIONS
tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
