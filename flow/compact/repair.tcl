# REPAIR ON THE ROUTED DATABASE OF THE COMPACT DERIVATIVE
# Setup and hold are repaired on the final stage's extraction. The nets
# that the repair touches, and the nets that run over its new cells' pins,
# are routed with release 1.1's held-net method (flow/tei_route.tcl):
# every other net is held as special wires, so the router neither reads
# nor rewrites it, and is compared shape by shape after the route. A plain
# detailed route in a new session left 289 double-width clock nets open in
# run signoff_m7. The stage fails on a router marker, an antenna, a held
# net that changed, or a touched net that the extraction leaves open.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 8

set ::flow_corners {slow typ fast}
source $flow_dir/corners.tcl
source $flow_dir/../tei_route.tcl
set work $::env(FLOW_WORK)

read_db $work/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set block [ord::get_db_block]

foreach corner $::flow_corners {
    read_spef -corner $corner $work/final_$corner.spef
}
puts "repair: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Setup with no margin, hold with 0.02 ns at every corner, with scan_en
# and test_mode free so that the shift paths along the chains count too.
set hold_margin 0.02
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}
remove_fillers
set before [cell_states]
global_route -start_incremental

# FIXES ON THE EXTRACTED ROUTES
# Nets whose pins are connected anew here are routed with the rest.
set relinked {}

# Scan links. Where a chain passes from one clock to the other, release
# 1.0's stitching puts a lockup latch after the last flop of the first
# domain. On this placement that flop was a synchronizer's first stage in
# chain 7 (u_registers.u_apb_ready_sync.stage1), whose output then fed the
# latch besides its second stage, which sign-off's crossings check rejects.
# Such a first stage changes places in the chain with the flop before it,
# so that the latch takes the other flop's output; no cell moves.
proc first_stage {inst} {
    return [regexp {(^|[./])stage1\y} [$inst getName]]
}
proc scan_driver {inst} {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    return [[$net getFirstOutput] getInst]
}
foreach latch [$block getInsts] {
    if {![string match sg13g2_dllrq_* [[$latch getMaster] getName]]} continue
    set stage [[[[$latch findITerm D] getNet] getFirstOutput] getInst]
    if {[$stage findITerm SCD] eq "NULL" || ![first_stage $stage]} continue
    set previous [scan_driver $stage]
    if {$previous eq "" || [$previous findITerm SCD] eq "NULL" || [first_stage $previous]} {
        error "repair: [$stage getName] feeds [$latch getName], and the flop before it cannot take its place"
    }
    set into [[$previous findITerm SCD] getNet]
    set stage_out [[$stage findITerm Q] getNet]
    set previous_out [[$previous findITerm Q] getNet]
    [$stage findITerm SCD] disconnect
    [$stage findITerm SCD] connect $into
    [$previous findITerm SCD] disconnect
    [$previous findITerm SCD] connect $stage_out
    [$latch findITerm D] disconnect
    [$latch findITerm D] connect $previous_out
    set gate [[$latch findITerm GATE_N] getNet]
    set clock [[$previous findITerm CLK] getNet]
    if {$gate ne $clock} {
        [$latch findITerm GATE_N] disconnect
        [$latch findITerm GATE_N] connect $clock
        dict set relinked [$gate getName] $gate
        dict set relinked [$clock getName] $clock
    }
    foreach net [list $into $stage_out $previous_out] {
        dict set relinked [$net getName] $net
    }
    puts "repair: scan link, [$stage getName] and [$previous getName] change places before [$latch getName]"
}

# Clock slew at the registers. Sign-off holds it to 150 ps at the typical
# corner. In run compact_m1 a walk_clk leaf buffer north of survivor bank 2
# drove six registers in the channel south of the bank, at 226.6 ps at the
# typical corner and 0.277 ns at the slow corner; every other register saw
# under 0.12 ns at the slow corner. A leaf net with a register over 0.15 ns
# at its worst corner gets a buffer of its own beside its registers.
set clock_slew_limit 0.15
set clock_buffers 0
foreach db_net [sta::find_all_clk_nets] {
    if {[$db_net getFirstOutput] eq "NULL"} continue
    set sinks {}
    set slow 0
    foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        if {[$inst findITerm SCD] eq "NULL" && ![string match sg13g2_dllrq_* [[$inst getMaster] getName]]} continue
        lappend sinks $iterm
        set pin [sta::find_pin [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $clock_slew_limit} {
            set slow 1
        }
    }
    if {!$slow} continue
    set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name "clock_slew_[incr clock_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm X] connect $branch
    dict set relinked [$db_net getName] $db_net
    puts "repair: clock net [$db_net getName], [llength $sinks] registers behind ${name}_buffer"
}

