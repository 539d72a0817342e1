source flow/setup.tcl
load_stage pdn
read_constraints
set report_dir [stage_dir place]
set_dont_use $synth_dont_use
routing_setup

# PORT BUFFERS AND TIE CELLS
buffer_ports -inputs -outputs
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# GLOBAL PLACEMENT
set placement_options [list -density $place_density]
if {$timing_driven} {
    lappend placement_options -timing_driven
}
if {$routability_driven} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement
source flow/report.tcl
write_stage place
