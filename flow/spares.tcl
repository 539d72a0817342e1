source flow/setup.tcl
load_stage gplace
write_stage spares
