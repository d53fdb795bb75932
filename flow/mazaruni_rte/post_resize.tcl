# Nets that cross the die, resets among them, get repeaters at least every
# 600 um. At 2 ohm and 0.17 fF per micron a longer span costs over 1 ns,
# which repair by slew alone leaves in place.
estimate_parasitics -placement
repair_design -max_wire_length 600

# Repair skips nets under case analysis, so the test inputs are freed for one
# more pass. Their case analysis comes back with the next stage's SDC.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length 600
