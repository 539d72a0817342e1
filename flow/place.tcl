source flow/setup.tcl
load_stage spares
read_constraints
set report_dir [stage_dir place]
set_dont_use $synth_dont_use
routing_setup

# OUTPUT BUFFERS AT THEIR PINS
# Global placement can leave an output port's buffer beside its register, hundreds of um from the pin.
# The port then sees the slew of that wire, which the hand-off Liberty model does not follow at large
# loads. Such a buffer is moved to the edge of the core nearest its pin, and repair buffers the wire
# from the register instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set buffer [$driver getInst]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $output_buffer_distance * $dbu} {
        continue
    }
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($pin_x, [$core xMin] + $width), [$core xMax] - 2 * $width)}]
    set y [expr {min(max($pin_y, [$core yMin] + $height), [$core yMax] - 2 * $height)}]
    $buffer setLocation $x $y
    incr moved
}
puts "output buffers moved to their pins: $moved"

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
