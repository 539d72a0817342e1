source flow/setup.tcl
load_stage spares
read_constraints
set report_dir [stage_dir place]
set_dont_use $synth_dont_use
routing_setup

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
