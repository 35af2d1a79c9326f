# the router's own extraction rules, so that placement estimates foretell extracted parasitics
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
