set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 4

source $flow_dir/corners.tcl
read_db $::env(FLOW_WORK)/results/ihp-sg13g2/glasswort_fec/base/1_synth.odb
read_sdc constraints/func.sdc
corner_rc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NETLIST
# Synthesis leaves one tie cell for all constants, and each load gets its own.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# ABC's buffers are removed, and repair_design buffers again after placement.
remove_buffers
check_setup

# AREA AFTER SCAN REPLACEMENT
# Each flip-flop is counted at the area of the scan flip-flop that scan.tcl
# puts in its place.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regsub {^sg13g2_(dfrbpq?_[12])$} [$master getName] {sg13g2_s\1} scan_name]} {
        set scan_master [$db findMaster $scan_name]
        set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The core height is solved so that the die, margins included, keeps the
# outline ratio. Both sides are then snapped to the row and site grid.
set site_width 0.48
set row_height 3.78
lassign $core_margin margin_x margin_y
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set k [expr {2.0 * ($outline_ratio * $margin_y - $margin_x)}]
set core_height [expr {(-$k + sqrt($k * $k + 4.0 * $outline_ratio * $core_area)) / (2.0 * $outline_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "sized core %.2f x %.2f um at %.0f %%" $core_width $core_height [expr {100.0 * $core_utilization}]]

# The outline is fixed from the RTL freeze on. A later netlist keeps it, and
# the starting utilization it gives is printed.
lassign $frozen_core core_width core_height
puts [format "frozen core %.2f x %.2f um, starting utilization %.2f %%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

puts [format "cells %.0f um2 with %d flip-flops as scan, macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, ratio %.3f" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

# MACROS
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

set survivor_banks {}
set wide_memories {}
set codeword_memories {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_64x64_c2_bm_bist { lappend survivor_banks [$inst getName] }
        RM_IHPSG13_1P_256x64_c2_bm_bist { lappend wide_memories [$inst getName] }
        RM_IHPSG13_1P_256x32_c2_bm_bist { lappend codeword_memories [$inst getName] }
    }
}
set survivor_banks [lsort -dictionary $survivor_banks]
set reliability_memory [lsearch -all -inline $wide_memories *reliab*]
set deinterleaver_memory [lsearch -all -inline $wide_memories *deinterleav*]
if {[llength $survivor_banks] != 4 || [llength $reliability_memory] != 1
    || [llength $deinterleaver_memory] != 1 || [llength $codeword_memories] != 1} {
    error "expected four survivor banks, the reliability, deinterleaver and codeword memories;\
        found $survivor_banks, $wide_memories, $codeword_memories"
}
set codeword_memory [lindex $codeword_memories 0]

set bank_master [[$block findInst [lindex $survivor_banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set wide_master [[$block findInst $reliability_memory] getMaster]
set wide_width [expr {double([$wide_master getWidth]) / $dbu}]
set wide_height [expr {double([$wide_master getHeight]) / $dbu}]
set codeword_master [[$block findInst $codeword_memory] getMaster]
set codeword_width [expr {double([$codeword_master getWidth]) / $dbu}]
set codeword_height [expr {double([$codeword_master getHeight]) / $dbu}]

# survivor band, lower banks facing north and upper banks facing south
set band_left [expr {$core_left + $clock_corner}]
set band_right [expr {$core_right - $bank_width}]
set bank_gap [expr {$band_right - $band_left - $bank_width}]
if {$bank_gap < $minimum_bank_gap} {
    error [format "survivor bank gap %.1f um is under %.1f um: rearrange the rows" $bank_gap $minimum_bank_gap]
}
set upper_bottom [expr {$core_bottom + $bank_height + $survivor_channel}]
place_macro -macro_name [lindex $survivor_banks 0] -location [list $band_left $core_bottom] -orientation MX -exact
place_macro -macro_name [lindex $survivor_banks 1] -location [list $band_right $core_bottom] -orientation MX -exact
place_macro -macro_name [lindex $survivor_banks 2] -location [list $band_left $upper_bottom] -orientation R0 -exact
place_macro -macro_name [lindex $survivor_banks 3] -location [list $band_right $upper_bottom] -orientation R0 -exact

# north row, pins facing south
set north_bottom [expr {$core_top - $wide_height}]
set apb_gap [expr {$core_width - 2 * $wide_width}]
if {$apb_gap < $minimum_apb_gap} {
    error [format "APB gap %.1f um is under %.1f um: rearrange the rows" $apb_gap $minimum_apb_gap]
}
place_macro -macro_name $reliability_memory -location [list $core_left $north_bottom] -orientation R0 -exact
place_macro -macro_name $deinterleaver_memory -location [list [expr {$core_right - $wide_width}] $north_bottom] -orientation R0 -exact

# codeword memory on the east edge, halfway up the RS decoder's band
set band_top [expr {$upper_bottom + $bank_height}]
set codeword_bottom [expr {round(($band_top + $north_bottom - $codeword_height) / 2.0 / 0.005) * 0.005}]
place_macro -macro_name $codeword_memory -location [list [expr {$core_right - $codeword_width}] $codeword_bottom] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "%-50s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# KEEP-OUTS
# Rows under the macros and their halos are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gap between the survivor banks carries the decision bus and the decoded
# bits to the channel, so global placement keeps its logic out of it.
set gap_left [expr {$band_left + $bank_width + $macro_halo}]
set gap_right [expr {$band_right - $macro_halo}]
if {$gap_right > $gap_left} {
    create_blockage -region [list $gap_left $core_bottom $gap_right $band_top] -soft
}

# PINS
set sym_pins [get_ports {sym_i[*] sym_q[*] sym_valid sym_ready}]
set ts_pins [get_ports {ts_data[*] ts_valid ts_start ts_error ts_ready}]
set apb_pins [get_ports {apb_* irq pclk presetn}]
set clock_pins [get_ports {dec_clk dec_rst_n}]
set test_pins [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]

set west_low [expr {$band_top + $macro_halo}]
set west_high [expr {$north_bottom - $macro_halo}]
set_io_pin_constraint -pin_names $sym_pins -region [format "left:%.2f-%.2f" $west_low $west_high]

set east_low [expr {$band_top + $macro_halo}]
set east_high [expr {$codeword_bottom - $macro_halo}]
set_io_pin_constraint -pin_names $ts_pins -region [format "right:%.2f-%.2f" $east_low $east_high]

set north_left [expr {$core_left + $wide_width + $macro_halo / 2}]
set north_right [expr {$core_right - $wide_width - $macro_halo / 2}]
set_io_pin_constraint -pin_names $apb_pins -region [format "top:%.2f-%.2f" $north_left $north_right]

# dec_clk enters at the corner, next to the chip's clock generator
set_io_pin_constraint -pin_names $clock_pins -region [format "left:%.2f-%.2f" $core_bottom [expr {$core_bottom + 20.0}]]
set_io_pin_constraint -pin_names $test_pins -region [format "left:%.2f-%.2f" [expr {$core_bottom + 20.0}] [expr {$band_top - $macro_halo}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0 -min_distance 1.0

write_db $::env(FLOW_WORK)/floorplan.odb
