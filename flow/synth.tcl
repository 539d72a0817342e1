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
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design -G MODES=$modes {*}$rtl_files
hierarchy -check -top $design

# ELABORATE AND FLATTEN
scratchpad -set flatten.separator /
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
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
