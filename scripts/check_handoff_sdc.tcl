source flow/settings.tcl
source flow/clock_check.tcl
set views_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$build_dir/views"}]
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/$design.odb"}]
set sdc_dir [expr {[info exists ::env(HANDOFF_SDC_DIR)] ? $::env(HANDOFF_SDC_DIR) : $views_dir}]
set step [expr {[info exists ::env(CHECK_STEP)] ? $::env(CHECK_STEP) : "compare"}]
set script [file normalize [info script]]

# The typical corner is a hand-off view only, so the flow settings leave it out
set cell_corner(typ) typ_1p20V_25C
set macro_corner(typ) typ_1p20V_25C
set mode_clocks {func {clk_core clk_ring} shift {clk_scan}}

# Both sessions give the figures in ns with four decimals, so 1 ps covers rounding and nothing else.
set tolerance 0.001

proc sdc_file {grade mode corner} {
    return $::sdc_dir/${::design}_${grade}_${mode}_$::cell_corner($corner).sdc
}

proc pin_name {pin} {
    return [string map {\\ {}} [get_full_name $pin]]
}

proc write_endpoints {channel} {
    foreach pin [sta::endpoints] {
        puts $channel [list endpoint [pin_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}

# HAND-OFF SESSION
# OpenSTA alone, with the kit's Liberty, the netlist and the SPEF of the corner, as chip integration
# would read the hand-off constraints.
if {$step eq "handoff"} {
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set sdc [sdc_file $::env(VIEWS_GRADE) $mode $corner]
    set dump [open $::env(CHECK_DUMP) w]

    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_$macro_corner($corner).lib
    }
    read_verilog [file rootname $views_db].v
    link_design $design
    read_spef [file rootname $views_db].$corner.spef

    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
            puts $dump [list foreign $line]
        }
        if {[regexp {^# (clk_\w+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> clock register early late]} {
            puts $dump [list reference $clock $register $early $late]
        }
    }

    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    if {$status} {
        puts $dump [list warning "read_sdc failed: $message"]
    }
    foreach line [split $log \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            puts $dump [list warning $line]
        }
    }

    sta::redirect_string_begin
    set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]
    set log [sta::redirect_string_end]
    foreach line [split $log \n] {
        if {[string trim $line] ne ""} {
            puts $dump [list unconstrained $line]
        }
    }
    foreach pin [unclocked_registers] {
        puts $dump [list unconstrained "no clock: $pin"]
    }
    if {!$clean} {
        puts $dump [list unconstrained "check_setup reports a problem"]
    }

    write_endpoints $dump
    puts $dump done
    close $dump
    exit
}

# INSTALLATION SESSION
# The project's constraints with the sign-off installation's port reference, on the routed block, at the
# grade that CORE_PERIOD_NS gives
if {$step eq "installation"} {
    source flow/setup.tcl
    set_thread_count 1
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set dump [open $::env(CHECK_DUMP) w]

    set corners [list $corner]
    read_libraries
    read_db $views_db
    read_spef -corner $corner [file rootname $views_db].$corner.spef
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc constraints/$mode.sdc
    set log [utl::teeStringEnd]
    foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log] {
        puts $dump [list warning $line]
    }

    foreach clock [dict get $mode_clocks $mode] {
        lassign [at_mean_arrival $clock] -> name option pin
        if {$option ne "-reference_pin"} {
            puts $dump [list warning "at_mean_arrival $clock gives no reference register"]
            continue
        }
        puts $dump [list reference $clock [pin_name $pin] [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise]]
    }

    write_endpoints $dump
    puts $dump done
    close $dump
    exit
}

# COMPARISON
# Each grade, mode and corner is read twice at once, as handed off and as signed off at that grade, and
# the two must give the same reference and the same slack at every endpoint.
set work_dir $sdc_dir/check_handoff_sdc
file mkdir $work_dir
set check_grades [expr {[info exists ::env(VIEWS_GRADE)] ? $::env(VIEWS_GRADE) : [dict keys $grades]}]
set modes [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : {func shift}}]
set check_corners [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : {slow typ fast}}]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc read_dump {file} {
    set found {reference {} endpoint {} warning {} unconstrained {} foreign {} done 0}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        set kind [lindex $line 0]
        switch -- $kind {
            reference { dict set found reference [lindex $line 1] [lrange $line 2 end] }
            endpoint { dict set found endpoint [lindex $line 1] [lrange $line 2 end] }
            warning - unconstrained - foreign { dict lappend found $kind [lindex $line 1] }
            done { dict set found done 1 }
            default { error "$file: unparsed line: $line" }
        }
    }
    close $channel
    if {![dict get $found done]} {
        error "$file ends early"
    }
    return $found
}

proc slack_difference {handed signed} {
    if {$handed eq $signed} {
        return 0.0
    }
    if {![string is double -strict $handed] || ![string is double -strict $signed]} {
        return Inf
    }
    return [expr {abs($handed - $signed)}]
}

