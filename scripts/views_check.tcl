set view [expr {[info exists ::env(CHECK_VIEW)] ? $::env(CHECK_VIEW) : "eco"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "/tmp"}]
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$::env(FLOW_WORK)/views"}]
set corners {slow typ fast}
set failures 0

# Release 1.1 writes a Liberty view for each mode and corner, with the
# supplies as pg_pin groups, and each view is also read by the strict
# reader of scripts/liberty_fix.py. Release 1.0 has one func view a corner.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set strict [expr {$mode ne ""}]
set prefix [expr {$strict ? "glasswort_fec_${mode}_" : "glasswort_fec_"}]

proc judge {name condition detail} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "views_check: FAIL"
        exit 1
    }
    puts "views_check: PASS"
}

proc named {items} {
    if {[llength $items] == 0} {
        return ""
    }
    set names [lrange [lsort -dictionary $items] 0 4]
    if {[llength $items] > 5} {
        lappend names ...
    }
    return " ([join $names])"
}

proc shapes {mterm} {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $boxes]
}

# FILES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set kit_lefs [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef]
set sram_lefs {}
foreach size {64x64 256x64 256x32} {
    lappend sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
set abstract $views/glasswort_fec.lef
set netlist $views/glasswort_fec.v
set database $::env(FLOW_WORK)/$view.odb
puts "views_check: $views against $database"

set files [list {*}$kit_lefs {*}$sram_lefs $abstract $netlist $database]
foreach corner $corners {
    lappend files $views/$prefix$corner.lib
}
if {$strict} {
    lappend files $views/glasswort_fec.gds $views/glasswort_fec_$mode.sdc
    foreach corner $corners {
        lappend files $views/glasswort_fec_$corner.spef
    }
}
set missing {}
foreach file $files {
    if {![file exists $file]} {
        puts "  $file is missing"
        lappend missing $file
    }
}
judge "files" {[llength $missing] == 0} "[expr {[llength $files] - [llength $missing]}] of [llength $files] present"
if {[llength $missing]} {
    finish
}

# NETLIST PORTS
# The netlist is linked in a session of its own, since this session's
# database is the top level built below.
file mkdir $work
set netlist_script $work/views_check_netlist.tcl
set channel [open $netlist_script w]
foreach lef [list {*}$kit_lefs {*}$sram_lefs] {
    puts $channel [list read_lef $lef]
}
puts $channel [list read_verilog $netlist]
puts $channel {link_design glasswort_fec}
puts $channel {foreach bterm [[ord::get_db_block] getBTerms] {puts "port [$bterm getName] [$bterm getIoType]"}}
puts $channel {puts "netlist linked"}
close $channel
set status [catch {exec [info nameofexecutable] -exit -no_init -threads 1 $netlist_script 2>@1} output]

set netlist_ports {}
foreach line [split $output "\n"] {
    if {[regexp {^port (\S+) (\S+)$} $line -> name direction]} {
        dict set netlist_ports $name $direction
    }
}
set linked [expr {$status == 0 && [regexp -line {^netlist linked$} $output]}]
if {!$linked} {
    puts [join [lrange [split $output "\n"] end-10 end] "\n"]
}
judge "netlist" {$linked && [dict size $netlist_ports] > 0} \
    "[expr {$linked ? "links" : "does not link"}] against the kit's LEFs, [dict size $netlist_ports] ports"

# SIGNED DATABASE
set signed [odb::dbDatabase_create]
set readable [expr {![catch {odb::read_db $signed $database} message]}]
judge "signed database" {$readable} [expr {$readable ? "$view.odb read in a database of its own" : $message}]
if {!$readable} {
    finish
}
set signed_block [[$signed getChip] getBlock]
set die [$signed_block getDieArea]
set signed_pins {}
foreach bterm [$signed_block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    dict set signed_pins [$bterm getName] [lsort $boxes]
}
set die_width [$die dx]
set die_height [$die dy]
odb::dbDatabase_destroy $signed

# ABSTRACT
foreach lef $kit_lefs {
    read_lef $lef
}
if {[catch {read_lef $abstract} message]} {
    judge "abstract" 0 $message
    finish
}
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster glasswort_fec]
judge "abstract master" {$master ne "NULL" && [$master getType] eq "BLOCK"} \
    [expr {$master eq "NULL" ? "no macro glasswort_fec" : "glasswort_fec, CLASS [$master getType]"}]
