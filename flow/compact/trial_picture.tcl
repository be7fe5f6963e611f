# PICTURES OF THE TRIAL GLOBAL ROUTE
# Run by openroad -gui (offscreen) on trial.tcl's database: the routing
# congestion heat map over the die, and closer views of the survivor bank
# gap and of the shuffle core (the ACS array's cells).
set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "place"}]
set work $::env(FLOW_WORK)/trial_$stage
# The heat map needs the global router's own data, so the placement is
# routed again here as trial.tcl routes it.
source $::env(FLOW_SETTINGS)
read_db $::env(FLOW_WORK)/$stage.odb
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -allow_congestion
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bounds of the ACS array's cells, and of the gap between the lower banks.
set x1 1e9; set y1 1e9; set x2 -1e9; set y2 -1e9
set banks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match u_acs* $name]} {
        set x1 [expr {min($x1, [$box xMin])}]; set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]; set y2 [expr {max($y2, [$box yMax])}]
    }
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set shuffle [lmap v [list $x1 $y1 $x2 $y2] {expr {double($v) / $dbu}}]
set banks [lsort -integer -index 0 [lsort -integer -index 1 $banks]]
set west [lindex [lsort -integer -index 0 $banks] 0]
set east [lindex [lsort -integer -index 0 $banks] end]
set gap [list [expr {([lindex $west 2] - 150 * $dbu) / double($dbu)}] [expr {[lindex $west 1] / double($dbu)}] \
              [expr {([lindex $east 0] + 150 * $dbu) / double($dbu)}] [expr {([lindex $west 3] + 300 * $dbu) / double($dbu)}]]
puts "trial picture: shuffle core $shuffle, bank gap view $gap"

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 700 $work/congestion.png
save_image -area $gap -width 600 $work/congestion_bank_gap.png
save_image -area $shuffle -width 600 $work/congestion_shuffle.png
