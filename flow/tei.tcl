set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/tei_route.tcl
set_thread_count 8

# Hold is judged at the typical corner too, as in the route stage.
set ::flow_corners {slow typ fast}
source $flow_dir/corners.tcl

# RELEASE 1.0'S SIGNED DATABASE
set work $::env(FLOW_WORK)
set start $::env(TEI_START)
read_db $start.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach corner $::flow_corners {
    read_spef -corner $corner ${start}_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set new_cells {}

# QUERIES
# Database names carry escaped brackets, as in u_output/ts_data\[7\]$_DFFE_PN0P_.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "tei: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "tei: $name/$pin is not connected"
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "tei: no net at port $name"
    }
    return [$bterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [center [$driver getInst]]
    }
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
}

# The nets that a buffer tree carries from its root, the root first.
proc buffer_tree {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

# Up through buffers to the net that no buffer drives.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The net of a tree nearest to a place that can take one more load under
# the fanout limit of 8. A clock takes only leaves, whose loads are sinks.
proc net_with_room {nets location {leaves_only 0}} {
    set best "NULL"
    foreach net $nets {
        if {[loads $net] >= 8} {
            continue
        }
        if {$leaves_only} {
            set leaf 1
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                    set leaf 0
                }
            }
            if {!$leaf} {
                continue
            }
        }
        set reach [distance [driver_location $net] $location]
        if {$best eq "NULL" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq "NULL"} {
        error "tei: no net with room for one more load in the tree of [[lindex $nets 0] getName]"
    }
    return $best
}

proc new_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "tei: cannot create $name"
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# REFERENCE NETLIST
# The new registers carry the names that synthesis of the patched RTL gave
# them, so that sign-off's equivalence check pairs them by name.
set file [open $::env(TEI_REFERENCE)]
set reference [read $file]
close $file
set registers {
    hold     u_registers/mark_errors_hold$_DFFE_PP_      pclk    u_registers/ctrl_hold[0]$_DFFE_PP_
    capture  u_registers/mark_errors_capture$_DFFE_PN0P_ dec_clk u_registers/config_capture[0]$_DFFE_PN0P_
    written  u_registers/mark_errors_written$_DFFE_PN0P_ dec_clk u_registers/config_written[0]$_DFFE_PN0P_
    flag     u_output/mark_flag$_DFFE_PN0P_              dec_clk u_output/error_flag$_DFFE_PN0P_
}
foreach {key name clock sibling} $registers {
    set cell [lindex [split $name /] end]
    if {[string first "\\$cell " $reference] < 0} {
        error "tei: the reference netlist has no register $cell"
    }
}

# LOGIC OF THE DIFFERENCE
# eco/tei_logic.v, mapped to the kit's cells by eco/tei_logic.ys. Its
# inputs are registers and ports of release 1.0, and two of them are the
# next states of release 1.0's ts_data[7] and apb_prdata[11], whose D pins
# then take the new next states.
set ts_data_7 {u_output/ts_data[7]$_DFFE_PN0P_}
set prdata_11 {u_registers/apb_prdata[11]$_DFFE_PN0P_}
set error_flag {u_output/error_flag$_DFFE_PN0P_}

set file [open $::env(TEI_LOGIC)]
set mapped [read $file]
close $file
set gates [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s+\(([^;]*)\);} $mapped]
if {[llength $gates] == 0} {
    error "tei: no cells in $::env(TEI_LOGIC)"
}
set assigns [regexp -all -inline {assign\s+([^;]*);} $mapped]
if {[llength $assigns] > 0} {
    error "tei: the mapped logic has assignments: $assigns"
}

