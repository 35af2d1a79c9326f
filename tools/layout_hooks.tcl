# the router's own extraction rules, so that placement estimates foretell extracted parasitics
set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# hold repair pads ends that already meet the margin unless told not to; the margin is set where it is measured
set ::hold_repair_options {-hold_missed_only}