# Slew at data pins over a library's limit below the flow's 1.0 ns (the
# survivor banks' A_DIN take 0.6 ns at the slow corner and 0.38 ns at the
# fast one). In run compact_m1 six of them saw 0.65 to 0.70 ns at the slow
# corner on nets that ran 830 um across the bank rows to two banks; a
# buf_16 in place of their buf_8 drivers still left 0.40 ns at the fast
# corner. Each such net gets a repeater beside its loads, which then drives
# them. Pins over the flow's own 1.0 ns alone are reported.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend found [list $pin $limit $slew]
        }
    }
    return $found
}
set repeaters 0
set repeated {}
set flow_only 0
foreach violator [slew_violators] {
    lassign $violator pin limit slew
    if {$limit >= $max_transition} {
        incr flow_only
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {![dict exists $repeated [$net getName]]} {
        dict set repeated [$net getName] [list $net $pin $limit $slew]
    }
}
foreach {name entry} $repeated {
    lassign $entry net pin limit slew
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name "slew_repeater_[incr repeaters]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    puts "repair: $pin at $slew ns (limit $limit), [llength $loads] loads of [$net getName] behind $name"
}
puts "repair: $clock_buffers clock buffers and $repeaters repeaters for slew; $flow_only pins over the flow's $max_transition ns alone"

# TIMING
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Cells that are new or have a new master.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        incr resized
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "repair: $added cells added, $resized resized, $removed removed"

# PLACEMENT
# Every other cell is locked, so only the changed cells move into free
# sites, each with a site free on either side (DRT-1231 beside abutting
# flops in release 1.0's ECO).
proc legalize {cells} {
    set moving {}
    foreach inst $cells {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $cells] > 0} {
        set_placement_padding -instances [lmap inst $cells {sta::find_instance [$inst getName]}] -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize $changed
check_placement -verbose

# NETS TO ROUTE
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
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
dict for {name net} $relinked {
    if {![$net isSpecial]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name $net
    }
}
set nets_touched [dict size $touched]
set patches [block_patches]
set blocking [nets_over $changed $touched $patches]
foreach net [dict values $blocking] {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
}
puts "repair: $nets_touched nets touched, [dict size $blocking] more over the changed cells' pins, [dict size $touched] nets to route"
global_route -end_incremental

proc marker_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
    return $count
}

proc route_touched {touched report patches} {
    set held [hold_nets $touched $patches]
    clear_access_points
    detailed_route -output_drc $report -droute_end_iter 24 -verbose 1
    release_nets $held
    foreach net [dict values $touched] {
        if {[$net getWire] eq "NULL"} {
            error "repair: touched net [$net getName] has no wire after the route"
        }
    }
}

file delete -force $work/repair_drc.rpt
if {[dict size $touched] > 0} {
    route_touched $touched $work/repair_drc.rpt $patches
}
set markers [marker_count $work/repair_drc.rpt]
set antennas [check_antennas -report_file $work/repair_antennas.rpt]
puts "repair: $markers routing violations, $antennas antenna violations"

# ANTENNAS
# A diode beside each gate pin that check_antennas lists, and the nets with
# diodes routed again, in up to three rounds.
proc add_diodes {report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    set diodes {}
    set net "NULL"
    foreach line [split $text "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "repair: no net $name in the antenna report"
            }
        } elseif {[regexp {^\s+Pin: +(\S+)} $line -> pin]} {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "repair: no instance for $pin in the antenna report"
            }
            set diode [odb::dbInst_create $block $master "repair_diode_[incr ::diode_count]"]
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            lappend diodes $diode
            dict set nets [$net getName] $net
        }
    }
    return [list $diodes $nets]
}
set diode_count 0
set diodes {}
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    global_route -start_incremental
    lassign [add_diodes $work/repair_antennas.rpt] diodes nets
    global_connect
    legalize $diodes
    foreach net [dict values $nets] {
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] $net
    }
    global_route -end_incremental
    puts "repair: antenna round $round, [llength $diodes] diodes on [dict size $nets] nets"
    route_touched $nets $work/repair_drc.rpt [block_patches]
    set markers [marker_count $work/repair_drc.rpt]
    set antennas [check_antennas -report_file $work/repair_antennas.rpt]
    puts "repair: $markers routing violations, $antennas antenna violations"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# VIEWS
write_db $work/repair.odb
write_def $work/repair.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $work/repair.v
write_corner_spefs $work/repair

# OPEN NETS
foreach corner $::flow_corners {
    read_spef -corner $corner $work/repair_$corner.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "repair: no count of partially annotated drivers in report_parasitic_annotation"
}
set unreached {}
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)/(\S+)$} $line -> driver pin]} {
        set inst [$block findInst $driver]
        if {$inst ne "NULL" && [dict exists $touched [[[$inst findITerm $pin] getNet] getName]]} {
            lappend unreached "$driver/$pin"
        }
    }
}
puts "repair: $partial partially annotated drivers, [llength $unreached] touched nets without parasitics"

# SLEW ON THE NEW EXTRACTION
set library_slews 0
set flow_slews 0
foreach violator [slew_violators] {
    lassign $violator pin limit slew
    if {$limit < $max_transition} {
        puts "repair: $pin at $slew ns against the library's $limit ns"
        incr library_slews
    } else {
        incr flow_slews
    }
}
puts "repair: $library_slews pins over a library's slew limit, $flow_slews over the flow's $max_transition ns alone"

# REPORT
puts "repair: $added cells added, $resized resized, $removed removed, $diode_count antenna diodes"
puts "repair: $nets_touched nets touched, [dict size $touched] nets routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$markers > 0 || $antennas > 0 || $partial > 0 || [llength $unreached] > 0 || $library_slews > 0} {
    error "repair: $markers routing violations, $antennas antennas, $partial partial drivers,\
        [llength $unreached] open touched nets, $library_slews pins over a library's slew limit"
}
