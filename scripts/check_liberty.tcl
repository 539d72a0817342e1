source flow/settings.tcl
set views_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$build_dir/views"}]
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/$design.odb"}]
set model_dir [expr {[info exists ::env(LIBERTY_CHECK_DIR)] ? $::env(LIBERTY_CHECK_DIR) : $views_dir}]
set step [expr {[info exists ::env(CHECK_STEP)] ? $::env(CHECK_STEP) : "compare"}]
set script [file normalize [info script]]

# The typical corner is a hand-off view only, so the flow settings leave it out
set cell_corner(typ) typ_1p20V_25C
set macro_corner(typ) typ_1p20V_25C
set mode_clocks {func {clk_core clk_ring} shift {clk_scan}}

# Tolerances, each the larger of a time in ns and a share of the flat figure. Setup, hold and clock
# tree figures come from the same timer on the same graph, so only the model's five decimals separate
# them. A parent reads an output table with a lumped load, the pin's own capacitance standing for the
# wire inside the block, where the flat timing sees the routed RC. The two part most at the largest
# table loads (0.3 and 0.6 pF), by up to about 1% in delay and 6% in transition on this block.
set tolerance {constraint {0.001 0.0} clock_tree {0.001 0.0} delay {0.010 0.02} transition {0.010 0.10}}

# MODEL TEXT
# Every line of the cell is read. A line of any other form stops the check.
proc parse_model {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set arcs {}
    set capacitance {}
    set stack {}
    set pin ""
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        set in_cell [expr {"cell" in $stack}]
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
            lappend stack $kind
            switch -- $kind {
                pin { set pin $name }
                timing { set timing {} }
                cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
                    set table $kind
                    dict set timing tables $table {index {} values {}}
                }
                cell - library - bus - pg_pin - lu_table_template - type {}
                default {
                    if {$in_cell} {
                        error "$file:$number: unexpected group $kind"
                    }
                }
            }
        } elseif {$line eq "\}"} {
            if {[llength $stack] == 0} {
                error "$file:$number: unbalanced brace"
            }
            set kind [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$kind eq "timing"} {
                if {![dict exists $timing timing_type]} {
                    error "$file:$number: timing group of $pin without timing_type"
                }
                set type [dict get $timing timing_type]
                if {[string match *clock_tree_path $type] && [dict exists $timing timing_sense]} {
                    set key [list $pin $pin $type [dict get $timing timing_sense]]
                } elseif {[dict exists $timing related_pin]} {
                    set key [list $pin [dict get $timing related_pin] $type]
                } else {
                    error "$file:$number: $type arc of $pin without related_pin"
                }
                if {[dict exists $arcs $key]} {
                    error "$file:$number: second $type arc on $pin"
                }
                dict set arcs $key [dict get $timing tables]
            }
        } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
            if {[lindex $stack end] eq "timing"} {
                dict set timing $key $value
            } elseif {[lindex $stack end] eq "pin" && $key eq "capacitance"} {
                dict set capacitance $pin $value
            }
        } elseif {[regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> key value]} {
            if {[lindex $stack end] in {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
                set numbers [lmap item [split $value ,] {string trim $item}]
                foreach item $numbers {
                    if {![string is double -strict $item]} {
                        error "$file:$number: $item is no number"
                    }
                }
                dict set timing tables $table [expr {$key eq "values" ? "values" : "index"}] $numbers
            } elseif {$in_cell} {
                error "$file:$number: $key outside a table"
            }
        } elseif {[regexp {^\w+\s*\(.*\)\s*;$} $line] && !$in_cell} {
            continue
        } else {
            error "$file:$number: unparsed line: $line"
        }
    }
    if {[llength $stack] > 0} {
        error "$file: [llength $stack] group(s) left open"
    }
    if {[dict size $arcs] == 0} {
        error "$file: no timing arc"
    }
    return [list $arcs $capacitance]
}

# Value of a scalar, or of a table over load, linear between index points and beyond the last two as
# the timer reads it
proc table_value {table load} {
    set index [dict get $table index]
    set values [dict get $table values]
    if {[llength $index] == 0} {
        if {[llength $values] != 1} {
            error "scalar table with [llength $values] values"
        }
        return [lindex $values 0]
    }
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "table with [llength $index] index points and [llength $values] values"
    }
    set last [expr {[llength $index] - 2}]
    for {set segment 0} {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {incr segment} {}
    lassign [lrange $index $segment [expr {$segment + 1}]] low high
    lassign [lrange $values $segment [expr {$segment + 1}]] low_value high_value
    return [expr {$low_value + ($load - $low) * ($high_value - $low_value) / ($high - $low)}]
}

