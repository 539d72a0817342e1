# Setup timing of a final database by class at the slow corner, at the clk_core period of
# CORE_PERIOD_NS, with the functional constraints' derates and uncertainty and the flow's extraction.
#
#   CORE_PERIOD_NS=7.5 STAGE=final GRADE_REPORT=FILE openroad -exit scripts/grade_timing.tcl
#
# A class is a pair of start and end registers with their bit and generate indices replaced by *, so
# that every bit of one register group falls into one class. The report gives each class with its
# worst slack and endpoint count, then the macro read paths with the earlier macro clock that each
# would need to reach zero slack, and the paths into macro inputs.
source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set report_file [expr {[info exists ::env(GRADE_REPORT)] ? $::env(GRADE_REPORT) : "$build_dir/$stage/grade_timing.rpt"}]
set slack_limit [expr {[info exists ::env(GRADE_SLACK_LIMIT)] ? $::env(GRADE_SLACK_LIMIT) : 1.5}]
set path_limit 20000

load_stage $stage
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    set spef $build_dir/$stage/$design.$corner.spef
    if {![file exists $spef]} {
        error "no extraction $spef"
    }
    read_spef -corner $corner $spef
}

proc class_name {pin} {
    set name [get_full_name $pin]
    # A port stays a port; a register pin becomes its instance, less the pin
    if {[string first / $name] >= 0} {
        set name [file dirname $name]
    }
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {_reg$} $name {} name
    return $name
}

set channel [open $report_file w]
puts $channel "clk_core period $::env(CORE_PERIOD_NS) ns, corner slow, stage $stage, classes under +$slack_limit ns"

# REGISTER CLASSES
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $path_limit -endpoint_path_count 1 \
    -slack_max $slack_limit]
if {[llength $paths] >= $path_limit} {
    error "more than $path_limit endpoints under +$slack_limit ns; lower GRADE_SLACK_LIMIT"
}
array set worst {}
array set count {}
array set example {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class "[class_name $start] -> [class_name $end]"
    set slack [get_property $path slack]
    incr count($class)
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "[get_full_name $start] -> [get_full_name $end]"
    }
}
set rows {}
foreach class [array names worst] {
    lappend rows [list $worst($class) $count($class) $class $example($class)]
}
set rows [lsort -real -index 0 $rows]
puts $channel "\nCLASSES ([llength $rows], [llength $paths] endpoints)"
puts $channel [format "%-9s %-6s %s" slack ends class]
foreach row $rows {
    lassign $row slack ends class path
    puts $channel [format "%+9.3f %-6d %s" $slack $ends $class]
    puts $channel [format "%16s worst %s" "" $path]
}

# NAMED CLASSES
# The class report above keeps each endpoint's worst path only, so a class that ends where a worse one
# ends is timed here by its own start and end points
proc data_pins {patterns} {
    return [get_pins -quiet -of_objects [get_cells -quiet $patterns] -filter "lib_pin_name == D"]
}
proc named {channel label args} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        error "no timed path for the class $label"
    }
    set path [lindex $paths 0]
    puts $channel [format "%+9.3f %-52s %s -> %s" [get_property $path slack] $label \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set lanes [expr {2 * $modes}]
set lane_cells {}
set resyn_cells {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend lane_cells "u_projection/g_lane\[$lane\].u_lane/*"
    lappend resyn_cells "u_resynthesis/g_lane\[$lane\].u_lane/*"
}
puts $channel "\nNAMED CLASSES"
named $channel "projection lane multiply (slice_q, coefficient_q)" -from [get_cells -quiet [concat \
    [lmap c $lane_cells {string map {* slice_q*} $c}] [lmap c $lane_cells {string map {* coefficient_q*} $c}]]] \
    -to [data_pins [lmap c $lane_cells {string map {* product_q*} $c}]]
named $channel "projection lane accumulate" -to [data_pins [lmap c $lane_cells {string map {* accumulator*} $c}]]
named $channel "resynthesis lanes" -to [data_pins $resyn_cells]
named $channel "resynthesis tree" -to [data_pins u_resynthesis/tree*]
named $channel "amplitude register" -to [data_pins u_projection/amplitude*]
named $channel "mode filter operands" -to [data_pins {u_mode_filter/operand_re* u_mode_filter/operand_im*}]
named $channel "gain registers" -to [data_pins {u_mode_filter/gain_re* u_mode_filter/gain_im*}]
named $channel "kick data" -to [data_pins u_kick_output/kick_data*]

# MACRO READS
# Slack of the reads from each macro, and the extra earliness of its clock that would bring the read
# to zero (none where it meets)
set macros [lsort [dict keys $macro_origins]]
puts $channel "\nMACRO READS"
puts $channel [format "%-24s %-9s %-12s %s" macro slack "more offset" "worst path"]
foreach macro $macros {
    set read [find_timing_paths -path_delay max -corner slow -from [get_cells $macro] -group_path_count 1]
    if {[llength $read] == 0} {
        error "no timed read from $macro"
    }
    set path [lindex $read 0]
    set slack [get_property $path slack]
    set more [expr {$slack < 0 ? [format "%.3f ns" [expr {-$slack}]] : "none"}]
    puts $channel [format "%-24s %+9.3f %-12s %s -> %s" $macro $slack $more \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# INTO THE MACROS
puts $channel "\nINTO THE MACROS (setup at the macro input pins)"
foreach macro $macros {
    set pins [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set write [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1]
    if {[llength $write] == 0} {
        error "no timed path into $macro"
    }
    set path [lindex $write 0]
    puts $channel [format "%-24s %+9.3f %s -> %s" $macro [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
puts "grade timing: [llength $rows] classes, report $report_file"
