# ESTIMATES
# With the platform's extraction rules, estimates of wires follow what extraction will find, in place of the
# layer values alone.
set_extraction_rules_file $::platform/rcx_patterns.rules

# CROSSTALK
# The router buffers some nets against crosstalk by default, which no limit of this design asks for. Its
# noise cures are turned off.
set_signoff_parts -noise_cures 0