puts [format "%-5s %-6s %-5s %-9s %9s %9s %9s %9s %10s %12s %12s" grade mode corner clock early_ns early_so late_ns late_so endpoints setup_dev_ns hold_dev_ns]
foreach grade $check_grades {
    foreach mode $modes {
        foreach corner $check_corners {
            set label "$grade MHz $mode $cell_corner($corner)"
            if {![dict exists $grades $grade]} {
                fail "$label: $design has no grade $grade"
                continue
            }
            set sdc [sdc_file $grade $mode $corner]
            if {![file exists $sdc]} {
                fail "$label: $sdc not found"
                continue
            }

            # Both sessions run at once, one thread each
            set sessions {handoff {sta -no_splash -exit} installation {openroad -no_splash -exit}}
            set ::env(NUM_CORES) 1
            set ::env(CORE_PERIOD_NS) [dict get $grades $grade]
            set stem ${grade}_${mode}_$corner
            set pipes {}
            dict for {session tool} $sessions {
                set ::env(CHECK_STEP) $session
                set ::env(VIEWS_GRADE) $grade
                set ::env(VIEWS_MODE) $mode
                set ::env(VIEWS_CORNER) $corner
                set ::env(CHECK_DUMP) $work_dir/${stem}_$session.dump
                file delete $::env(CHECK_DUMP)
                dict set pipes $session [open "|$tool $script 2>@1" r]
            }
            set dumps {}
            dict for {session pipe} $pipes {
                set log [open $work_dir/${stem}_$session.log w]
                puts -nonewline $log [read $pipe]
                close $log
                if {[catch {close $pipe} message]} {
                    fail "$label: $session session failed ($message), see $work_dir/${stem}_$session.log"
                    continue
                }
                if {[catch {dict set dumps $session [read_dump $work_dir/${stem}_$session.dump]} message]} {
                    fail "$label: $message"
                }
            }
            if {[dict size $dumps] != 2} continue
            set handed [dict get $dumps handoff]
            set signed [dict get $dumps installation]

            foreach line [dict get $handed foreign] {
                fail "$label: the hand-off constraints refer to the sign-off installation: $line"
            }
            foreach line [dict get $handed warning] {
                fail "$label: reading the hand-off constraints: $line"
            }
            foreach line [dict get $signed warning] {
                fail "$label: reading the project constraints: $line"
            }
            foreach line [dict get $handed unconstrained] {
                fail "$label: check_setup: $line"
            }

            # Reference figures
            foreach clock [dict get $mode_clocks $mode] {
                if {![dict exists $handed reference $clock]} {
                    fail "$label: no reference row for $clock in $sdc"
                    continue
                }
                if {![dict exists $signed reference $clock]} {
                    fail "$label: sign-off gives no reference register for $clock"
                    continue
                }
                lassign [dict get $handed reference $clock] handed_register handed_early handed_late
                lassign [dict get $signed reference $clock] signed_register signed_early signed_late
                puts [format "%-5s %-6s %-5s %-9s %9.4f %9.4f %9.4f %9.4f" $grade $mode $corner $clock \
                    $handed_early $signed_early $handed_late $signed_late]
                if {$handed_register ne $signed_register} {
                    fail "$label: $clock reference is $handed_register, sign-off takes $signed_register"
                }
                if {abs($handed_early - $signed_early) > $tolerance || abs($handed_late - $signed_late) > $tolerance} {
                    fail [format "%s: %s reference %.4f/%.4f ns early/late, sign-off gives %.4f/%.4f ns" $label $clock \
                        $handed_early $handed_late $signed_early $signed_late]
                }
            }

            # Endpoint slacks
            set handed_endpoints [dict get $handed endpoint]
            set signed_endpoints [dict get $signed endpoint]
            set worst {0.0 0.0}
            set mismatches 0
            dict for {name slacks} $signed_endpoints {
                if {![dict exists $handed_endpoints $name]} {
                    fail "$label: endpoint $name is not timed with the hand-off constraints"
                    continue
                }
                foreach index {0 1} {
                    set difference [slack_difference [lindex [dict get $handed_endpoints $name] $index] [lindex $slacks $index]]
                    if {$difference > [lindex $worst $index]} {
                        lset worst $index $difference
                    }
                    if {$difference > $tolerance} {
                        incr mismatches
                        if {$mismatches <= 10} {
                            fail "$label: $name [lindex {setup hold} $index] slack [lindex [dict get $handed_endpoints $name] $index] ns, sign-off [lindex $slacks $index] ns"
                        }
                    }
                }
            }
            foreach name [dict keys $handed_endpoints] {
                if {![dict exists $signed_endpoints $name]} {
                    fail "$label: endpoint $name is timed only with the hand-off constraints"
                }
            }
            if {$mismatches > 10} {
                fail "$label: [expr {$mismatches - 10}] more slack mismatches"
            }
            puts [format "%-5s %-6s %-5s %-9s %39s %10d %12.5f %12.5f" $grade $mode $corner all "" [dict size $handed_endpoints] {*}$worst]
        }
    }
}

if {[llength $failures] > 0} {
    puts "HANDOFF SDC FAIL: [llength $failures] problem(s), first: [lindex $failures 0]"
    exit 1
}
puts "HANDOFF SDC PASS (tolerance $tolerance ns)"
