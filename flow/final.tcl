source flow/setup.tcl
source flow/route_settings.tcl
load_stage $::env(FINAL_FROM)
set ::clock_tree_built 1
read_constraints
set final_dir [stage_dir final]

# DATABASE AND NETLISTS
# Written before extraction, which drops the router's patch shapes from the database.
global_connect
check_supplies
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
source flow/rc_corners.tcl
write_corner_spefs $final_dir/$design

# The extraction rules are typical, so the typical corner of the hand-off views takes them unscaled
file copy -force $final_dir/$design.spef $final_dir/$design.typ.spef
foreach corner $corners {
    read_spef -corner $corner $final_dir/$design.$corner.spef
}

# REPORTS
set report_dir $final_dir
source flow/report.tcl
set summary [open $final_dir/corners.rpt w]
foreach scene $corners {
    set line [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    puts $summary $line
    puts $line
}
close $summary
