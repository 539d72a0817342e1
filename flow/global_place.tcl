source flow/setup.tcl
load_stage pdn
read_constraints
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
write_stage gplace
