source flow/setup.tcl
source flow/route_settings.tcl
set from_stage $::env(ECO_FROM)
load_stage $from_stage
set ::clock_tree_built 1
read_constraints
set report_dir [stage_dir eco_clock]
routing_setup

set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $build_dir/$from_stage/$design.$corner.spef
}
sta::worst_slack_cmd max

# LATE SINKS
# Insertion is the mean of the early and late arrival at an unskewed register, as the clock report
# takes it, and must stay within 2.7 ns at the slow corner. The fanout buffer above each leaf that
# feeds a sink within 10 ps of the limit is taken from 8x to 16x drive, which speeds its own stage and
# the slew into its leaves. Its input load adds little to the branch above it.
set insertion_limit 2.7
set insertion_target [expr {$insertion_limit - 0.010}]
set weak_buffer sg13g2_buf_8
set strong_buffer sg13g2_buf_16

proc pin_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ (\\S+) \\S+ $clock \\^ \\(clock prop\\)" [$path tag] -> scene]} {
                dict lappend times $scene [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    return [dict map {scene values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
    }]
}

proc driver_cell {pin} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# Worst insertion, and the fanout buffers above the leaves of the sinks over the target
proc late_parents {} {
    set worst 0.0
    set parents {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
            continue
        }
        set arrival [pin_arrival $pin clk_core]
        if {![dict exists $arrival slow]} {
            continue
        }
        set time [dict get $arrival slow]
        set worst [expr {max($worst, $time)}]
        if {$time > $::insertion_target} {
            set leaf [driver_cell $pin]
            set parent [driver_cell [get_pins -of_objects $leaf -filter "direction == input"]]
            dict set parents [get_full_name $parent] 1
        }
    }
    return [list $worst [dict keys $parents]]
}

proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# RESIZE
remove_fillers
set before [instance_states]
global_route -start_incremental
set resized {}
for {set round 1} {$round <= 3} {incr round} {
    lassign [late_parents] worst parents
    puts [format "eco clock: round %d, worst insertion %.3f ns, %d fanout buffers above the target" \
        $round $worst [llength $parents]]
    set changed 0
    foreach name $parents {
        set cell [get_cells $name]
        if {[get_property $cell ref_name] ne $weak_buffer} {
            continue
        }
        replace_cell $cell $strong_buffer
        lappend resized $name
        incr changed
    }
    if {$changed == 0} {
        break
    }
    sta::worst_slack_cmd max
}
lassign [late_parents] worst parents
puts [format "eco clock: %d buffers resized, worst insertion %.3f ns before routing" [llength $resized] $worst]
foreach name $resized {
    puts "eco clock: $name $strong_buffer"
}
if {$worst > $insertion_limit} {
    error [format "worst insertion %.3f ns stays over %.1f ns" $worst $insertion_limit]
}

# LEGALIZE
# Only the resized buffers may move
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# WIRES OF TOUCHED NETS
set after [instance_states]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco clock: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# ROUTE
filler_placement $filler_cells
global_connect
check_supplies
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/antennas.rpt]
if {![design_is_routed]} {
    error "the design has unrouted nets after the clock pass"
}
if {$antenna_violations > 0} {
    error "$antenna_violations nets break the antenna rule after the clock pass"
}

write_stage eco_clock
