source flow/setup.tcl
source flow/route_settings.tcl
fconfigure stdout -buffering line
set mode $::env(ECO_MODE)
set from_stage $::env(ECO_FROM)
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco_$mode"}]
load_stage $from_stage
set ::clock_tree_built 1

# Constraints as in the release passes: the functional pass frees the shift enable, the others read
# their own mode's constraints as sign-off does.
if {$mode eq "func"} {
    read_constraints
} else {
    read_sdc constraints/$mode.sdc
    check_clocks constraints/$mode.sdc
    source $platform_dir/setRC.tcl
}
set report_dir [stage_dir $eco_stage]
set hold_margin 0.08
set setup_margin 0.1
set_dont_use $synth_dont_use
routing_setup

set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $build_dir/$from_stage/$design.$corner.spef
}

# ECO SCOPE
# Only the change may be repaired: the nets that new cells drive, and the new cells themselves. Every
# start cell (but the rewired registers, whose data input is new) and every other signal net is held,
# so that no start cell is resized or moved and no other net is rerouted.
proc read_names {path} {
    set names [dict create]
    set channel [open $path]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $channel
    return $names
}
set start_names [read_names $build_dir/patch/start_cells.txt]
set rewired_names [read_names $build_dir/patch/rewired_cells.txt]
set scope_nets [dict create]
set held_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name]} {
        if {![dict exists $rewired_names $name]} {
            $inst setDoNotTouch 1
            incr held_cells
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set scope_nets [$net getName] 1
        }
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {![dict exists $scope_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "eco: [dict size $scope_nets] nets in scope, $held_cells cells and $held_nets nets held"

# Fanout is counted here on the nets in scope: sta::max_fanout_violation_count crashes on this
# database (signal 11 in CheckFanouts).
proc fanout_violations {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $::scope_nets [$net getName]]} {
            continue
        }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $::max_fanout} {
            incr count
        }
    }
    return $count
}
set max_fanout 8

proc slack_summary {label} {
    set fanouts [fanout_violations]
    set violated [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] + $fanouts > 0}]
    puts "$label: [sta::max_capacitance_violation_count] capacitance, [sta::max_slew_violation_count] slew and\
 $fanouts fanout violations"
    foreach scene $::corners {
        set setup [sta::worst_slack -max -scene $scene]
        set hold [sta::worst_slack -min -scene $scene]
        puts [format "%s %s: setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $label $scene $setup \
            [sta::total_negative_slack -max -scene $scene] $hold [sta::total_negative_slack -min -scene $scene]]
        if {$setup < $::setup_margin || $hold < $::hold_margin} {
            set violated 1
        }
    }
    return $violated
}

proc release_holds {} {
    foreach inst [[ord::get_db_block] getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [[ord::get_db_block] getNets] {
        $net setDoNotTouch 0
    }
}

# EXTRACTED TIMING
foreach scene $corners {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
        -scenes $scene > $report_dir/before_setup_$scene.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
        -scenes $scene > $report_dir/before_hold_$scene.rpt
}
if {![slack_summary "before repair"]} {
    puts "eco: nothing to repair in $mode"
    release_holds
    write_stage $eco_stage
    exit
}

# REPAIR
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin

# Start cells stay locked through legalization
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# WIRES OF TOUCHED NETS
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        continue
    }
    if {[dict exists $start_names $name]} {
        error "start cell $name was changed by the repair"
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
slack_summary "after repair, before routing"
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
release_holds

# ROUTE
filler_placement $filler_cells
global_connect
check_supplies
set route_options [list -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
set round 0
while {[check_antennas -report_file $report_dir/antennas_$round.rpt] > 0 && $round < 3} {
    incr round
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
        }
    }
    repair_antennas -iterations 1 -ratio_margin 10
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$route_options
}
set antenna_violations [check_antennas -report_file $report_dir/antennas.rpt]
puts "eco: nets breaking the antenna rule: $antenna_violations"
if {![design_is_routed]} {
    error "the design has unrouted nets after the repair"
}
if {$antenna_violations > 0} {
    error "$antenna_violations nets break the antenna rule after the repair"
}

write_stage $eco_stage
