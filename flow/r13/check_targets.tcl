# FLOORPLAN CHECK TARGETS OF RELEASE 1.3 (scripts/check_floorplan.tcl)
set target_utilization 0.46      ;# sizing count after scan replacement, a tie cell a load, macros included
set target_ratio_min 1.29        ;# die width over height, 1.3 east-west
set target_ratio_max 1.31
set tie_sharing 1                ;# the placement shares tie cells; utilization after it is stated
