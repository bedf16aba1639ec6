# ESTIMATES
# With the platform's extraction rules, estimates of wires follow what extraction will find, in place of the
# layer values alone.
set_extraction_rules_file $::platform/rcx_patterns.rules

# CROSSTALK
# The router buffers some nets against crosstalk by default, which no limit of this design asks for. Its
# noise cures are turned off.
set_signoff_parts -noise_cures 0

# HOLD REPAIR
# By default the router's hold repair also pads ends that already meet the margin. It is held to the ends
# that miss it, as other routers' hold repair works (the stages pass this list to repair_timing -hold).
set ::hold_repair_options {-hold_missed_only}
