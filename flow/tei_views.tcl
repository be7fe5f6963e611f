# One mode and one corner a session. With several corners loaded the
# written model takes the slow corner's delays for the fast one, and a
# model holds the case analysis of one mode only.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set views $::env(FLOW_WORK)/views_1.1
set work $::env(FLOW_WORK)/views_1.1_work
file mkdir $views $work

read_db $::env(FLOW_WORK)/$stage.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_names $corner].lib
}

# CONSTRAINTS WITHOUT PORT DRIVERS
# The model would otherwise count the assumed buf_4 into every input arc,
# and the top level adds its own driver.
set ::clock_tree_built 1
set source [open constraints/$mode.sdc]
set view_constraints $work/glasswort_fec_${mode}_$corner.sdc
set constraints [open $view_constraints w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_sdc $view_constraints
read_spef $::env(FLOW_WORK)/${stage}_$corner.spef

# TIMING MODEL
set library glasswort_fec_${mode}_$corner
write_timing_model -library_name $library $work/$library.lib

# SUPPLY PINS AND SYNTAX
# The writer gives the supplies as signal inputs and leaves the area line
# without its semicolon, so the model is rewritten with pg_pin groups and
# read back strictly. The openroad wrapper puts the system Python first on
# PATH, so VIEW_PYTHON names the Python that carries liberty-parser.
set power {}
set ground {}
foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
        POWER {lappend power [$bterm getName]}
        GROUND {lappend ground [$bterm getName]}
    }
}
exec $::env(VIEW_PYTHON) scripts/liberty_fix.py fix $work/$library.lib $views/$library.lib \
    --power {*}$power --ground {*}$ground >@ stdout 2>@ stderr

# PARASITICS
if {$mode eq "func"} {
    file copy -force $::env(FLOW_WORK)/${stage}_$corner.spef $views/glasswort_fec_$corner.spef
}

# ABSTRACT, NETLIST, LAYOUT AND CONSTRAINTS
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/glasswort_fec.lef
    file copy -force $::env(FLOW_WORK)/$stage.v $views/glasswort_fec.v
    file copy -force $::env(FLOW_WORK)/$stage.gds $views/glasswort_fec.gds
    file copy -force constraints/func.sdc $views/glasswort_fec_func.sdc
    file copy -force constraints/shift.sdc $views/glasswort_fec_shift.sdc
}
