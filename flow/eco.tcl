source flow/setup.tcl
source flow/route_settings.tcl
set mode $::env(ECO_MODE)
set from_stage $::env(ECO_FROM)
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco_$mode"}]
load_stage $from_stage
set ::clock_tree_built 1

# The flow's own reading of the constraints frees the shift enable for functional repair. The shift
# pass reads shift.sdc as sign-off does, with the enable held high.
if {$mode eq "func"} {
    read_constraints
} else {
    read_sdc constraints/$mode.sdc
    check_clocks constraints/$mode.sdc
    source $platform_dir/setRC.tcl
}
set report_dir [stage_dir $eco_stage]

# Routing the repair's own cells took back 20 to 30 ps of hold in route-02, so the passes repair to a
# wider margin than the earlier stages. Setup is repaired to the release target of +0.343 ns with
# 0.1 ns to spare, since the rerouted nets gave back up to 0.33 ns in route-09.
set hold_margin 0.08
set setup_margin 0.45
set_dont_use $synth_dont_use
routing_setup

set block [ord::get_db_block]

# The routed database is extracted in a session of its own (flow/extract.tcl), since extraction drops
# the router's patch shapes from the database that it runs on.
proc read_parasitics {stage} {
    foreach corner $::corners {
        read_spef -corner $corner $::build_dir/$stage/$::design.$corner.spef
    }
}

proc slack_summary {label} {
    set violated [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] > 0}]
    puts "$label: [sta::max_capacitance_violation_count] capacitance and [sta::max_slew_violation_count] slew violations"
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

# Each instance's master and location, to find what the repair touched
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# EXTRACTED TIMING
read_parasitics $from_stage
if {![slack_summary "before repair"]} {
    puts "eco: nothing to repair in $mode"
    write_stage $eco_stage
    exit
}

# REPAIR
# Only new and resized cells may move: every other cell is locked through detailed placement.
remove_fillers
set before [instance_states]
global_route -start_incremental

# MACRO OUTPUT LOADS
# repair_design leaves the nets that the SRAMs drive alone, and a rerouted neighbour can push one of
# them over the 64 fF limit of A_DOUT. A net above 45 fF at the slow corner gets a buffer beside
# the macro pin that takes every load. Every pass does this, because the shift and capture passes
# reroute too (A_DOUT[3] of u_proj_basis_b ended at 67 fF after them in route-09).
set macro_output_buffer sg13g2_buf_4
set macro_output_limit 45e-15
set slow_scene [lindex [sta::scenes] [lsearch $corners slow]]
set dbu [$block getDbUnitsPerMicron]
set output_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        set net [get_nets -of_objects $pin]
        if {[$net capacitance $slow_scene max] <= $macro_output_limit} {
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $macro_output_buffer -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name macro_output_${mode}_$output_index -net_name macro_output_${mode}_$output_index
        incr output_index
    }
}
puts "eco: $output_index macro output nets buffered"

if {$mode eq "func"} {
    repair_design

    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin

# REMOVAL
# Hold repair leaves removal checks on asynchronous resets alone. A delay cell goes in front of each
# reset pin that misses, until it meets the hold margin.
set delay_index 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin lib_pin_name] ne "RESET_B"} {
        continue
    }
    set name [get_full_name $pin]
    while {[get_property $pin slack_min] < $hold_margin && $delay_index < 20} {
        insert_buffer -buffer_cell $removal_delay_cell -load_pins [get_pins $name] \
            -buffer_name removal_delay_$delay_index -net_name removal_delay_$delay_index
        incr delay_index
        set pin [get_pins $name]
    }
    puts [format "eco: %s removal slack %.3f" $name [get_property $pin slack_min]]
}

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
# A net whose driver or loads were added, resized or moved loses its detailed wires and is routed again.
set after [instance_states]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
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
slack_summary "after repair, before routing"
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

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
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_placement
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
