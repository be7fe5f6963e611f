# SHIFT HOLD ON EVERY CHAIN LINK
# Hold in the shift mode at each corner, on the repaired database and its
# extraction, to every scan input (SCD) of the stitched chains: the worst
# link of each corner and the count of links under 0.05 ns. It fails on a
# negative slack, or on a scan input without a hold check that no lockup
# latch drives. CHECK_SDC names another mode file, for a test of the check.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 4
set ::flow_corners {slow typ fast}
source $flow_dir/corners.tcl
set stage [expr {[info exists ::env(CHECK_VIEW)] ? $::env(CHECK_VIEW) : "repair"}]
read_db $::env(FLOW_WORK)/$stage.odb
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/shift.sdc"}]
corner_rc
foreach corner $::flow_corners {
    read_spef -corner $corner $::env(FLOW_WORK)/${stage}_$corner.spef
}

set links [get_pins -hierarchical */SCD]
if {[llength $links] == 0} {
    error "shift hold: no scan input in $stage.odb"
}
# A link from a lockup latch passes between the two clocks, which shift.sdc
# declares without a hold relation; the latch holds the data for half a
# shift period.
proc lockup_fed {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match sg13g2_dllrq_* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

set worst ""
foreach corner $::flow_corners {
    set slacks {}
    set untimed {}
    set crossing {}
    foreach pin $links {
        set path [lindex [find_timing_paths -path_delay min -to $pin -corner $corner] 0]
        if {$path ne ""} {
            lappend slacks [list [get_property $path slack] [get_full_name $pin]]
        } elseif {[lockup_fed $pin]} {
            lappend crossing [get_full_name $pin]
        } else {
            lappend untimed [get_full_name $pin]
        }
    }
    if {[llength $untimed] > 0} {
        puts "shift hold: FAIL, [llength $untimed] scan inputs untimed at the $corner corner: [lrange $untimed 0 9]"
        exit 1
    }
    puts "shift hold: [llength $crossing] links behind a lockup latch, between dec_clk and pclk, have no hold check (false path in shift.sdc): $crossing"
    set slacks [lsort -real -index 0 $slacks]
    set under 0
    foreach entry $slacks {
        if {[lindex $entry 0] < 0.05} {
            incr under
        }
    }
    lassign [lindex $slacks 0] slack pin
    puts [format "shift hold: %d chain links, %s corner, worst %.3f ns at %s, %d under 0.05 ns" \
        [llength $links] $corner $slack $pin $under]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {$worst < 0} {
    puts "shift hold: FAIL, worst $worst ns"
    exit 1
}
puts "shift hold: PASS, worst $worst ns"
