source flow/settings.tcl
source flow/clock_check.tcl
set_thread_count 2

set corner $::env(CAPTURE_HOLD_CORNER)
set out_dir $::env(CAPTURE_HOLD_OUT)
set database $::env(CAPTURE_HOLD_DB)
if {$corner ni $corners} {
    error "corner $corner is not one of $corners"
}

# LIBRARIES
# One corner per session, because clock latencies of several loaded corners mix in the min view.
define_corners $corner
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$macro_corner($corner).lib
}
read_db $database

# PARASITICS
set spef_setting [expr {[info exists ::env(CAPTURE_HOLD_SPEF)] ? [string trim $::env(CAPTURE_HOLD_SPEF)] : ""}]
set spef_file ""
foreach entry $spef_setting {
    if {[regexp {^(\w+)=(.+)$} $entry -> spef_corner path]} {
        if {$spef_corner ni $corners} {
            error "CAPTURE_HOLD_SPEF names corner $spef_corner, not one of $corners"
        }
        if {$spef_corner eq $corner} {
            set spef_file $path
        }
    } elseif {[llength $spef_setting] == 1} {
        set spef_file $entry
    } else {
        error "CAPTURE_HOLD_SPEF entry $entry has no corner"
    }
}
if {$spef_setting ne "" && $spef_file eq ""} {
    error "CAPTURE_HOLD_SPEF gives no SPEF for corner $corner"
}
if {$spef_file ne ""} {
    puts "parasitics: $spef_file"
    utl::teeStringBegin
    read_spef $spef_file
    set log [utl::teeStringEnd]
    # A SPEF of another database only warns about the nets and pins that it can't find
    set mismatches [regexp -all -line {^\[WARNING STA-\d+\]} $log]
    if {$mismatches > 0} {
        error "$mismatches warning(s) reading $spef_file, which may not belong to $database"
    }
    set parasitics $spef_file
} else {
    puts "parasitics: no SPEF given, estimated from placement"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement_estimate
}

# CONSTRAINTS
# A get_* that matches nothing is only a warning in STA, so the log of the read is searched.
set ::clock_tree_built 1
set ::skew_corner $corner
set sdc_file [expr {[info exists ::env(CAPTURE_HOLD_SDC)] ? $::env(CAPTURE_HOLD_SDC) : "constraints/capture.sdc"}]
utl::teeStringBegin
read_sdc $sdc_file
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraint(s) in $sdc_file match nothing:\n[join $unmatched \n]"
}

check_clocks $sdc_file
set endpoint_file $out_dir/$corner.unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $endpoint_file
set endpoint_report [open $endpoint_file]
set unconstrained [lmap line [regexp -all -inline -line {^  \S+$} [read $endpoint_report]] {string trim $line}]
close $endpoint_report
if {[llength $unconstrained] > 0} {
    error "[llength $unconstrained] unconstrained endpoint(s): [lrange $unconstrained 0 19]"
}

