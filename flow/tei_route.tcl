# HELD NETS
# A detailed route started in a new session reads every regular net's wires
# back at the default width, since its reader skips the non-default rule of
# each path, and then writes them all again. In run signoff_m7 that left 289
# double-width clock nets open with no marker. Every net that the ECO does
# not touch is therefore held as a special net for the route, with its
# shapes copied exactly as special wires, which the router neither reads as
# routable nor writes back. The regular wires stay in the database under
# the special ones, detached from their nets while the router runs (it
# destroys the wire of every net before it writes its own), and are
# compared shape by shape after the route. The path iterator leaves out the
# wires' patches (RECT), so they are read from a DEF of the block; without
# them the route of run tei_m1 shorted a new wire to a Metal3 patch. Their
# global-route guides are dropped, since the router rejects a guide of a
# special net (DRT-0218).

proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                lappend shapes [list via $via $x $y]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

proc wire_patches {def} {
    set patches {}
    set file [open $def]
    while {[gets $file line] >= 0 && ![regexp {^NETS \d+ ;} $line]} {}
    set net ""
    while {[gets $file line] >= 0 && $line ne "END NETS"} {
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net $name
        } elseif {[string first RECT $line] >= 0} {
            if {$net eq ""} {
                error "tei: a patch before the first net in $def"
            }
            if {![regexp {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
                error "tei: unread patch in $def: $line"
            }
            dict lappend patches $net [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    close $file
    set count 0
    foreach net_patches [dict values $patches] {
        incr count [llength $net_patches]
    }
    puts "tei: $count patches of [dict size $patches] nets read from $def"
    return $patches
}

# The patches of every net as the block stands now.
proc block_patches {} {
    set def $::env(FLOW_WORK)/tei_held.def
    write_def $def
    return [wire_patches $def]
}

proc hold_nets {touched patches} {
    set tech [ord::get_db_tech]
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        set shapes [wire_shapes $wire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y STRIPE
            } else {
                lassign $shape layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
            }
        }
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
            }
        }
        $wire detach
        $net setSpecial
        $net clearGuides
        dict set held [$net getName] [list $wire $shapes]
    }
    puts "tei: [dict size $held] nets held as special wires"
    return $held
}

proc release_nets {held} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name kept} $held {
        lassign $kept wire shapes
        set net [$block findNet $name]
        $net destroySWires
        $net clearSpecial
        $wire attach $net
        if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
            lappend changed $name
        }
    }
    if {[llength $changed] > 0} {
        error "tei: [llength $changed] held nets changed their wires: [lrange $changed 0 9]"
    }
    puts "tei: [dict size $held] held nets released, every one with its wires unchanged"
}

# ACCESS POINTS
# The router's writer crashed on the access points that a database from an
# earlier route holds (signal 11 in dbITerm::setAccessPoint), so they are
# removed and the router computes them again.
proc clear_access_points {} {
    set count 0
    foreach point [[ord::get_db_block] getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr count
    }
    puts "tei: $count access points removed"
}

# NETS OVER NEW CELLS
# Wires that an untouched net runs over a new cell's pins on Metal1 and
# Metal2 (or their via) block the pins; such nets are routed again too.
proc box_over {tiles tile x1 y1 x2 y2} {
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
        for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
            if {![dict exists $tiles "$tx,$ty"]} {
                continue
            }
            foreach box [dict get $tiles "$tx,$ty"] {
                lassign $box bx1 by1 bx2 by2
                if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc nets_over {cells touched patches} {
    set layers {Metal1 Via1 Metal2}
    set margin 480
    set tile 20000
    set tiles {}
    foreach inst $cells {
        set box [$inst getBBox]
        set bloated [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lassign $bloated x1 y1 x2 y2
        for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
            for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
                dict lappend tiles "$tx,$ty" $bloated
            }
        }
    }
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
            continue
        }
        set over 0
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                set layer [[$via getBottomLayer] getName]
                set box [$via getBBox]
                set bounds [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            } else {
                lassign $shape layer_object x1 y1 x2 y2
                set layer [$layer_object getName]
                set bounds [list $x1 $y1 $x2 $y2]
            }
            if {!$over && $layer in $layers} {
                set over [box_over $tiles $tile {*}$bounds]
            }
        }
        if {!$over && [dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x1 y1 x2 y2
                if {!$over && $layer in $layers} {
                    set over [box_over $tiles $tile $x1 $y1 $x2 $y2]
                }
            }
        }
        if {$over} {
            dict set found [$net getName] $net
        }
    }
    return $found
}
