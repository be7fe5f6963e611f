set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 8

# CORNERS
# Sign-off times hold at the typical corner too, so the ECO loads all three.
set ::flow_corners {slow typ fast}
source $flow_dir/corners.tcl

read_db $::env(FLOW_WORK)/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

set block [ord::get_db_block]

# PARASITICS
# The final stage's extraction, with each corner's capacitance scaled as
# sign-off scales it.
foreach corner $::flow_corners {
    read_spef -corner $corner $::env(FLOW_WORK)/final_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# CHANGED CELLS
# Unchanged cells are locked while the rows are legalized, so that only
# new and resized cells move. A new or resized cell keeps a site free on
# each side: abutting the untouched flops, new cells left some of their
# pins without an access point (DRT-1231). The wires of every net on a new,
# resized or moved cell are then removed, so that the router takes them
# again.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

proc legalize_changes {before} {
    set locked {}
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] new or resized cells"
    if {[llength $changed] > 0} {
        set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Locked cells kept their places, so the changed cells are the same set.
    set touched {}
    foreach inst $changed {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets touched"
    return [dict size $touched]
}

# ANTENNA DIODES
# A diode is placed beside each gate pin that check_antennas lists. The
# router's own repair after a detailed route left a diode unknown to the
# next detailed route, which stopped with DRT-0206 (pin not visited).
proc add_diodes {report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set count 0
    set net "NULL"
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name in the antenna report"
            }
        } elseif {[regexp {^\s+Pin: +(\S+)} $line -> pin]} {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "eco: no instance for $pin in the antenna report"
            }
            set diode [odb::dbInst_create $block $master "eco_diode_[incr ::diode_count]"]
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr count
        }
    }
    return $count
}
set ::diode_count 0

# REPAIR
# Timing and electrical repair, and diodes for what the route stage left,
# are legalized and routed together.
file delete -force $::env(FLOW_WORK)/eco_drc.rpt
remove_fillers
set antennas [check_antennas -report_file $::env(FLOW_WORK)/eco_antennas_route.rpt]
set before [cell_states]

# Only what fails on sign-off's parasitics is repaired, with no margin,
# because any touched net costs a detailed route of the whole block in this
# new session, and that route left 289 clock nets with the double-width
# rule open in run signoff_m7 while it reported no violation (sign-off's
# routing and parasitics checks found them). In that run a hold margin of
# 0.03 ns touched six nets for three endpoints that passed. There is no
# electrical repair here: the resizer does not take the SPEF read above as
# its parasitics (EST-0027) and would judge slew and capacitance on
# wire-load models; the route stage repairs them on the global routes.
global_route -start_incremental
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.0
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$antennas > 0} {
    puts "eco: [add_diodes $::env(FLOW_WORK)/eco_antennas_route.rpt] diodes for $antennas antenna violations from the route stage"
}
set touched [legalize_changes $before]
global_route -end_incremental

# ROUTE THE TOUCHED NETS
# The router can stop with DRT-1231 at a pin beside the new cells, on a net
# that the repair did not touch. Those nets lose their wires too, and the
# route is run again. The pins are named only in this stage's log.
proc route_eco {report} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -droute_end_iter 24 -verbose 1} message]} {
            return
        }
        if {![string match "*DRT-1231*" $message]} {
            error $message
        }
        flush stdout
        set log [open $::env(FLOW_WORK)/eco.log]
        set text [read $log]
        close $log
        set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
        if {[llength $pins] == 0} {
            error "eco: DRT-1231 without a pin in the log"
        }
        foreach line $pins {
            # The log gives the database's names, brackets escaped.
            set pin [lindex [split $line " "] 1]
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: route attempt [expr {$attempt + 1}] stopped at [llength $pins] pins without access, their nets are routed again"
    }
    error "eco: the route stopped at pins without access four times"
}

proc marker_count {report} {
    set file [open $report]
    set count [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
    return $count
}

# The route stage's markers are taken here too, so the router runs whenever
# a net was touched or a marker is left. Antennas that the new wires break
# get diodes in up to three more rounds.
set route_markers [marker_count $::env(FLOW_WORK)/route_drc.rpt]
puts "eco: $route_markers markers from the route stage"
if {$touched > 0 || $route_markers > 0} {
    route_eco $::env(FLOW_WORK)/eco_drc.rpt
}
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $::env(FLOW_WORK)/eco_antennas_$round.rpt]
    if {$antennas == 0} {
        break
    }
    set before [cell_states]
    global_route -start_incremental
    puts "eco: round $round, [add_diodes $::env(FLOW_WORK)/eco_antennas_$round.rpt] diodes for $antennas antenna violations"
    legalize_changes $before
    global_route -end_incremental
    route_eco $::env(FLOW_WORK)/eco_drc.rpt
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# VIEWS
write_db $::env(FLOW_WORK)/eco.odb
write_def $::env(FLOW_WORK)/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FLOW_WORK)/eco.v

set antennas [check_antennas -report_file $::env(FLOW_WORK)/eco_antennas.rpt]
set markers 0
if {[file exists $::env(FLOW_WORK)/eco_drc.rpt]} {
    set markers [marker_count $::env(FLOW_WORK)/eco_drc.rpt]
}
puts "eco: $markers routing violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
    puts "eco: WARNING, eco.odb is not clean; sign-off's routing and antenna checks list what is left"
}

write_corner_spefs $::env(FLOW_WORK)/eco
