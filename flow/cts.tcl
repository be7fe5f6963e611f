set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 4

source $flow_dir/corners.tcl
read_db $::env(FLOW_WORK)/stitch.odb
read_sdc constraints/func.sdc
corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# SRAM CLOCK PINS
# The macros leave the clock nets until the register tree is built, so that
# the tree builder gives them no tree of their own.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {![string match {[AB]_CLK} [[$pin getMTerm] getName]]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $pin [$net getName]]
        $pin disconnect
    }
}
puts "SRAM clock pins set aside: [llength $macro_clocks]"

# DEC_CLK TRUNK
# From the pin at the southwest corner north along the west side to the
# middle of the core, then east to the middle of the registers, in buf_16
# stages at most 600 um apart.
set clock_port [$block findBTerm dec_clk]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set trunk_x [expr {[$core xMin] + 10 * $microns}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set start_y [expr {max($port_y, [$core yMin])}]
set sink_x {}
foreach load [$clock_net getITerms] {
    lassign [$load getAvgXY] found x y
    lappend sink_x $x
}
set end_x [expr {([tcl::mathfunc::min {*}$sink_x] + [tcl::mathfunc::max {*}$sink_x]) / 2}]
set trunk_step [expr {600 * $microns}]

set points [list [list $trunk_x $start_y]]
foreach {from to} [list [list $trunk_x $start_y] [list $trunk_x $trunk_y] [list $trunk_x $trunk_y] [list $end_x $trunk_y]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    }
}

set sinks [$clock_net getITerms]
set driven $clock_net
set index 0
foreach point $points {
    set buffer [add_cell sg13g2_buf_16 "dec_clk_trunk_buffer_$index" {*}$point]
    [$buffer findITerm A] connect $driven
    set driven [odb::dbNet_create $block "dec_clk_trunk_$index"]
    [$buffer findITerm X] connect $driven
    incr index
}
foreach sink $sinks {
    $sink disconnect
    $sink connect $driven
}
set trunk_end [get_pins [[[$driven getFirstOutput] getInst] getName]/X]
puts [format "dec_clk trunk: %d buffers over %.0f um" [llength $points] \
    [expr {(abs($trunk_x - $port_x) + abs($trunk_y - $start_y) + abs($end_x - $trunk_x)) / double($microns)}]]
detailed_placement

# TREE BELOW THE TRUNK
# dec_clk is defined at the trunk's end while the tree is built, so that the
# builder leaves the trunk alone and still balances the clock gates' branches.
# IHP's fanout limit of 8 binds the clock nets too. With the tree's buffers
# 100 um apart, the segment buffers alone took the insertion delay past
# 2.7 ns, so they stand up to 400 um apart.
create_clock -name dec_clk -period [get_property [get_clocks dec_clk] period] $trunk_end
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 400 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# CLOCK FANOUT
# Where no branch of a compact tree reaches the buffer distance, the builder
# leaves its root driving every branch buffer, up to 32. Such a net is split
# into groups of at most 8 loads along its longer side, each group behind a
# buffer like the driver at the group's center.
proc split_clock_net {net} {
    set block [ord::get_db_block]
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            lassign [$pin getAvgXY] found x y
            lappend loads [list $pin $x $y]
        }
    }
    if {[llength $loads] <= 8 || [$net getFirstOutput] eq "NULL"} {
        return
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $along $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set master [[[$net getFirstOutput] getInst] getMaster]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $loads [expr {$group * [llength $loads] / $groups}] \
            [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
        set name "[$net getName]_split_$group"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block $name]
        foreach load $part {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
    }
    split_clock_net $net
}

