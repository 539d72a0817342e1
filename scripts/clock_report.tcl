source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
load_stage $stage
set ::clock_tree_built 1
read_constraints

# Extracted parasitics where the stage has them, else placement estimates
set spef $build_dir/$stage/$design
if {[file exists $spef.slow.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $spef.$corner.spef
    }
    set parasitics "extracted ($spef.CORNER.spef)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set report [open [stage_dir $stage]/clock.rpt w]
set plan {
    basis_ram   {master RM_IHPSG13_1P_256x48_c2_bm_bist slow -0.80 fast -0.35}
    history_ram {master RM_IHPSG13_1P_512x64_c2_bm_bist slow -1.20 fast -0.52}
}
set tolerance [expr {[info exists ::env(CLOCK_TOLERANCE)] ? $::env(CLOCK_TOLERANCE) : 0.150}]
set local_limit 0.300
set insertion_limit 2.7
set skew_limit 0.6
set failures {}

proc emit {line} {
    puts $::report $line
    puts $line
}

# Mean of the early and late rising arrival of a clock at a pin, in ns, for each scene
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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# REGISTER INSERTION
set register_clock_pin {}
set register_arrivals {}
foreach clock {clk_core clk_ring} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            continue
        }
        set arrival [pin_arrival $pin $clock]
        dict set register_clock_pin [get_full_name [get_cells -of_objects $pin]] [list $clock $arrival]
        dict for {scene time} $arrival {
            dict lappend register_arrivals [list $clock $scene] $time
        }
    }
}

emit "stage $stage, parasitics: $parasitics"
emit "REGISTER INSERTION (ns, mean of early and late arrival, unskewed register sinks)"
emit [format "%-9s %-5s %6s %7s %7s %7s %7s" clock scene sinks min mean max skew]
set register_mean {}
foreach clock {clk_core clk_ring} {
    foreach scene $corners {
        set times [dict get $register_arrivals [list $clock $scene]]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set register_mean $clock $scene [mean $times]
        emit [format "%-9s %-5s %6d %7.3f %7.3f %7.3f %7.3f" $clock $scene [llength $times] $low \
            [mean $times] $high [expr {$high - $low}]]
        if {$high > $insertion_limit} {
            lappend failures [format "%s %s insertion %.3f ns over %.1f ns" $clock $scene $high $insertion_limit]
        }
        if {$high - $low > $skew_limit} {
            lappend failures [format "%s %s skew %.3f ns over %.1f ns" $clock $scene [expr {$high - $low}] $skew_limit]
        }
    }
}

# LOCAL SKEW
# The sample is the register-to-register paths nearest to failing, late and early, so that it holds
# the links where skew costs setup or hold.
set links {}
foreach side {min max} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set start_pin [get_property $path_end startpoint]
        set end_pin [get_property $path_end endpoint]
        if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
            continue
        }
        set launch [get_full_name [get_cells -of_objects $start_pin]]
        set capture [get_full_name [get_cells -of_objects $end_pin]]
        if {$launch eq $capture || ![dict exists $register_clock_pin $launch] || ![dict exists $register_clock_pin $capture]} {
            continue
        }
        lassign [dict get $register_clock_pin $launch] launch_clock launch_arrival
        lassign [dict get $register_clock_pin $capture] capture_clock capture_arrival
        if {$launch_clock ne $capture_clock} {
            continue
        }
        dict set links "$launch $capture" [list $launch_arrival $capture_arrival]
    }
}

# Scan chain neighbours, in stitched order
set chain_file [expr {[info exists ::env(CLOCK_CHAIN_ORDER)] ? $::env(CLOCK_CHAIN_ORDER) : "$build_dir/stitch/chain_order.rpt"}]
if {![file exists $chain_file]} {
    error "chain order $chain_file not found"
}
set chain_links 0
set previous {}
set channel [open $chain_file]
foreach line [split [read $channel] \n] {
    if {![regexp {^(\d+) (\S+)$} $line -> chain flop]} {
        continue
    }
    if {[dict exists $previous $chain] && [dict exists $register_clock_pin $flop]} {
        set launch [dict get $previous $chain]
        lassign [dict get $register_clock_pin $launch] launch_clock launch_arrival
        lassign [dict get $register_clock_pin $flop] capture_clock capture_arrival
        if {$launch_clock eq $capture_clock} {
            dict set links "$launch $flop" [list $launch_arrival $capture_arrival]
            incr chain_links
        }
    }
    dict set previous $chain $flop
}
close $channel

emit ""
emit "LOCAL SKEW (ns, [dict size $links] register pairs: nearest-to-failing paths and $chain_links chain links, limit $local_limit)"
emit [format "%-5s %7s %7s %10s  %s" scene mean max "over limit" "worst pair"]
foreach scene $corners {
    set skews {}
    set worst 0.0
    set worst_pair ""
    set over 0
    dict for {pair arrivals} $links {
        lassign $arrivals launch capture
        set skew [expr {abs([dict get $launch $scene] - [dict get $capture $scene])}]
        lappend skews $skew
        if {$skew > $local_limit} {
            incr over
        }
        if {$skew > $worst} {
            set worst $skew
            set worst_pair $pair
        }
    }
    emit [format "%-5s %7.3f %7.3f %10d  %s" $scene [mean $skews] $worst $over $worst_pair]
    if {$over > 0} {
        lappend failures [format "%d register pairs over %.1f ns of local skew at %s" $over $local_limit $scene]
    }
}

# SKEW SCHEDULE
emit ""
emit "SKEW SCHEDULE (ns, mean arrival at A_CLK minus mean clk_core register arrival, tolerance $tolerance)"
emit [format "%-12s %-5s %5s %8s %8s %8s %8s %8s  %s" group scene sinks plan achieved error "min pin" "max pin" result]
set schedule_failures 0
dict for {group entry} $plan {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [dict get $entry master]} {
            lappend pins [get_pins [string map {\\ {}} [$inst getName]]/A_CLK]
        }
    }
    foreach scene $corners {
        set offsets {}
        foreach pin $pins {
            lappend offsets [expr {[dict get [pin_arrival $pin clk_core] $scene] - [dict get $register_mean clk_core $scene]}]
        }
        set achieved [mean $offsets]
        set error [expr {$achieved - [dict get $entry $scene]}]
        set result [expr {abs($error) <= $tolerance ? "PASS" : "FAIL"}]
        if {$result eq "FAIL"} {
            incr schedule_failures
        }
        emit [format "%-12s %-5s %5d %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $group $scene [llength $pins] \
            [dict get $entry $scene] $achieved $error [tcl::mathfunc::min {*}$offsets] \
            [tcl::mathfunc::max {*}$offsets] $result]
    }
}

# HOLD BUFFERS
# Hold repair names its cells hold<N>, so they are counted by name.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {^(clkbuf|delaybuf|clock_)} [$inst getName]]} {
        incr clock_cells
    }
}
emit ""
emit "HOLD BUFFERS"
emit [format "hold_cells %d" $hold_cells]
emit [format "hold_area_um2 %.1f" $hold_area]
emit [format "cell_area_um2 %.1f" $cell_area]
emit [format "hold_area_share %.2f %%" [expr {100.0 * $hold_area / $cell_area}]]
emit [format "clock_tree_cells %d" $clock_cells]
emit [format "schedule_failures %d" $schedule_failures]
close $report
if {$schedule_failures > 0} {
    lappend failures "$schedule_failures offset group(s) outside $tolerance ns of plan"
}
if {[llength $failures] > 0} {
    puts "CLOCK FAIL: [join $failures {, }]"
    exit 1
}
puts "CLOCK PASS"
