source [file join [file dirname [info script]] settings.tcl]
read_stage pdn

global_placement -timing_driven -density 0.60
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage place_global