if {$master eq "NULL"} {
    finish
}
set width [$master getWidth]
set height [$master getHeight]
judge "abstract size" {$width == $die_width && $height == $die_height} \
    [format "%.2f x %.2f um, die of %s.odb %.2f x %.2f um" \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $view \
        [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

set site [[$db findMaster sg13g2_buf_4] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
judge "outline on the site grid" {$width % $site_width == 0 && $height % $row_height == 0} \
    [format "%g sites by %g rows of %s" [expr {double($width) / $site_width}] [expr {double($height) / $row_height}] [$site getName]]

# PINS
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins [$mterm getName] $mterm
    } else {
        dict set signal_pins [$mterm getName] $mterm
    }
}

set without_pin {}
set wrong_direction {}
dict for {name direction} $netlist_ports {
    if {![dict exists $signal_pins $name] || [llength [shapes [dict get $signal_pins $name]]] == 0} {
        lappend without_pin $name
    } elseif {[[dict get $signal_pins $name] getIoType] ne $direction} {
        lappend wrong_direction $name
    }
}
set extra {}
foreach name [dict keys $signal_pins] {
    if {![dict exists $netlist_ports $name]} {
        lappend extra $name
    }
}
judge "netlist ports in the abstract" {[llength $without_pin] == 0 && [dict size $netlist_ports] > 0} \
    "[llength $without_pin] of [dict size $netlist_ports] ports without a pin shape[named $without_pin]"
judge "pin directions" {[llength $wrong_direction] == 0} "[llength $wrong_direction] differ from the netlist[named $wrong_direction]"
judge "no extra signal pins" {[llength $extra] == 0} "[llength $extra] not in the netlist[named $extra]"

set inside {}
set wrong_layer {}
dict for {name mterm} $signal_pins {
    set on_edge 0
    foreach box [shapes $mterm] {
        lassign $box layer x1 y1 x2 y2
        if {$x1 == 0 || $y1 == 0 || $x2 == $width || $y2 == $height} {
            set on_edge 1
        }
        if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
            lappend wrong_layer $name
        }
    }
    if {!$on_edge} {
        lappend inside $name
    }
}
judge "pins on the block edge" {[llength $inside] == 0} "[llength $inside] signal pins off the edge[named $inside]"
judge "signal pin layers" {[llength $wrong_layer] == 0} "[llength $wrong_layer] shapes outside Metal2 to Metal5[named $wrong_layer]"

foreach {name type} {VDD POWER VSS GROUND} {
    set boxes {}
    set layers {}
    if {[dict exists $supply_pins $name] && [[dict get $supply_pins $name] getSigType] eq $type} {
        set boxes [shapes [dict get $supply_pins $name]]
        set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    }
    judge "supply pin $name" {[llength $boxes] > 0 && $layers eq "TopMetal1"} "[llength $boxes] $type shapes on [expr {$layers eq "" ? "no layer" : $layers}]"
}

# The abstract must give each pin exactly the shapes of the signed
# layout, or the top level connects to a place where there is no metal.
set abstract_pins [dict merge $signal_pins $supply_pins]
set moved {}
dict for {name boxes} $signed_pins {
    if {![dict exists $abstract_pins $name] || [shapes [dict get $abstract_pins $name]] ne $boxes} {
        lappend moved $name
    }
}
foreach name [dict keys $abstract_pins] {
    if {![dict exists $signed_pins $name]} {
        lappend moved $name
    }
}
judge "pin shapes as in $view.odb" {[llength $moved] == 0} \
    "[llength $moved] of [dict size $signed_pins] pins missing or different[named $moved]"