# Module ports and what drives them in release 1.0, by pin.
set inputs [dict create \
    psel               {port apb_psel} \
    penable            {port apb_penable} \
    pwrite             {port apb_pwrite} \
    pwdata_11          {port apb_pwdata[11]} \
    pready             {pin u_registers/apb_pready$_DFF_PN0_ Q} \
    pslverr            {pin u_registers/apb_pslverr$_DFFE_PN0P_ Q} \
    config_valid       {pin u_registers/config_valid$_DFF_PN0_ Q} \
    hold               {new hold} \
    prdata_11_next_old [list pin $prdata_11 D] \
    decoder_ready      {pin u_registers/u_decoder_ready/released[3]$_DFF_PN0_ Q} \
    apb_ready_sync     {pin u_registers/u_apb_ready_sync/stage2$_DFF_PN0_ Q} \
    toggle_sync        {pin u_registers/u_config_receiver/u_sync/stage2$_DFF_PN0_ Q} \
    toggle_last        {pin u_registers/u_config_receiver/last$_DFF_PN0_ Q} \
    hold_second        {pin u_registers/u_config_receiver/hold_second$_DFF_PN0_ Q} \
    capture            {new capture} \
    written            {new written} \
    run                {pin u_registers/run$_DFF_PN0_ Q} \
    producing          {pin u_output/producing$_DFFE_PN0P_ Q} \
    error_flag_next    [list pin $error_flag D] \
    mark_flag          {new flag} \
    ts_valid           {pin u_output/ts_valid$_DFFE_PN0P_ Q} \
    ts_ready           {port ts_ready} \
    ts_start           {pin u_output/ts_start$_DFFE_PN0P_ Q} \
    ts_data_7_next_old [list pin $ts_data_7 D] \
]
for {set bit 2} {$bit <= 11} {incr bit} {
    dict set inputs "paddr\[$bit\]" [list port "apb_paddr\[$bit\]"]
}
for {set bit 0} {$bit <= 2} {incr bit} {
    dict set inputs "ready_count\[$bit\]" [list pin "u_output/ready_count\[$bit\]\$_DFFE_PN0P_" Q]
}
for {set bit 0} {$bit <= 1} {incr bit} {
    dict set inputs "buffer_count\[$bit\]" [list pin "u_output/buffer_count\[$bit\]\$_DFFE_PN0P_" Q]
}
set outputs [dict create \
    hold_next      {new hold} \
    capture_next   {new capture} \
    written_next   {new written} \
    mark_flag_next {new flag} \
    prdata_11_next [list old $prdata_11] \
    ts_data_7_next [list old $ts_data_7] \
]

# Clock domain of a clock pin, through buffers, delay cells and clock gates
# to the port.
proc clock_domain {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm X] ne "NULL" && [$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    if {$net eq "NULL"} {
        return ""
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# START
remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Each starts at its sibling of release 1.0, the register of the same
# always block, and is legalized into the nearest free sites.
foreach {key name clock sibling} $registers {
    set sibling_inst [find_inst $sibling]
    set flop [new_cell sg13g2_sdfrbpq_1 [escaped $name] [$sibling_inst getLocation]]
    set register($key) $flop
    set register_sibling($key) $sibling_inst
    set register_q($key) [new_net [escaped [regsub {\$.*$} $name ""]]]
    [$flop findITerm Q] connect $register_q($key)
    set register_d($key) [new_net "tei_${key}_next"]
    [$flop findITerm D] connect $register_d($key)
    if {[clock_domain [$sibling_inst findITerm CLK]] ne $clock} {
        error "tei: $sibling is not clocked by $clock"
    }
}

# PORT OF THE NEW CTRL BIT
# Every used input has a buffer and a diode at its pin, as the route stage
# gives them.
set bterm [$block findBTerm {apb_pwdata[11]}]
set port_net [$bterm getNet]
if {$port_net eq "NULL"} {
    set port_net [new_net {apb_pwdata[11]}]
    $bterm connect $port_net
}
if {[loads $port_net] != 0} {
    error "tei: apb_pwdata\[11\] already has loads"
}
lassign [$bterm getFirstPinLocation] found x y
set buffer [new_cell sg13g2_buf_1 tei_input_apb_pwdata_11 [list $x $y]]
[$buffer findITerm A] connect $port_net
set pwdata_11 [new_net tei_apb_pwdata_11]
[$buffer findITerm X] connect $pwdata_11
set diode [new_cell sg13g2_antennanp apb_pwdata_11__diode [list $x $y]]
[$diode findITerm A] connect $port_net

# LOGIC CELLS
# Nets of the mapped module: its ports by name, its own wires as new nets.
proc module_net {wire} {
    return [string trim $wire { \\}]
}

set gate_pins {}
foreach {text master instance pins} $gates {
    set connections {}
    foreach {match pin wire} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        lappend connections $pin [module_net $wire]
    }
    dict set gate_pins [module_net $instance] [list $master $connections]
}
puts "tei: [dict size $gate_pins] logic cells in $::env(TEI_LOGIC)"

# Places that the module's ports stand for, before any cell moves.
proc anchor {spec} {
    lassign $spec kind name pin
    switch $kind {
        port {return [driver_location [port_net $name]]}
        pin {
            if {$pin eq "Q"} {
                return [center [find_inst $name]]
            }
            return [driver_location [pin_net $name $pin]]
        }
        new {return [center $::register($name)]}
        old {return [center [find_inst $name]]}
    }
}
set anchors {}
dict for {port spec} [dict merge $inputs $outputs] {
    dict set anchors $port [anchor $spec]
}

# Each cell goes to the mean place of what it connects, in a few rounds
# for the wires between new cells.
set places {}
set middle [list 0 0]
foreach place [dict values $anchors] {
    set middle [list [expr {[lindex $middle 0] + [lindex $place 0]}] [expr {[lindex $middle 1] + [lindex $place 1]}]]
}
set middle [list [expr {[lindex $middle 0] / [dict size $anchors]}] [expr {[lindex $middle 1] / [dict size $anchors]}]]
dict for {instance cell} $gate_pins {
    dict set places $instance $middle
}
for {set round 0} {$round < 8} {incr round} {
    dict for {instance cell} $gate_pins {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach {pin wire} [lindex $cell 1] {
            if {[dict exists $anchors $wire]} {
                set points [list [dict get $anchors $wire]]
            } else {
                set points {}
                dict for {other other_cell} $gate_pins {
                    if {$other ne $instance && $wire in [dict values [lindex $other_cell 1]]} {
                        lappend points [dict get $places $other]
                    }
                }
            }
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr count
            }
        }
        dict set places $instance [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}

# Module ports to nets. Each cell that reads a register's output or a
# port's buffered net takes the net of its tree nearest to it that has
# room under the fanout limit. Where the whole tree is full, a new buffer
# on the nearest net takes over the load nearest to the cell as well.
proc tap {nets place} {
    if {![catch {net_with_room $nets $place} net]} {
        return $net
    }
    set best "NULL"
    foreach candidate $nets {
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} {
                continue
            }
            set reach [distance [center [$iterm getInst]] $place]
            if {$best eq "NULL" || $reach < $best_reach} {
                set best $iterm
                set best_reach $reach
            }
        }
    }
    set net [$best getNet]
    set buffer [new_cell sg13g2_buf_1 "tei_buffer_[incr ::buffer_count]" $place]
    set output [new_net "tei_buffer_${::buffer_count}_net"]
    $best disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $best connect $output
    puts "tei: [$net getName] full, [[$best getInst] getName] moved behind [$buffer getName]"
    return $output
}
set buffer_count 0

