set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 8

# Hold is repaired at the typical corner too, which sign-off times.
set ::flow_corners {slow typ fast}
source $flow_dir/corners.tcl
read_db $::env(FLOW_WORK)/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]

# PORT DIODES
# The top level sees this block by its abstract, which carries no antenna
# figures, so every input gets a diode beside its first load here.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 0} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    set name "[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_diode"
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$bterm getNet]
}
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
# TopMetal1 and TopMetal2 belong to the supply grid (settings.tcl). Metal2
# and Metal3, where the pins and rails crowd, are derated most, which keeps
# the detailed router from stalling there.
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file delete -force $::env(FLOW_WORK)/route_congestion.rpt $::env(FLOW_WORK)/route_congestion_repair.rpt
global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_WORK)/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Capacitance and slew keep margins, since the routed nets extract heavier
# than their global routes (SRAM read data reached 86.8 fF against 64 in
# run signoff_d12). Hold is repaired at all three corners. The electrical
# repair runs again after the hold repair, whose buffers drove the survivor
# write data across the banks at 330.9 fF against 300 in run signoff_m5.
proc legalize_on_global_routes {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(FLOW_WORK)/route_congestion_repair.rpt
}

# The repairs run outside the incremental global route, and only the
# legalization inside it: repair_timing inside it stopped with GRT-0228 (an
# edge usage of 65535, a count taken below zero).
proc repair_electrical_on_global_routes {} {
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 20 -cap_margin 30
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    legalize_on_global_routes
}

proc repair_on_global_routes {} {
    repair_electrical_on_global_routes

    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 0.1
    repair_design -slew_margin 20 -cap_margin 30
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    legalize_on_global_routes

    # A net that a repair makes has no global route until the legalization
    # routes it, and the repair takes it as a straight tree meanwhile. In
    # run signoff_m6 a hold buffer north of survivor bank 2 drove write data
    # round the macro to pins in the channel, at 0.610 ns against 0.595. The
    # electrical repair runs once more on the new nets' global routes.
    repair_electrical_on_global_routes
}
repair_on_global_routes

# ANTENNAS
# Diodes and jumpers on the global routes; the margin covers the detailed
# route's longer wires. The diodes load the nets that they guard (the slew
# misses of run signoff_m5 were on diode nets), so the electrical and hold
# repair runs once more after them, and a second antenna pass takes what
# that repair rerouted.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
repair_on_global_routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# DETAILED ROUTE
# Antennas left by the longer detailed routes are repaired in the same
# session, where the next detailed route takes only the nets around the new
# diodes; a new session would route every net again.
detailed_route -output_drc $::env(FLOW_WORK)/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
set round 0
while {[set antennas [check_antennas]] > 0 && $round < 3} {
    incr round
    puts "route: antenna round $round, $antennas nets"
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement
    detailed_route -output_drc $::env(FLOW_WORK)/route_drc.rpt \
        -droute_end_iter 64 -verbose 1
}
write_db $::env(FLOW_WORK)/route.odb
puts "route: [check_antennas -report_file $::env(FLOW_WORK)/route_antennas.rpt] antenna violations after the detailed route"
