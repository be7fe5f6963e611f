# PLACEMENT OF THE COMPACT DERIVATIVE
# The second half of release 1.0's placement stage (flow/place.tcl) on the
# global placement of gplace.tcl: repair and detailed placement.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 4

source $flow_dir/corners.tcl
read_db $::env(FLOW_WORK)/gplace.odb
read_sdc constraints/func.sdc
corner_rc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
estimate_parasitics -placement

# REPAIR
# Case analysis holds scan_en and test_mode in both modes, and repair_design
# leaves a constant net alone. They are freed while it runs, so the scan
# enable gets its buffer tree, and held again for timing. The SRAM inputs
# allow 0.6 ns of slew and their outputs 64 fF, and the margins keep the
# data nets that cross the survivor band under both once routed.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -match_cell_footprint -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "timing setup is incomplete"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net is not connected throughout"
    }
}

# REPORTS
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

write_db $::env(FLOW_WORK)/place.odb
