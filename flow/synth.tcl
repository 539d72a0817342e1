yosys -import
source flow/settings.tcl

set out_dir $build_dir/synth
file mkdir $out_dir
set cell_lib $platform_dir/lib/sg13g2_stdcell_$cell_corner(slow).lib

# READ
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach master $macro_masters {
    read_liberty -overwrite -setattr liberty_cell -lib $sram_dir/lib/${master}_$macro_corner(slow).lib
}
if {[llength $rtl_files] == 0} {
    error "no RTL found"
}
set define_args {}
foreach define $rtl_defines {
    lappend define_args -D $define
}
read_slang -D SYNTHESIS {*}$define_args --keep-hierarchy --ignore-assertions --top $design -G MODES=$modes {*}$rtl_files
hierarchy -check -top $design

# ELABORATE AND FLATTEN
scratchpad -set flatten.separator /
flatten

# KEPT REGISTERS
# The design is flattened first, so that the copies are found by their flattened names. Their width
# is read from the RTL here and compared with what survives mapping.
set declared_copies 0
foreach pattern $keep_registers {
    tee -q -o $out_dir/keep.il dump w:$pattern
    set dump_file [open $out_dir/keep.il]
    foreach line [split [read $dump_file] \n] {
        if {[regexp {^\s*wire\s+(.*)$} $line -> fields]} {
            incr declared_copies [expr {[regexp {width (\d+)} $fields -> width] ? $width : 1}]
        }
    }
    close $dump_file
    setattr -set keep 1 w:$pattern %ci1:+\[Q\] w:* %d
}
file delete $out_dir/keep.il

synth -top $design -flatten -booth -noabc

# Registers take the name of the net they drive, so that they keep their RTL names
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean

# MAP
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $out_dir/abc.constr -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORT AND WRITE
tee -o $out_dir/check.rpt check -assert -mapped
tee -o $out_dir/stat.rpt stat -liberty $cell_lib

set copies {}
foreach pattern $keep_registers {
    tee -q -o $out_dir/copies.rpt select -list c:${pattern}_reg
    set list_file [open $out_dir/copies.rpt]
    lappend copies {*}[string trim [read $list_file]]
    close $list_file
}
set report [open $out_dir/copies.rpt w]
puts $report "kept registers: [llength $copies] of $declared_copies declared"
foreach copy [lsort $copies] {
    puts $report "  $copy"
}
close $report
if {$declared_copies == 0 || [llength $copies] != $declared_copies} {
    error "[llength $copies] of $declared_copies kept registers ($keep_registers) survive synthesis"
}
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
