# SETTINGS OF THE COMPACT DERIVATIVE (glasswort_fec_compact)
# The stages in this folder are release 1.0's scripts, linked, with this
# file in place of flow/settings.tcl, and the derivative's own placement
# and repair stages. Release 1.0's settings and stamped inputs stay as they
# were.

# FLOORPLAN
# The outline is sized at 60 % from release 1.1's reference netlist after
# scan replacement, with a tie cell for every tie load, as release 1.0 was
# sized at 46 %, and fixed there; floorplan.tcl prints the sizing beside it.
set core_utilization 0.60        ;# netlist after scan replacement, macros included
set outline_ratio 1.3            ;# width over height of the die
set core_margin {7.68 7.56}      ;# die to core in x and y, on the Metal2 and Metal1 track pitches
set frozen_core {1789.44 1372.14} ;# core width and height sized at 60 %, die 2,503,727 um2
set macro_halo 20.0
set clock_corner 80.0            ;# survivor band's distance from the west edge
set survivor_channel 120.0       ;# lower to upper survivor banks
set minimum_bank_gap 40.0        ;# between survivor banks 2 and 3
set minimum_apb_gap 125.0        ;# between the two north macros

# ROUTING
set routing_layers {Metal2 Metal5}   ;# TopMetal1 and TopMetal2 carry the supply straps

# PLACEMENT
# The logic between the macro rows stands at about 72 % of its area, so
# the placer's target density is above it.
set place_density 0.78

# TIE CELLS
# Loads of the same constant share a tie cell up to the kit's fanout limit
# of 8, if they lie within 50 um of it (Manhattan, pin to cell).
set tie_fanout 8
set tie_distance 50.0

# SIGNAL TRANSITION
# Every repair of the derivative holds signal transitions to 1.0 ns at each
# corner, under the kit's 2.5 ns. Release 1.0's worst path ran through a
# nor2b_1 whose input rose in 1.45 ns at the slow corner (a long net behind
# a weak drive), which added about 0.4 ns to the path against a 0.5 ns
# input. The limit is set after each read_sdc of a stage, since the stages'
# scripts are release 1.0's.
set max_transition 1.0
proc compact_max_transition {args} {
    set_max_transition $::max_transition [current_design]
}
trace add execution read_sdc leave compact_max_transition