set port_nets {}
dict for {port spec} $inputs {
    lassign $spec kind name pin
    switch $kind {
        port {
            if {$name eq {apb_pwdata[11]}} {
                set net $pwdata_11
            } else {
                set net [list tree [lrange [buffer_tree [port_net $name]] 1 end]]
            }
        }
        pin {
            if {$pin eq "Q"} {
                set net [list tree [buffer_tree [pin_net $name Q]]]
            } else {
                set net [pin_net $name $pin]
            }
        }
        new {set net $register_q($name)}
    }
    dict set port_nets $port $net
}
dict for {port spec} $outputs {
    lassign $spec kind name
    if {$kind eq "new"} {
        dict set port_nets $port $register_d($name)
    } else {
        set net [new_net "tei_$port"]
        set d [[find_inst $name] findITerm D]
        $d disconnect
        $d connect $net
        dict set port_nets $port $net
    }
}

dict for {instance cell} $gate_pins {
    lassign $cell master connections
    set inst [new_cell $master "tei_[string trim $instance _]" [dict get $places $instance]]
    foreach {pin wire} $connections {
        if {![dict exists $port_nets $wire]} {
            dict set port_nets $wire [new_net "tei_[string trim $wire _]"]
        }
        set net [dict get $port_nets $wire]
        if {[lindex $net 0] eq "tree"} {
            set net [tap [lindex $net 1] [dict get $places $instance]]
        }
        [$inst findITerm $pin] connect $net
    }
}

# CLOCK, RESET AND SCAN ENABLE OF THE NEW REGISTERS
# Each hangs on a net of its sibling's tree that has room under the fanout
# limit, a clock on a leaf.
foreach {key name clock sibling} $registers {
    set flop $register($key)
    set place [center $flop]
    set leaf [[$register_sibling($key) findITerm CLK] getNet]
    [$flop findITerm CLK] connect [net_with_room [buffer_tree [tree_root $leaf]] $place 1]
    set enable [[$register_sibling($key) findITerm SCE] getNet]
    [$flop findITerm SCE] connect [net_with_room [buffer_tree [tree_root $enable]] $place]
    if {$key eq "hold"} {
        # no reset in the RTL, so a tie cell of its own as for ctrl_hold
        set tie [new_cell sg13g2_tiehi "[escaped $name]_tie" [$flop getLocation]]
        set net [new_net "tei_${key}_reset"]
        [$tie findITerm L_HI] connect $net
        [$flop findITerm RESET_B] connect $net
    } else {
        set reset [[$register_sibling($key) findITerm RESET_B] getNet]
        [$flop findITerm RESET_B] connect [net_with_room [buffer_tree [tree_root $reset]] $place]
    }
}

# SCAN CHAINS
# A new register goes into the chain link nearest to it whose both ends
# are registers of its own clock, so that no lockup latch is needed: the
# pclk bit between two pclk registers of chain 7, the dec_clk bits between
# two dec_clk registers.
proc scan_source {net} {
    set net [tree_root $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        return "NULL"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] eq "NULL"} {
        return "NULL"
    }
    return $inst
}

