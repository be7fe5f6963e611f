# GLOBAL PLACEMENT OF THE COMPACT DERIVATIVE
# The first half of release 1.0's placement stage (flow/place.tcl), with the
# tie cells shared after global placement. The repair and the detailed
# placement follow in a session of their own (place.tcl): repair_design
# crashed (signal 11 in dbNetwork::net) when it ran in the session whose
# timing-driven global placement had kept resizer changes and whose tie
# cells were then removed.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 4

source $flow_dir/corners.tcl
read_db $::env(FLOW_WORK)/pdn.odb
read_sdc constraints/func.sdc
corner_rc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density

# TIE CELLS
# The floorplan gave every tie load a cell of its own, and global placement
# put each beside its load. Taken in order of place, each remaining tie
# cell keeps the loads of up to tie_fanout - 1 other cells of its kind
# whose load pins lie within tie_distance of it, nearest first, and those
# cells go. The area counts are kept in the database for the floorplan
# check: the sizing count of scan.tcl, and the same less the tie cells
# removed here.
proc tie_cells {} {
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
        set output [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
        lassign [$inst getLocation] x y
        lappend ties [list $inst $master $net $loads $x $y [$inst getName]]
    }
    return $ties
}

set tie_before [llength [tie_cells]]
set limit [expr {round($tie_distance * $dbu)}]
set tile $limit
set grid {}
set ties [lsort -integer -index 4 [lsort -integer -index 5 [tie_cells]]]
foreach tie $ties {
    lassign $tie inst master net loads x y name
    lassign [[lindex $loads 0] getAvgXY] found lx ly
    dict lappend grid "$master,[expr {$lx / $tile}],[expr {$ly / $tile}]" [list $inst $net $loads $name]
}
set gone {}
set removed_area 0.0
# Cells are known by name here, since a removed cell's handle is void.
foreach tie $ties {
    lassign $tie inst master net loads x y name
    if {[dict exists $gone $name]} continue
    dict set gone $name kept
    set fanout [llength $loads]
    if {$fanout >= $tie_fanout} continue
    set candidates {}
    for {set tx [expr {$x / $tile - 1}]} {$tx <= $x / $tile + 1} {incr tx} {
        for {set ty [expr {$y / $tile - 1}]} {$ty <= $y / $tile + 1} {incr ty} {
            if {![dict exists $grid "$master,$tx,$ty"]} continue
            foreach other [dict get $grid "$master,$tx,$ty"] {
                lassign $other other_inst other_net other_loads other_name
                if {[dict exists $gone $other_name]} continue
                set far 0
                foreach load $other_loads {
                    lassign [$load getAvgXY] found px py
                    set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
                }
                if {$far <= $limit} {
                    lappend candidates [list $far $other]
                }
            }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign [lindex $candidate 1] other_inst other_net other_loads other_name
        if {$fanout + [llength $other_loads] > $tie_fanout} continue
        foreach load $other_loads {
            $load disconnect
            $load connect $net
        }
        incr fanout [llength $other_loads]
        set master_object [$other_inst getMaster]
        set removed_area [expr {$removed_area + double([$master_object getWidth]) * [$master_object getHeight] / $dbu / $dbu}]
        dict set gone $other_name removed
        odb::dbInst_destroy $other_inst
        odb::dbNet_destroy $other_net
    }
}
set tie_after [llength [tie_cells]]
set scan_area [[odb::dbDoubleProperty_find $block scan_cell_area_um2] getValue]
odb::dbDoubleProperty_create $block shared_tie_cell_area_um2 [expr {$scan_area - $removed_area}]
odb::dbIntProperty_create $block tie_cells_before_sharing $tie_before
odb::dbIntProperty_create $block tie_cells_after_sharing $tie_after
puts [format "place: tie cells %d -> %d (fanout up to %d within %.0f um), %.0f um2 removed" \
    $tie_before $tie_after $tie_fanout $tie_distance $removed_area]
write_db $::env(FLOW_WORK)/gplace.odb
