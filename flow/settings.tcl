# FLOORPLAN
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
