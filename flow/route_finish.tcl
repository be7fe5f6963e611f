set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 8

source $flow_dir/corners.tcl
read_db $::env(FLOW_WORK)/route_first.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

set block [ord::get_db_block]

# MARKERS OF THE FIRST ROUTE
# A marker that the first route could not clear in its iterations is not
# cleared by more of them. The nets through it lose their wires and are
# routed again, together with the diode repair below.
set report [open $::env(FLOW_WORK)/route_drc.rpt]
set marked {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
        foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
            dict set marked $name 1
        }
    }
}
close $report
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route_finish: [dict size $marked] nets at markers of the first route: [dict keys $marked]"

# ANTENNAS AND THE SECOND ROUTE
# The repair places each diode legally beside its gate, and the router then
# takes the repaired nets and the ripped ones again.
set drc_report $::env(FLOW_WORK)/route_finish_drc.rpt
for {set round 0} {$round < 3 && ($round == 0 || [check_antennas] > 0)} {incr round} {
    if {[check_antennas] > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
    }
    detailed_route -output_drc $drc_report -droute_end_iter 24 -verbose 1
}
set antennas [check_antennas -report_file $::env(FLOW_WORK)/route_antennas.rpt]
set markers [llength [regexp -all -inline {violation type} [read [open $drc_report]]]]
puts "route: $markers routing violations, $antennas antenna violations"

# An unclean database is kept under another name for inspection.
if {$markers > 0 || $antennas > 0} {
    write_db $::env(FLOW_WORK)/route_unclean.odb
    error "routing is not clean"
}
write_db $::env(FLOW_WORK)/route.odb
