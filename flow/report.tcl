set corner_option [list -scenes $report_corner]

# TIMING
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 {*}$corner_option > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 {*}$corner_option > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 500 -slack_max 0 -sort_by_slack -format end {*}$corner_option \
    > $report_dir/failing_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators {*}$corner_option > $report_dir/electrical.rpt

# SUMMARY
set cells 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set summary [open $report_dir/summary.rpt w]
foreach line [list \
        [format "cells %d" $cells] \
        [format "cell_area_um2 %.1f" $cell_area] \
        [format "setup_wns_ns %.3f" [sta::worst_slack -max -scene $report_corner]] \
        [format "setup_tns_ns %.3f" [sta::total_negative_slack -max -scene $report_corner]] \
        [format "hold_wns_ns %.3f" [sta::worst_slack -min -scene $report_corner]]] {
    puts $summary $line
    puts $line
}
close $summary
report_design_area
