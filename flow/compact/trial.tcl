# TRIAL GLOBAL ROUTE OF THE PLACEMENT
# The placed database is routed globally with the route stage's layers and
# adjustments, before any clock tree, to judge the outline: usage and
# overflow per layer, the congestion report, slow-corner slack on the
# global routes, and pictures of the congestion near the survivor bank gap
# and the shuffle core. It writes no stage database.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 4

source $flow_dir/corners.tcl
set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "place"}]
read_db $::env(FLOW_WORK)/$stage.odb
read_sdc constraints/func.sdc
corner_rc
set work $::env(FLOW_WORK)/trial_$stage
file mkdir $work

# As in route.tcl.
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $work/congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators
report_design_area
write_guides $work/route.guide
write_db $work/trial.odb
