# the constraints of one mode as signed off, without the driving cell at the inputs

# the chip times the drivers of the block's inputs, clocks included, in its own netlist, so a timing view must not
# count the driving cell that the block assumes
rename set_driving_cell views_kept_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] palmas_toe_$::views_mode.sdc]
rename set_driving_cell {}
rename views_kept_driving_cell set_driving_cell
