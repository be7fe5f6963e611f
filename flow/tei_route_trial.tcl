set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/tei_route.tcl
set_thread_count 8

# ROUTE TRIAL ON THE SIGNED DATABASE OF RELEASE 1.0
# Four nets lose their wires, as the ECO's nets will: a data input, an
# output register's next state, a scan link of chain 7 and a clock leaf
# with the double-width rule. Every other net is held.
read_db $::env(FLOW_WORK)/eco.odb
set block [ord::get_db_block]

proc pin_net {pattern pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "tei: [llength $found] instances match $pattern"
    }
    return [[[lindex $found 0] findITerm $pin] getNet]
}

set touched {}
foreach {pattern pin} {
    {u_output/ts_data\\\[7\\\]$_DFFE_PN0P_} D
    {u_registers/apb_prdata\\\[11\\\]$_DFF*} D
    {u_registers/ctrl_hold\\\[6\\\]$_DFFE_PP_} SCD
} {
    set net [pin_net $pattern $pin]
    dict set touched [$net getName] $net
}
set leaf [$block findNet clknet_leaf_4_dec_clk_trunk_4]
dict set touched [$leaf getName] $leaf
foreach net [dict values $touched] {
    puts "tei: trial net [$net getName], [llength [$net getITerms]] pins, rule [$net getNonDefaultRule]"
    odb::dbWire_destroy [$net getWire]
}

set held [hold_nets $touched [block_patches]]
clear_access_points
detailed_route -output_drc $::env(FLOW_WORK)/trial_drc.rpt -droute_end_iter 24 -verbose 1
release_nets $held

foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
        error "tei: trial net [$net getName] has no wire after the route"
    }
}
write_db $::env(FLOW_WORK)/trial.odb
