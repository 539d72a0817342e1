source flow/setup.tcl
load_netlist $build_dir/synth/$design.v
read_constraints
set out_dir [stage_dir scan]

# Synthesis buffers are rebuilt by repair_design after placement
remove_buffers

# REPLACE FLOPS
set_dont_use $scan_dont_use
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# Every scan flop takes the shift enable now; scan data inputs stay open until the chains are stitched
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_cell} {
        [$inst findITerm SCE] connect $enable
    }
}

# COUNT
set cells 0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    if {[$master getName] eq $scan_cell} {
        incr flops
    }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set report [open $out_dir/cells.rpt w]
puts $report [format "cells %d\ncell_area_um2 %.1f\nscan_flops %d" $cells $cell_area $flops]
close $report
puts [format "scan netlist: %d cells, %.1f um2, %d scan flip-flops" $cells $cell_area $flops]

write_stage scan
