source flow/settings.tcl
read_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