proc ns {time} {
    return [sta::time_sta_ui $time]
}

# FLAT SESSION
# The routed netlist with the SPEF and the hand-off constraints of the check grade, with the model's own
# conditions: no derate, no port delay, no external load on the inputs, every input arriving at 0 on
# the default arrival clock, and each output loaded with the load of the table point.
if {$step eq "model"} {
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set model_name ${design}_${mode}_$cell_corner($corner)
    set model_file $model_dir/$model_name.lib
    set model_sdc $views_dir/model_$::env(CHECK_GRADE)_${mode}_$corner.sdc
    set dump [open $::env(CHECK_DUMP) w]
    set clocks [dict get $mode_clocks $mode]

    lassign [parse_model $model_file] arcs

    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_$macro_corner($corner).lib
    }
    read_verilog [file rootname $views_db].v
    link_design $design
    read_spef [file rootname $views_db].$corner.spef

    if {![file exists $model_sdc]} {
        error "model constraints $model_sdc not found"
    }
    sta::redirect_string_begin
    set status [catch {read_sdc $model_sdc} message]
    set log [sta::redirect_string_end]
    if {$status} {
        error "read_sdc $model_sdc: $message"
    }
    if {[regexp -line {^Warning.*$} $log warning]} {
        error "read_sdc $model_sdc: $warning"
    }

    # Output load of the constraints, which the comparison adds to the tables' own points
    set port_load [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex [all_outputs] 0] max]]]
    puts $dump [list port_load $port_load]

    unset_timing_derate
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clocks} {
            lappend inputs $port
        }
    }
    foreach clock $clocks {
        unset_input_delay -clock [get_clocks $clock] $inputs
        unset_output_delay -clock [get_clocks $clock] [all_outputs]
    }
    set_load 0 [all_inputs]
    sta::set_use_default_arrival_clock 1
    set_input_delay 0 $inputs

    # Setup and hold of every input against each clock, and its paths to outputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach input_edge {rise fall} {
            foreach side {max min} {
                set margins {}
                foreach path_end [find_timing_paths -${input_edge}_from $port -path_delay $side \
                        -group_path_count 100000 -endpoint_path_count 1] {
                    set clock_edge [$path_end target_clk_edge]
                    if {$clock_edge eq "NULL"} continue
                    set clock [sta::get_name [$path_end target_clk]]
                    set role [expr {$side eq "max" ? "setup" : "hold"}]_[expr {[$clock_edge transition] in {^ rise} ? "rising" : "falling"}]
                    set arrival [ns [$path_end data_arrival_time]]
                    set latency [ns [$path_end target_clk_delay]]
                    set check [ns [$path_end margin]]
                    set margin [expr {$side eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check}]
                    set key [list $name $clock $role]
                    if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                        dict set margins $key $margin
                    }
                }
                dict for {key margin} $margins {
                    puts $dump [list constraint {*}$key $input_edge $margin]
                }
            }
        }
        foreach path_end [find_timing_paths -from $port -to [all_outputs] -unconstrained -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
            puts $dump [list through $name [get_full_name [get_property $path_end endpoint]]]
        }
    }

    # Clock-to-output and combinational delay at every load point of the model's tables
    set loads {}
    dict for {key tables} $arcs {
        if {[lindex $key 2] in {rising_edge falling_edge combinational}} {
            foreach table [dict values $tables] {
                foreach load [dict get $table index] {
                    dict set loads $load 1
                }
            }
        }
    }
    dict set loads $port_load 1
    set loads [lsort -real [dict keys $loads]]
    # A port load changed after timing has been found on the SPEF is timed wrongly until the SPEF is
    # read again, so it is read again for every load.
    foreach load $loads {
        set_load $load [all_outputs]
        read_spef [file rootname $views_db].$corner.spef
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set pin [sta::get_port_pin_error port $port]
            set vertex [lindex [$pin vertices] 0]
            set delays {}

            # The pin's own arrival brings the search up to date with the new load
            get_property $pin arrival_max_rise
            foreach output_edge {rise fall} {
                set paths [$vertex path_iterator $output_edge max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^])} [$path tag] -> clock mark]} {
                        error "unparsed tag at $name: [$path tag]"
                    }
                    if {$clock ni $clocks} continue
                    set launch [ns [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
                    set role [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
                    set key [list $name $clock $role $output_edge]
                    set delay [expr {[ns [$path arrival]] - $launch}]
                    if {![dict exists $delays $key] || $delay > [dict get $delays $key]} {
                        dict set delays $key $delay
                    }
                }
                $paths finish
            }
            dict for {key delay} $delays {
                puts $dump [list clocked {*}$key $load $delay [get_property $pin slew_max_[lindex $key 3]]]
            }
        }
        dict for {key tables} $arcs {
            lassign $key to from type
            if {$type ne "combinational"} continue
            foreach output_edge {rise fall} {
                foreach path_end [find_timing_paths -from [get_ports $from] -${output_edge}_to [get_ports $to] \
                        -unconstrained -path_delay max] {
                    puts $dump [list combinational $to $from $output_edge $load [ns [$path_end data_arrival_time]]]
                }
            }
        }
    }

    # Latency from each clock port to its sinks, with the macros' own clock trees
    foreach clock $clocks {
        sta::redirect_string_begin
        report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 5
        set report [sta::redirect_string_end]
        set edges ""
        foreach line [split $report \n] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
                set edges "$from $to"
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
                if {$edges eq ""} {
                    error "latency line before its edges in the clock latency report of $clock"
                }
                puts $dump [list latency $clock {*}$edges $early $late]
                set edges ""
            }
        }
    }

    # The model as the timer reads it, after the flat figures so that its cell can't stand in for the
    # netlist's top module
    read_liberty $model_file
    set library [sta::find_liberty $model_name]
    if {$library eq "NULL"} {
        error "$model_file holds no library $model_name"
    }
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL"} {
        error "$model_file has no cell $design"
    }
    # A clock tree arc has no related pin and is read as an arc of the clock pin to itself
    foreach arc_set [$cell timing_arc_sets] {
        set to [[$arc_set to] name]
        set from [expr {[$arc_set from] eq "NULL" ? $to : [[$arc_set from] name]}]
        puts $dump [list read $to $from [$arc_set role]]
    }
    puts $dump done
    close $dump
    exit
}

