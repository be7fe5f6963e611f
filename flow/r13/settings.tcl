# SETTINGS OF RELEASE 1.3
# Release 1.0's outline and floorplan with the compact derivative's
# placement, tie sharing, transition limit and repair stages, which this
# folder links with release 1.0's other stages.

# FLOORPLAN
# The outline is release 1.0's, fixed at RTL freeze.
set core_utilization 0.46        ;# netlist after scan replacement, macros included
set outline_ratio 1.3            ;# width over height of the die
set core_margin {7.68 7.56}      ;# die to core in x and y, on the Metal2 and Metal1 track pitches
set frozen_core {2040.48 1568.70} ;# core width and height fixed at RTL freeze (edd6d35), die 3,256,081 um2
set macro_halo 20.0
set clock_corner 80.0            ;# survivor band's distance from the west edge
set survivor_channel 120.0       ;# lower to upper survivor banks
set minimum_bank_gap 40.0        ;# between survivor banks 2 and 3
set minimum_apb_gap 125.0        ;# between the two north macros

# ROUTING
set routing_layers {Metal2 Metal5}   ;# TopMetal1 and TopMetal2 carry the supply straps

# PLACEMENT
set place_density 0.60

# TIE CELLS
# Loads of the same constant share a tie cell up to the kit's fanout limit
# of 8, if they lie within 50 um of it (Manhattan, pin to cell).
set tie_fanout 8
set tie_distance 50.0

# SIGNAL TRANSITION
# Every repair holds signal transitions to 1.0 ns at each corner, under
# the kit's 2.5 ns, as in the compact derivative. The limit is set after
# each read_sdc of a stage, since the stages' scripts are release 1.0's.
set max_transition 1.0
proc compact_max_transition {args} {
    set_max_transition $::max_transition [current_design]
}
trace add execution read_sdc leave compact_max_transition