foreach net [sta::find_all_clk_nets] {
    split_clock_net $net
}
detailed_placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer, so that it is clocked at the same
# depth as the registers.
proc tree_leaves {net} {
    set leaves {}
    set registers 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set output [$inst findITerm X]
        if {[string match *_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend leaves {*}[tree_leaves [$output getNet]]
        } elseif {[[$load getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
            incr registers
        }
    }
    if {$registers > 0 && [$net getFirstOutput] ne "NULL"} {
        lappend leaves [[$net getFirstOutput] getInst]
    }
    return $leaves
}

set clock_nets_before [dict create [$clock_net getName] $driven]
foreach entry $macro_clocks {
    lassign $entry pin net_name
    set root [expr {[dict exists $clock_nets_before $net_name] ? [dict get $clock_nets_before $net_name] : [$block findNet $net_name]}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set choices {}
    foreach leaf [tree_leaves $root] {
        set parent [[$leaf findITerm A] getNet]
        if {[llength [$parent getITerms]] > 8} continue
        lassign [[$leaf findITerm X] getAvgXY] found x y
        lappend choices [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf $parent]
    }
    if {[llength $choices] == 0} {
        error "no leaf of [$root getName] can take [[$pin getInst] getName]"
    }
    lassign [lindex [lsort -integer -index 0 $choices] 0] distance leaf parent
    set name "[[$pin getInst] getName]_clock"
    set buffer [add_cell [[$leaf getMaster] getName] "${name}_buffer" $pin_x $pin_y]
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    $pin connect $net
    puts [format "%s hangs beside leaf %s" [[$pin getInst] getName] [$leaf getName]]
}
detailed_placement

# FAR LEAVES
# Where a tree's registers are few and scattered, the builder can leave a
# leaf buffer far from the buffer that drives it. In run signoff_m6 a leaf
# south of survivor bank 2 was driven from 575 um north of it; its wire went
# round the macro, and its two registers were clocked 0.17 ns after every
# other sink (2.781 ns). A leaf whose input wire would run over 300 um moves
# to the nearest net that drives leaves at the same depth of the same tree
# and has room for one more load. Wire lengths count the way round a macro
# that lies between the two ends, since no vertical layer crosses a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc wire_length {x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$bottom < min($y0, $y1) || $top > max($y0, $y1)} continue
        if {$x0 <= $left || $x0 >= $right || $x1 <= $left || $x1 >= $right} continue
        set length [expr {$length + min(2 * (min($x0, $x1) - $left), 2 * ($right - max($x0, $x1)))}]
    }
    return $length
}

# Leaf buffers of the tree below a net, each with its depth and input net.
proc leaf_depths {net depth} {
    set leaves {}
    set registers 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set output [$inst findITerm X]
        if {[string match *_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend leaves {*}[leaf_depths [$output getNet] [expr {$depth + 1}]]
        } elseif {[[$load getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
            incr registers
        }
    }
    if {$registers > 0 && [$net getFirstOutput] ne "NULL" && $depth > 0} {
        set leaf [[$net getFirstOutput] getInst]
        lappend leaves [list $leaf $depth [[$leaf findITerm A] getNet]]
    }
    return $leaves
}

set roots [list $driven]
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}

# Registers on branch nets. The builder hangs a lone register straight on
# a branch net among its buffers, and the routing rule below then leaves
# that whole net at the default width. In run signoff_m6 two such nets ran
# from north of a survivor macro into the channel south of it: the one
# that fed the far leaf, and one whose register read_pending of bank 3 saw
# a clock slew of 214 ps against 150 at the typical corner. Each such
# register moves to the nearest leaf net of its tree with room for a load.
proc tree_nets {net} {
    set nets [list $net]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set output [$inst findITerm X]
        if {[string match *_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend nets {*}[tree_nets [$output getNet]]
        }
    }
    return $nets
}

proc register_loads {net} {
    set registers {}
    set buffers 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[string match *_buf_* [[$inst getMaster] getName]]} {
            incr buffers
        } elseif {[[$load getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
            lappend registers $load
        }
    }
    return [list $buffers $registers]
}

set moved 0
foreach root $roots {
    set nets [tree_nets $root]
    set leaf_nets {}
    foreach net $nets {
        lassign [register_loads $net] buffers registers
        if {$buffers == 0 && [llength $registers] > 0 && [$net getFirstOutput] ne "NULL"} {
            lappend leaf_nets $net
        }
    }
    foreach net $nets {
        lassign [register_loads $net] buffers registers
        if {$buffers == 0 || $net eq $root} continue
        foreach register $registers {
            lassign [$register getAvgXY] found x y
            set best ""
            foreach leaf_net $leaf_nets {
                if {[llength [$leaf_net getITerms]] > 8} continue
                lassign [[$leaf_net getFirstOutput] getAvgXY] found lx ly
                set length [wire_length $lx $ly $x $y]
                if {$best eq "" || $length < $best_length} {
                    set best $leaf_net
                    set best_length $length
                }
            }
            if {$best eq ""} continue
            $register disconnect
            $register connect $best
            incr moved
            puts [format "cts: register %s from branch %s to leaf net %s (%.0f um)" [[$register getInst] getName] \
                [$net getName] [$best getName] [expr {double($best_length) / $microns}]]
        }
    }
}
puts "cts: $moved registers moved from branch nets to leaf nets"

set far_limit [expr {300 * $microns}]
set moved 0
foreach root $roots {
    set leaves [leaf_depths $root 0]
    foreach entry $leaves {
        lassign $entry leaf depth parent
        lassign [[$leaf findITerm A] getAvgXY] found x y
        lassign [[$parent getFirstOutput] getAvgXY] found px py
        set length [wire_length $px $py $x $y]
        if {$length <= $far_limit} continue
        set best ""
        set best_length $length
        foreach other $leaves {
            lassign $other other_leaf other_depth net
            if {$other_depth != $depth || $net eq $parent || [llength [$net getITerms]] > 8} continue
            lassign [[$net getFirstOutput] getAvgXY] found nx ny
            set other_length [wire_length $nx $ny $x $y]
            if {$other_length < $best_length} {
                set best $net
                set best_length $other_length
            }
        }
        if {$best eq "" || $best_length > $length - 100 * $microns} continue
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $best
        incr moved
        puts [format "cts: leaf %s from %s (%.0f um) to %s (%.0f um)" [$leaf getName] \
            [$parent getName] [expr {double($length) / $microns}] [$best getName] [expr {double($best_length) / $microns}]]
    }
}
puts "cts: $moved far leaves moved"

# GATED BRANCHES
# The tree builder balances the branch below each clock gate on its own,
# and those branches came out early: in run signoff_m5 the trial engine's
# registers were clocked from 1.986 ns and the ungated registers from
# 2.396 to 2.597 ns, 0.611 ns of skew. Each gate whose registers come early
# gets buffers ahead of its clock pin, one at a time on the placement
# estimate, until its earliest register reaches the ungated earliest less
# 0.05 ns, while its latest stays 0.05 ns inside the ungated latest.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc branch_registers {net} {
    set registers {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set output [$inst findITerm X]
        if {[string match *_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend registers {*}[branch_registers [$output getNet]]
        } elseif {[[$load getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
            lappend registers [sta::find_pin [string map {\\ ""} [$inst getName]]/CLK]
        }
    }
    return $registers
}

proc clock_arrivals {pins} {
    sta::find_timing_cmd 1
    set arrivals {}
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            error "cts: no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
    set registers [branch_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] == 0} continue
    dict set gates [$inst getName] $registers
    foreach pin $registers {
        dict set gated [get_full_name $pin] 1
    }
}
set ungated {}
foreach pin [all_registers -clock dec_clk -edge_triggered -clock_pins] {
    if {![dict exists $gated [get_full_name $pin]]} {
        lappend ungated $pin
    }
}
lassign [clock_arrivals $ungated] ungated_first ungated_last
puts [format "cts: %d ungated registers clocked from %.3f to %.3f ns" [llength $ungated] $ungated_first $ungated_last]

# DELAY CHAIN OF THE REGISTER TREE
# The builder puts the ungated registers' tree behind a chain of delay
# buffers, to meet the gated branches on its own estimate. Routed and
# extracted, that chain was one buffer too long: in run clock_m7 the ungated
# registers were clocked from 2.377 to 2.638 ns and the gated ones from
# 2.207 to 2.543 ns, so the insertion delay was the ungated latest. Buffers
# come off the chain's end, one at a time, while the ungated latest stays
# at or above the latest gated register.
set gated_last 0.0
dict for {name registers} $gates {
    lassign [clock_arrivals $registers] first last
    set gated_last [expr {max($gated_last, $last)}]
}

proc delay_chain {net} {
    set chain {}
    while {1} {
        set next ""
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match delaybuf_* [[$load getInst] getName]]} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} {
            return $chain
        }
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
}

set chain [delay_chain $driven]
set removed 0
while {[llength $chain] > 0} {
    set buffer [lindex $chain end]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    estimate_parasitics -placement
    lassign [clock_arrivals $ungated] first last
    if {$last < $gated_last} {
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        estimate_parasitics -placement
        break
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set chain [lrange $chain 0 end-1]
    set ungated_first $first
    set ungated_last $last
    incr removed
}
puts [format "cts: %d of %d delay buffers taken off the register tree, ungated registers now %.3f to %.3f ns, gated latest %.3f ns" \
    $removed [expr {$removed + [llength $chain]}] $ungated_first $ungated_last $gated_last]

set delay_count 0
dict for {name registers} $gates {
    set gate [$block findInst $name]
    lassign [clock_arrivals $registers] first last
    set before $first
    set added 0
    while {$first < $ungated_first - 0.05 && $added < 8} {
        set clock_pin [$gate findITerm CLK]
        set source [$clock_pin getNet]
        lassign [$clock_pin getAvgXY] found x y
        set buffer [add_cell sg13g2_buf_2 "clock_delay_[incr delay_count]" $x $y]
        set net [odb::dbNet_create $block "[$buffer getName]_net"]
        $clock_pin disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        $clock_pin connect $net
        estimate_parasitics -placement
        lassign [clock_arrivals $registers] new_first new_last
        if {$new_last > $ungated_last - 0.05} {
            # Undo the last buffer: it took the branch past the ungated latest.
            $clock_pin disconnect
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            $clock_pin connect $source
            estimate_parasitics -placement
            break
        }
        set first $new_first
        set last $new_last
        incr added
    }
    puts [format "cts: gate %s, %d registers, earliest %.3f -> %.3f ns, latest %.3f ns, %d buffers" \
        $name [llength $registers] $before $first $last $added]
}
detailed_placement

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

# Hold is repaired with scan_en and test_mode free, so that the shift paths
# along the chains are repaired too. A margin of 0.06 ns left SRAM address
# pins 0.11 ns short once the routes were extracted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement

# CLOCK ROUTING RULE
# The trunk and the tree route at twice the width and spacing of their
# layers. Leaf nets keep the default rule, because they run among the
# registers' pins and the doubled width took their antenna ratio past the
# limit.
set widths {}
set spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend widths [$layer getName] [expr {2.0 * [$layer getWidth] / $microns}]
    lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $microns}]
}
create_ndr -name clock_double -width $widths -spacing $spacings
assign_ndr -ndr clock_double -all_clocks
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach load [$net getITerms] {
        if {![$load isInputSignal] && [[$load getMTerm] getSigType] ne "CLOCK"} continue
        set master [[$load getInst] getMaster]
        if {![string match *_buf_* [$master getName]] && [[$load getInst] findITerm GCLK] eq "NULL"} {
            $net setNonDefaultRule NULL
            break
        }
    }
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_WORK)/cts.odb