# COMPARISON
# flow/views.tcl writes every model from the hand-off constraints of the level's first grade, and the
# block is timed here under those of its last grade. A model figure that moved with the clk_core period
# or the crossing and reset bound would then fail, so one set is shown to serve every grade.
set work_dir $model_dir/check_liberty
file mkdir $work_dir
set model_grade [lindex [dict keys $grades] 0]
set check_grade [lindex [dict keys $grades] end]
set modes [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : {func shift}}]
set check_corners [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : {slow typ fast}}]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc read_dump {file} {
    set found {port_load {} constraint {} through {} clocked {} combinational {} latency {} read {}}
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    if {[lsearch -exact $lines done] < 0} {
        error "$file ends early"
    }
    foreach line $lines {
        if {$line eq "" || $line eq "done"} continue
        set kind [lindex $line 0]
        if {$kind ni {port_load constraint through clocked combinational latency read}} {
            error "$file: unparsed line: $line"
        }
        dict lappend found $kind [lrange $line 1 end]
    }
    return $found
}

# Worst deviation by kind of figure, as a share of its tolerance, with the arc that gave it
proc deviation {kind arc model flat} {
    set difference [expr {abs($model - $flat)}]
    lassign [dict get $::tolerance $kind] absolute relative
    set allowed [expr {max($absolute, $relative * abs($flat))}]
    set share [expr {$difference / $allowed}]
    if {![dict exists $::worst $kind] || $difference > [lindex [dict get $::worst $kind] 0]} {
        dict set ::worst $kind [list $difference $arc]
    }
    if {![dict exists $::worst_share $kind] || $share > [lindex [dict get $::worst_share $kind] 0]} {
        dict set ::worst_share $kind [list $share $arc]
    }
    dict incr ::compared $kind
    if {$difference > $allowed} {
        incr ::mismatches
        if {$::mismatches <= 10} {
            fail [format "%s: %s model %.5f ns, flat %.5f ns" $::label $arc $model $flat]
        }
    }
}

