# the router's own extraction rules, so that placement estimates foretell extracted parasitics
set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# hold repair pads ends that already meet the margin unless told not to; the margin is set where it is measured
set ::hold_repair_options {-hold_missed_only}

# the ECO rounds price area low against period, since their cells are placed, the core has room and only the count
# of changed cells is bounded; at the default price the repair stopped 28 ps short at 0.840 ns
set ::eco_repair_config {-area_per_period 20}