# OBSTRUCTIONS
set used_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set obstructed {}
foreach box [$master getObstructions] {
    dict lappend obstructed [[$box getTechLayer] getName] [format "%.3f %.3f %.3f %.3f" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
judge "obstruction layers" {[lsort [dict keys $obstructed]] eq [lsort $used_layers]} "[lsort [dict keys $obstructed]], expected $used_layers"
dict for {layer boxes} $obstructed {
    puts "INFO obstruction on $layer [join $boxes ", "]"
}

# TOP LEVEL
# The block sits 100 sites and 12 rows in from the die corner, on the
# site grid, with one buffer in the row beside its east edge.
set chip [odb::dbChip_create $db $tech]
set top [odb::dbBlock_create $chip chip_top]
ord::design_created
set margin_x [expr {100 * $site_width}]
set margin_y [expr {12 * $row_height}]
set top_width [expr {$width + 3 * $margin_x}]
set top_height [expr {$height + 2 * $margin_y}]
set top_area [list 0 0 [expr {double($top_width) / $dbu}] [expr {double($top_height) / $dbu}]]
initialize_floorplan -die_area $top_area -core_area $top_area -site [$site getName]

set block_inst [odb::dbInst_create $top $master fec]
$block_inst setOrigin $margin_x $margin_y
$block_inst setPlacementStatus FIRM

set buffer [odb::dbInst_create $top [$db findMaster sg13g2_buf_4] beside_east]
foreach row [$top getRows] {
    if {[[$row getBBox] yMin] == $margin_y} {
        $buffer setOrient [$row getOrient]
    }
}
$buffer setOrigin [expr {$margin_x + $width + 20 * $site_width}] $margin_y
$buffer setPlacementStatus PLACED

set legal [expr {![catch {check_placement -verbose} message]}]
judge "top-level placement" {$legal} [format "fec at (%.2f, %.2f) in a %.2f x %.2f um die, beside_east at (%.2f, %.2f)%s" \
    [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] [lindex $top_area 2] [lindex $top_area 3] \
    [expr {double([[$buffer getBBox] xMin]) / $dbu}] [expr {double([[$buffer getBBox] yMin]) / $dbu}] \
    [expr {$legal ? "" : ", $message"}]]

# LIBERTY VIEWS
define_corners {*}$corners
set outputs {}
dict for {name mterm} $signal_pins {
    if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs $name
    }
}
set power {}
set ground {}
dict for {name mterm} $supply_pins {
    if {[$mterm getSigType] eq "POWER"} {
        lappend power $name
    } else {
        lappend ground $name
    }
}
set loaded {}
foreach corner $corners {
    set file $views/$prefix$corner.lib
    set library [file rootname [file tail $file]]

    # STRICT READER
    # OpenSTA takes a missing semicolon and a supply given as a signal pin
    # without a word, so each view is read once more by liberty-parser.
    if {$strict} {
        if {![info exists ::env(CHECK_PYTHON)]} {
            judge "$corner liberty syntax" 0 "CHECK_PYTHON names no Python with liberty-parser"
        } else {
            set status [catch {exec $::env(CHECK_PYTHON) [file dirname [info script]]/liberty_fix.py check $file \
                --power {*}$power --ground {*}$ground 2>@1} output]
            set lines [lsearch -all -inline -not [split [string trimright $output] "\n"] "child process exited abnormally"]
            foreach line [lrange $lines 0 end-1] {
                puts $line
            }
            set faults [expr {[regexp {, (\d+ faults)$} [lindex $lines end] -> count] ? $count : [lindex $lines end]}]
            judge "$corner liberty syntax" {$status == 0} "strict read of [file tail $file], $faults"
        }
    }

    if {[catch {read_liberty -corner $corner $file} message]} {
        judge "$corner liberty" 0 "$file does not load, $message"
        continue
    }
    set cell [get_lib_cells -quiet $library/glasswort_fec]
    judge "$corner liberty" {[llength $cell] == 1} "library $library, cell glasswort_fec [expr {[llength $cell] ? "found" : "missing"}]"
    if {[llength $cell] != 1} {
        continue
    }
    lappend loaded $corner

    set lib_ports {}
    foreach pin [get_lib_pins -quiet $library/glasswort_fec/*] {
        if {![$pin is_bus]} {
            dict set lib_ports [get_property $pin name] $pin
        }
    }
    # pg_pin groups are not listed by get_lib_pins
    foreach name [dict keys $supply_pins] {
        set port [$cell find_liberty_port $name]
        if {![dict exists $lib_ports $name] && $port ne "NULL"} {
            dict set lib_ports $name $port
        }
    }
    set absent {}
    set differing {}
    dict for {name mterm} [dict merge $signal_pins $supply_pins] {
        if {![dict exists $lib_ports $name]} {
            lappend absent $name
        } elseif {$name in [dict keys $signal_pins]
                  && [string toupper [get_property [dict get $lib_ports $name] direction]] ne [$mterm getIoType]} {
            lappend differing $name
        }
    }
    judge "$corner liberty ports" {[llength $absent] == 0 && [llength $differing] == 0} \
        "[dict size $lib_ports] ports, [llength $absent] abstract pins missing[named $absent], [llength $differing] directions differ[named $differing]"
    set not_supplies {}
    dict for {name mterm} $supply_pins {
        if {![dict exists $lib_ports $name]} {
            lappend not_supplies $name
            continue
        }
        set port [dict get $lib_ports $name]
        if {![$port is_pwr_gnd] && !$strict} {
            puts "INFO $corner liberty gives $name as a signal pin (direction [get_property $port direction]), not a pg_pin"
        }
        if {![$port is_pwr_gnd] || [string toupper [get_property $port direction]] ne [$mterm getSigType]} {
            lappend not_supplies $name
        }
    }
    if {$strict} {
        judge "$corner liberty supply pins" {[llength $not_supplies] == 0} \
            "[expr {[dict size $supply_pins] - [llength $not_supplies]}] of [dict size $supply_pins] are pg_pins of the abstract's type[named $not_supplies]"
    }

    set clock [get_lib_pins -quiet $library/glasswort_fec/dec_clk]
    judge "$corner dec_clk" {[llength $clock] == 1 && [get_property $clock is_clock]} \
        [expr {[llength $clock] ? "is_clock [get_property $clock is_clock]" : "no pin dec_clk"}]

    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
    }
    set setup [expr {[dict exists $roles setup] ? [dict get $roles setup] : 0}]
    set hold [expr {[dict exists $roles hold] ? [dict get $roles hold] : 0}]
    set clock_to_output [expr {[dict exists $roles "Reg Clk to Q"] ? [dict get $roles "Reg Clk to Q"] : 0}]
    judge "$corner timing arcs" {$setup > 0 && $hold > 0 && $clock_to_output > 0} \
        "$setup setup, $hold hold, $clock_to_output clock-to-output"
}

# CLOCK TO OUTPUT
# Arrivals at the unloaded output pins of the instance from ideal clocks
# at its clock pins, so each is the model's own clock-to-output delay.
create_clock -name dec_clk -period 7.518 [get_pins fec/dec_clk]
create_clock -name pclk -period 20.0 [get_pins fec/pclk]
set delays {}
foreach corner $loaded {
    foreach name $outputs {
        set ends [find_timing_paths -corner $corner -to [get_pins fec/$name] -unconstrained -path_delay max]
        if {[llength $ends]} {
            dict set delays $name $corner [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        }
    }
}

foreach corner $loaded {
    set worst 0.0
    set worst_pin none
    dict for {name by_corner} $delays {
        if {[dict exists $by_corner $corner] && [dict get $by_corner $corner] > $worst} {
            set worst [dict get $by_corner $corner]
            set worst_pin $name
        }
    }
    puts [format "INFO %s worst clock-to-output %.3f ns at %s" $corner $worst $worst_pin]
}
foreach name {ts_valid ts_data[0] sym_ready apb_prdata[0] irq} {
    set line "INFO clock-to-output $name:"
    foreach corner $corners {
        if {[dict exists $delays $name $corner]} {
            append line [format " %s %.3f" $corner [dict get $delays $name $corner]]
        } else {
            append line " $corner none"
        }
    }
    puts "$line ns"
}

set unordered {}
set compared 0
dict for {name by_corner} $delays {
    if {[dict exists $by_corner slow] && [dict exists $by_corner fast]} {
        incr compared
        if {[dict get $by_corner fast] >= [dict get $by_corner slow]} {
            lappend unordered $name
        }
    } elseif {[dict exists $by_corner slow] || [dict exists $by_corner fast]} {
        lappend unordered $name
    }
}
set untimed {}
foreach name $outputs {
    if {![dict exists $delays $name]} {
        lappend untimed $name
    }
}
puts "INFO [llength $untimed] outputs without a clock-to-output arc[named $untimed]"
judge "fast below slow" {"slow" in $loaded && "fast" in $loaded && $compared > 0 && [llength $unordered] == 0} \
    "$compared outputs compared, [llength $unordered] with fast clock-to-output at or above slow or in one corner only[named $unordered]"

finish