# CLOCK DOMAINS
# Every cell behind a domain's clock mux, found by walking its clock nets forward through buffers and
# clock gates to the registers and SRAMs.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc clock_domain {mux_output} {
    set cells {}
    set sink_pins {}
    set visited {}
    set frontier [get_pins $mux_output]
    while {[llength $frontier] > 0} {
        set pin [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            dict set cells $name $cell
            if {[dict exists $::registers $name]} {
                lappend sink_pins $load
            } else {
                lappend frontier {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return [list $cells $sink_pins]
}

lassign [clock_domain u_core_clock_mux/u_mux/X] core_cells core_sinks
lassign [clock_domain u_ring_clock_mux/u_mux/X] ring_cells ring_sinks
set other_registers [llength [lmap name [dict keys $registers] {
    expr {[dict exists $core_cells $name] || [dict exists $ring_cells $name] ? [continue] : $name}
}]]
puts [format "clock domains: core %d registers, ring %d registers, %d elsewhere" [llength $core_sinks] \
    [llength $ring_sinks] $other_registers]
if {[llength $core_sinks] == 0 || [llength $ring_sinks] == 0} {
    error "a clock mux reaches no register"
}

# EXTRA RING LATENCY
# For a deliberate failure, every ring sink is given its propagated arrival plus the extra delay as
# clock latency. OpenSTA treats latency on a pin as ideal from there on, so adding to the arrival is
# the only way to move the pin by a known amount.
set extra_latency [expr {[info exists ::env(CAPTURE_HOLD_EXTRA_LATENCY)] ? $::env(CAPTURE_HOLD_EXTRA_LATENCY) : 0.0}]
if {$extra_latency != 0.0} {
    set fall_time [sta::time_sta_ui [[get_clocks clk_scan] time fall]]
    set latencies {}
    foreach pin $ring_sinks {
        foreach side {min max} {
            lappend latencies $pin $side rise [expr {[get_property $pin arrival_${side}_rise] + $extra_latency}]
            lappend latencies $pin $side fall \
                [expr {[get_property $pin arrival_${side}_fall] - $fall_time + $extra_latency}]
        }
    }
    foreach {pin side edge latency} $latencies {
        set_clock_latency -$side -$edge $latency $pin
    }
    puts [format "extra ring latency: %.3f ns on %d clock pins" $extra_latency [llength $ring_sinks]]
}

# HOLD
set hold_wns [sta::worst_slack -min]
set violating_endpoints [sta::endpoint_violation_count min]

# HOLD BY PATH CLASS
# A path end lives only until the next search, so each slack is taken as soon as it is found.
proc hold_class {args} {
    set worst [find_timing_paths -path_delay min {*}$args -group_path_count 1]
    if {[llength $worst] == 0} {
        return [list none 0]
    }
    set slack [format %.3f [get_property [lindex $worst 0] slack]]
    set violating [find_timing_paths -path_delay min {*}$args -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0]
    return [list $slack [llength $violating]]
}

set classes [list \
    ring_to_core [list -from [dict values $ring_cells] -to [dict values $core_cells]] \
    core_to_ring [list -from [dict values $core_cells] -to [dict values $ring_cells]] \
    within_core [list -from [dict values $core_cells] -to [dict values $core_cells]] \
    within_ring [list -from [dict values $ring_cells] -to [dict values $ring_cells]] \
    from_inputs [list -from [all_inputs]] \
    to_outputs [list -to [all_outputs]]]
set class_figures {}
dict for {class options} $classes {
    dict set class_figures $class [hold_class {*}$options]
}
foreach class {ring_to_core core_to_ring} {
    if {[lindex [dict get $class_figures $class] 0] eq "none"} {
        error "no timed path from [string map {_to_ { to }} $class]"
    }
}

# SETUP
set setup_wns [sta::worst_slack -max]

# REPORTS
set hold_report $out_dir/$corner.hold.rpt
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
sta::redirect_file_begin $hold_report
sta::report_line "CAPTURE HOLD, $corner CORNER, 10 WORST PATHS"
sta::report_path_ends [lrange [find_timing_paths -path_delay min -sort_by_slack -group_path_count 10] 0 9]
sta::report_line "\nWORST RING TO CORE"
report_checks -path_delay min -from [dict values $ring_cells] -to [dict values $core_cells] \
    -format full_clock_expanded -digits 3
sta::report_line "\nWORST CORE TO RING"
report_checks -path_delay min -from [dict values $core_cells] -to [dict values $ring_cells] \
    -format full_clock_expanded -digits 3
sta::redirect_file_end

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
    > $out_dir/$corner.setup.rpt

# SUMMARY
set crossing_violating [expr {[lindex [dict get $class_figures ring_to_core] 1] + \
    [lindex [dict get $class_figures core_to_ring] 1]}]
set figures [list \
    corner $corner \
    database $database \
    parasitics $parasitics \
    extra_ring_latency_ns $extra_latency \
    hold_wns_ns [format %.3f $hold_wns] \
    hold_violating_endpoints $violating_endpoints \
    crossing_violating_endpoints $crossing_violating \
    setup_wns_ns [format %.3f $setup_wns]]
dict for {class figure} $class_figures {
    lappend figures ${class}_hold_ns [lindex $figure 0] ${class}_violating [lindex $figure 1]
}
set summary [open $out_dir/$corner.summary w]
dict for {key value} $figures {
    puts $summary "$key $value"
    puts "$key $value"
}
close $summary