# Sessions of the six models, two at a time, one thread each
set jobs {}
foreach mode $modes {
    foreach corner $check_corners {
        lappend jobs [list $mode $corner]
    }
}
set results {}
while {[llength $jobs] > 0} {
    set batch [lrange $jobs 0 1]
    set jobs [lrange $jobs 2 end]
    set pipes {}
    foreach job $batch {
        lassign $job mode corner
        set ::env(CHECK_STEP) model
        set ::env(CHECK_GRADE) $check_grade
        set ::env(VIEWS_MODE) $mode
        set ::env(VIEWS_CORNER) $corner
        set ::env(CHECK_DUMP) $work_dir/${mode}_$corner.dump
        file delete $::env(CHECK_DUMP)
        dict set pipes $job [open "|sta -no_splash -exit $script 2>@1" r]
    }
    dict for {job pipe} $pipes {
        lassign $job mode corner
        set log [open $work_dir/${mode}_$corner.log w]
        puts -nonewline $log [read $pipe]
        close $log
        dict set results $job [expr {[catch {close $pipe} message] ? $message : ""}]
    }
}

puts [format "%-36s %5s %7s %10s %10s %11s %10s %10s %6s  %s" model arcs figures setup_hold clock_out at_sdc_load transition clock_tree share "closest to its tolerance"]
dict for {job crash} $results {
    lassign $job mode corner
    set model_name ${design}_${mode}_$cell_corner($corner)
    set label $model_name
    set worst {}
    set worst_share {}
    set compared {}
    set mismatches 0
    if {$crash ne ""} {
        fail "$label: session failed ($crash), see $work_dir/${mode}_$corner.log"
        continue
    }
    if {[catch {read_dump $work_dir/${mode}_$corner.dump} flat]} {
        fail "$label: $flat"
        continue
    }
    lassign [parse_model $model_dir/$model_name.lib] arcs capacitance
    set port_load [lindex [dict get $flat port_load] 0 0]
    if {$port_load eq ""} {
        fail "$label: no output load in the flat figures"
        continue
    }
    set at_port_load 0.0

    # Arc sets as the timer reads the model against the text
    set text_sets {}
    dict for {key tables} $arcs {
        dict set text_sets [lrange $key 0 1] 1
    }
    set read_sets {}
    foreach entry [dict get $flat read] {
        dict set read_sets [lrange $entry 0 1] 1
    }
    foreach pair [dict keys $text_sets] {
        if {![dict exists $read_sets $pair]} {
            fail "$label: arc [lindex $pair 1] -> [lindex $pair 0] is in the text but not read by the timer"
        }
    }
    foreach pair [dict keys $read_sets] {
        if {![dict exists $text_sets $pair]} {
            fail "$label: arc [lindex $pair 1] -> [lindex $pair 0] read by the timer is missing from the parse"
        }
    }

    # Flat figures by arc
    set expected {}
    foreach entry [dict get $flat constraint] {
        lassign $entry port clock role input_edge margin
        dict set expected [list $port $clock $role] $input_edge $margin
    }
    foreach entry [dict get $flat through] {
        lassign $entry from to
        dict set expected [list $to $from combinational] {}
    }
    foreach entry [dict get $flat clocked] {
        lassign $entry port clock role output_edge load delay slew
        dict set expected [list $port $clock $role] $output_edge $load [list $delay $slew]
    }
    foreach entry [dict get $flat latency] {
        lassign $entry clock from to early late
        if {$from ne $to} continue
        dict set expected [list $clock $clock min_clock_tree_path positive_unate] $to $early
        dict set expected [list $clock $clock max_clock_tree_path positive_unate] $to $late
    }

    dict for {key figures} $expected {
        if {![dict exists $arcs $key]} {
            fail "$label: missing arc [lindex $key 2] [lindex $key 1] -> [lindex $key 0]"
            continue
        }
        set tables [dict get $arcs $key]
        set type [lindex $key 2]
        set arc "[lindex $key 1] -> [lindex $key 0] $type"
        if {[string match setup_* $type] || [string match hold_* $type]} {
            dict for {edge margin} $figures {
                set table ${edge}_constraint
                if {![dict exists $tables $table]} {
                    fail "$label: $arc has no $table"
                    continue
                }
                deviation constraint "$arc $edge" [table_value [dict get $tables $table] 0] $margin
            }
        } elseif {[string match *clock_tree_path $type]} {
            dict for {edge latency} $figures {
                set table cell_$edge
                if {![dict exists $tables $table]} {
                    fail "$label: $arc has no $table"
                    continue
                }
                deviation clock_tree "$arc $edge" [table_value [dict get $tables $table] 0] $latency
            }
        } elseif {$type in {rising_edge falling_edge}} {
            # A parent adds the capacitance of the model's output pin, which stands for the wire inside the
            # block, to the load it drives, so each table is read at the flat load plus that capacitance.
            set own_load [expr {[dict exists $capacitance [lindex $key 0]] ? [dict get $capacitance [lindex $key 0]] : 0.0}]
            dict for {edge points} $figures {
                foreach table [list cell_$edge ${edge}_transition] {
                    if {![dict exists $tables $table]} {
                        fail "$label: $arc has no $table"
                        continue
                    }
                    set kind [expr {[string match cell_* $table] ? "delay" : "transition"}]
                    foreach load [concat [dict get $tables $table index] $port_load] {
                        set flat_load [lsearch -exact -real [dict keys $points] $load]
                        if {$flat_load < 0} {
                            fail "$label: $arc $edge has no flat figure at $load pF"
                            continue
                        }
                        set values [dict get $points [lindex [dict keys $points] $flat_load]]
                        set model_value [table_value [dict get $tables $table] [expr {$load + $own_load}]]
                        set flat_value [lindex $values [expr {$kind eq "delay" ? 0 : 1}]]
                        deviation $kind "$arc $edge at $load pF" $model_value $flat_value
                        if {$kind eq "delay" && $load == $port_load} {
                            set difference [expr {abs($model_value - $flat_value)}]
                            set at_port_load [expr {max($at_port_load, $difference)}]
                        }
                    }
                }
            }
        }
    }
    foreach entry [dict get $flat combinational] {
        lassign $entry to from edge load delay
        set tables [dict get $arcs [list $to $from combinational]]
        if {[lsearch -exact -real [dict get $tables cell_$edge index] $load] < 0} continue
        set own_load [expr {[dict exists $capacitance $to] ? [dict get $capacitance $to] : 0.0}]
        deviation delay "$from -> $to combinational $edge at $load pF" \
            [table_value [dict get $tables cell_$edge] [expr {$load + $own_load}]] $delay
    }
    dict for {key tables} $arcs {
        if {![dict exists $expected $key]} {
            fail "$label: arc [lindex $key 2] [lindex $key 1] -> [lindex $key 0] has no counterpart in the flat timing"
        }
    }
    if {$mismatches > 10} {
        fail "$label: [expr {$mismatches - 10}] more figures outside the tolerance"
    }

    set columns {}
    foreach kind {constraint delay transition clock_tree} {
        if {[dict exists $worst $kind]} {
            lappend columns [format %.4f [lindex [dict get $worst $kind] 0]]
        } else {
            lappend columns -
        }
    }
    set columns [linsert $columns 2 [format %.4f $at_port_load]]
    set figures [tcl::mathop::+ 0 {*}[dict values $compared]]
    set closest {0.0 ""}
    dict for {kind entry} $worst_share {
        if {[lindex $entry 0] > [lindex $closest 0]} {
            set closest $entry
        }
    }
    puts [format "%-36s %5d %7d %10s %10s %11s %10s %10s %6s  %s" $model_name [dict size $arcs] $figures {*}$columns \
        [format %.2f [lindex $closest 0]] [lindex $closest 1]]
}

puts "Models written at the $model_grade MHz grade, flat timing at the $check_grade MHz grade."
puts "Deviations in ns. Tolerance, the larger of a time and a share of the flat figure:"
dict for {kind entry} $tolerance {
    puts [format "  %-11s %.3f ns or %.0f%%" $kind [lindex $entry 0] [expr {100 * [lindex $entry 1]}]]
}
if {[llength $failures] > 0} {
    puts "LIBERTY FAIL: [llength $failures] problem(s), first: [lindex $failures 0]"
    exit 1
}
puts "LIBERTY PASS"