set new_flops [lmap key {hold capture written flag} {set register($key)}]
foreach {key name clock sibling} $registers {
    set flop $register($key)
    set best "NULL"
    foreach inst [$block getInsts] {
        set scan_in [$inst findITerm SCD]
        if {$scan_in eq "NULL" || $inst in $new_flops || [$scan_in getNet] eq "NULL"} {
            continue
        }
        if {[clock_domain [$inst findITerm CLK]] ne $clock} {
            continue
        }
        set source [scan_source [$scan_in getNet]]
        if {$source eq "NULL" || [clock_domain [$source findITerm CLK]] ne $clock} {
            continue
        }
        set reach [distance [center $inst] [center $flop]]
        if {$best eq "NULL" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq "NULL"} {
        error "tei: no scan link between two $clock registers for [$flop getName]"
    }
    set link [[$best findITerm SCD] getNet]
    puts "tei: [$flop getName] stitched between [[scan_source $link] getName] and [$best getName]"
    [$best findITerm SCD] disconnect
    [$flop findITerm SCD] connect $link
    [$best findITerm SCD] connect $register_q($key)
}
global_connect

# PLACEMENT
# Every other cell is locked, so only the cells given move into free sites.
# A new cell keeps a site free on each side, since abutting flops left pins
# without an access point before (DRT-1231).
proc legalize {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances [lmap inst $cells {sta::find_instance [$inst getName]}] -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize $new_cells
check_placement -verbose
puts "tei: [llength $new_cells] cells added"

# ROUTE
# Only the nets on new cells are routed; they lose whatever wire they had.
set touched {}
foreach inst $new_cells {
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
puts "tei: [dict size $touched] nets touched"
# The held nets' patches do not change until the first route, so one read
# serves the search below and that route.
set patches [block_patches]
set blocking [nets_over $new_cells $touched $patches]
foreach net [dict values $blocking] {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
}
puts "tei: [dict size $blocking] more nets over the new cells' pins, [dict size $touched] nets to route"
global_route -end_incremental

proc marker_count {report} {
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
            error "tei: touched net [$net getName] has no wire after the route"
        }
    }
}

file delete -force $work/tei_drc.rpt
route_touched $touched $work/tei_drc.rpt $patches
set markers [marker_count $work/tei_drc.rpt]
set antennas [check_antennas -report_file $work/tei_antennas.rpt]
puts "tei: $markers routing violations, $antennas antenna violations"

# ANTENNAS
# A diode goes beside each gate pin that check_antennas lists, and the nets
# with diodes are routed again, in up to three rounds.
proc add_diodes {report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    set net "NULL"
    foreach line [split $text "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "tei: no net $name in the antenna report"
            }
        } elseif {[regexp {^\s+Pin: +(\S+)} $line -> pin]} {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "tei: no instance for $pin in the antenna report"
            }
            set diode [new_cell sg13g2_antennanp "tei_diode_[incr ::diode_count]" [$inst getLocation]]
            [$diode findITerm A] connect $net
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
set diode_count 0

for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    global_route -start_incremental
    set before [llength $new_cells]
    set nets [add_diodes $work/tei_antennas.rpt]
    set diodes [lrange $new_cells $before end]
    global_connect
    legalize $diodes
    foreach net [dict values $nets] {
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] $net
    }
    global_route -end_incremental
    puts "tei: antenna round $round, [llength $diodes] diodes on [dict size $nets] nets"
    route_touched $nets $work/tei_drc.rpt [block_patches]
    set markers [marker_count $work/tei_drc.rpt]
    set antennas [check_antennas -report_file $work/tei_antennas.rpt]
    puts "tei: $markers routing violations, $antennas antenna violations"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# VIEWS
write_db $work/tei.odb
write_def $work/tei.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $work/tei.v
write_corner_spefs $work/tei

# OPEN NETS
# The stage fails on a touched net that the extraction leaves without
# parasitics or with a part of its pins unreached.
foreach corner $::flow_corners {
    read_spef -corner $corner $work/tei_$corner.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "tei: no count of partially annotated drivers in report_parasitic_annotation"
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
puts "tei: $partial partially annotated drivers, [llength $unreached] touched nets without parasitics"
if {$partial > 0 || [llength $unreached] > 0} {
    error "tei: open nets after the route: $unreached"
}

# REPORT
puts "tei: [llength $new_cells] cells added, [dict size $touched] nets routed"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -to [get_pins -of_objects [get_cells [escaped $ts_data_7]] -filter "direction == input"] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$markers > 0 || $antennas > 0} {
    error "tei: $markers routing violations and $antennas antenna violations left"
}
