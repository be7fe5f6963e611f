# FLOORPLAN CHECK TARGETS OF RELEASE 1.0 (scripts/check_floorplan.tcl)
set target_utilization 0.46      ;# sizing count after scan replacement, macros included
set target_ratio_min 1.29        ;# die width over height, 1.3 east-west
set target_ratio_max 1.31
set tie_sharing 0                ;# a tie cell for every tie load
