# The flow settings and the targets are release 1.0's unless FLOW_SETTINGS
# and CHECK_TARGETS name a derivative's.
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
source [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : "flow/check_targets.tcl"}]
set view [expr {[info exists ::env(CHECK_VIEW)] ? $::env(CHECK_VIEW) : "place"}]
read_db $::env(FLOW_WORK)/$view.odb
puts "check_floorplan: $view.odb"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {name condition detail} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# UTILIZATION
set macro_area 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set property [odb::dbDoubleProperty_find $block scan_cell_area_um2]
set target_percent [expr {100.0 * $target_utilization}]
judge "utilization setting" {$core_utilization == $target_utilization} "core_utilization $core_utilization"
if {$property eq "NULL"} {
    judge "starting utilization" 0 "the database has no scan_cell_area_um2 from scan.tcl"
} else {
    set starting [expr {100.0 * ([$property getValue] + $macro_area) / $core_area}]
    judge "starting utilization" {abs($starting - $target_percent) <= 0.5} \
        [format "%.2f %% after scan replacement with a tie cell a load, target %.0f %%" $starting $target_percent]
}

# Where the placement shares tie cells, the starting utilization after the
# sharing is stated beside the sizing count, and must lie below it.
if {$tie_sharing} {
    set shared [odb::dbDoubleProperty_find $block shared_tie_cell_area_um2]
    set before [odb::dbIntProperty_find $block tie_cells_before_sharing]
    set after [odb::dbIntProperty_find $block tie_cells_after_sharing]
    if {$shared eq "NULL" || $before eq "NULL" || $after eq "NULL" || $property eq "NULL"} {
        judge "tie sharing" 0 "the database has no tie sharing figures from the placement stage"
    } else {
        set after_sharing [expr {100.0 * ([$shared getValue] + $macro_area) / $core_area}]
        judge "tie sharing" {[$after getValue] < [$before getValue] && $after_sharing < $starting} \
            [format "tie cells %d -> %d, starting utilization %.2f %% after sharing (%.2f %% by the sizing count)" \
                [$before getValue] [$after getValue] $after_sharing $starting]
    }
}
puts [format "INFO placed utilization %.2f %% (cells without fill %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($placed_area + $macro_area) / $core_area}] $placed_area $macro_area $core_area]

# OUTLINE
set ratio [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
judge "outline" {$ratio >= $target_ratio_min && $ratio <= $target_ratio_max} \
    [format "die %.2f x %.2f um, ratio %.3f, target %.2f to %.2f east-west" $die_width $die_height $ratio $target_ratio_min $target_ratio_max]
if {[info exists target_die_area]} {
    judge "die area" {$die_area <= $target_die_area} [format "%.0f um2, at most %.0f um2" $die_area $target_die_area]
} else {
    puts [format "INFO die area %.0f um2" $die_area]
}
puts [format "INFO core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]

# MACROS
# The lower survivor banks lie on the south edge facing north (MX). Every
# other macro is unrotated (R0), the north row on the north edge and the
# codeword memory on the east edge.
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        lappend banks [list [[$inst getBBox] yMin] $inst]
    }
}
set lower_banks {}
foreach entry [lrange [lsort -integer -index 0 $banks] 0 1] {
    lappend lower_banks [lindex $entry 1]
}

set rows {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    judge "macro $name inside core" $inside "[microns [$box xMin]] [microns [$box yMin]]"
    set expected R0
    set edge_ok 1
    if {$inst in $lower_banks} {
        set expected MX
        set edge_ok [expr {[$box yMin] == [$core yMin]}]
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        set edge_ok [expr {[$box yMax] == [$core yMax]}]
    } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        set edge_ok [expr {[$box xMax] == [$core xMax]}]
    }
    judge "macro $name orientation" {$orient eq $expected} "$orient, expected $expected"
    judge "macro $name edge" $edge_ok "flush with its core edge"
    dict lappend rows [$box yMin] $inst
}

# Each row of two macros keeps its channel, 40 um between the survivor
# banks and 125 um for the APB pins between the north macros.
dict for {bottom row} $rows {
    if {[llength $row] != 2} {
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row] west east
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set width [microns [expr {[[$west getBBox] getDX] + [[$east getBBox] getDX]}]]
    set minimum [expr {[[$west getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist" ? 40.0 : 125.0}]
    judge [format "macro row at y %.2f" [microns $bottom]] {$gap >= $minimum} \
        [format "macros %.2f um, gap %.2f um (at least %.0f), core width %.2f um" $width $gap $minimum [microns [$core dx]]]
}

# KEEP-OUTS
judge "halo setting" {$macro_halo >= 20.0} "$macro_halo um"
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set x1 [expr {[$keep xMin] - $halo}]
        set y1 [expr {[$keep yMin] - $halo}]
        set x2 [expr {[$keep xMax] + $halo}]
        set y2 [expr {[$keep yMax] + $halo}]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies within the halo of [$macro getName]"
            }
            break
        }
    }
}
judge "halos" {$intruders == 0} "$intruders cells inside a macro or its halo"

# PINS
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set southwest_top [expr {$die_bottom + [$die dy] / 4}]
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] == $die_left} {
        set side west
    } elseif {[$box xMax] == $die_right} {
        set side east
    } elseif {[$box yMax] == $die_top} {
        set side north
    } elseif {[$box yMin] == $die_bottom} {
        set side south
    } else {
        set side inside
    }
    switch -glob $name {
        sym_* { set expected west }
        ts_* { set expected east }
        apb_* - irq - pclk - presetn { set expected north }
        default { set expected southwest }
    }
    set good [expr {$side eq $expected}]
    if {$expected eq "southwest"} {
        set good [expr {$side eq "west" && [$box yMax] <= $southwest_top}]
    }
    if {!$good} {
        incr wrong
        puts "  $name is on the $side side, expected $expected"
    }
}
judge "pin sides" {$wrong == 0} "$wrong signal pins on the wrong side"

# ROUTING LAYERS
judge "routing layer setting" {$routing_layers eq {Metal2 Metal5}} "$routing_layers"
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer TopMetal1] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_routing} {
                incr high_shapes
            }
        }
    }
}
judge "supply wiring" {$high_shapes == 0} "$high_shapes shapes above TopMetal1"

# Signal wires are only judged once the database is routed. A segment is
# counted on the layer of the point that ends it.
set routed 0
set stray_shapes 0
set allowed {Metal2 Metal3 Metal4 Metal5}
set decoder [odb::dbWireDecoder]
set joining [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
    $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin [$net getWire]
    set previous ""
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$operation == $odb::dbWireDecoder_PATH} {
            set previous ""
        } elseif {$operation == $odb::dbWireDecoder_POINT || $operation == $odb::dbWireDecoder_POINT_EXT} {
            set layer [[$decoder getLayer] getName]
            if {$previous ne "" && $layer ni $allowed} {
                incr stray_shapes
            }
            set previous $layer
        } elseif {$operation in $joining} {
            set previous joined
        }
    }
}
if {$routed > 0} {
    judge "signal wiring" {$stray_shapes == 0} "$routed routed nets, $stray_shapes wire segments outside Metal2 to Metal5"
} else {
    puts "INFO signal wiring not judged, $view.odb has no routed net"
}

set supply_pins 0
set wrong_supply 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                incr wrong_supply
            }
        }
    }
}
judge "supply pins" {$supply_pins > 0 && $wrong_supply == 0} "$supply_pins shapes, $wrong_supply off TopMetal1"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
