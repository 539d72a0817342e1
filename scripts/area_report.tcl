source flow/settings.tcl
set stage_db [expr {[info exists ::env(AREA_DB)] ? $::env(AREA_DB) : "$build_dir/final/$design.odb"}]
set start_db [expr {[info exists ::env(AREA_START_DB)] ? $::env(AREA_START_DB) : "$build_dir/floorplan/$design.odb"}]
set hold_share_limit [expr {[info exists ::env(AREA_HOLD_SHARE_LIMIT)] ? $::env(AREA_HOLD_SHARE_LIMIT) : 0.08}]
set used_spares_file [expr {[info exists ::env(AREA_USED_SPARES)] ? $::env(AREA_USED_SPARES) : ""}]
set release_db [expr {[info exists ::env(AREA_RELEASE_DB)] ? $::env(AREA_RELEASE_DB) : ""}]

proc open_block {path} {
    if {![file exists $path]} {
        error "database $path not found"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# Cell area without fill and spares, and the hold buffers among it. The resizer names every buffer
# that hold repair inserts hold<N>.
proc measure {block} {
    set dbu [$block getDbUnitsPerMicron]
    set figures {cells 0 cell_area 0.0 macro_area 0.0 hold_cells 0 hold_area 0.0 spare_cells 0 spare_area 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
            continue
        }
        if {[$master isFiller]} {
            continue
        }
        if {[string match $::spare_prefix* [$inst getName]]} {
            dict incr figures spare_cells
            dict set figures spare_area [expr {[dict get $figures spare_area] + $area}]
            continue
        }
        dict incr figures cells
        dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            dict incr figures hold_cells
            dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        }
    }
    set core [$block getCoreArea]
    dict set figures core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict set figures utilization [expr {([dict get $figures cell_area] + [dict get $figures macro_area]) / [dict get $figures core_area]}]
    return $figures
}

# USED SPARES
# One line per spare taken into use by an ECO: the instance and the input pins that it connects
proc read_used_spares {path} {
    if {[catch {open $path} channel]} {
        puts "AREA FAIL: cannot read the used spares in $path"
        exit 1
    }
    set used {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {[llength $fields] == 0} {
            continue
        }
        set name [lindex $fields 0]
        if {[dict exists $used $name]} {
            close $channel
            puts "AREA FAIL: $path line $number lists $name again"
            exit 1
        }
        dict set used $name [lrange $fields 1 end]
    }
    close $channel
    return $used
}

proc drives_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

# SPARE GROUPS
# Every group must still hold its own mix, fixed and dont_touch, with its two tie nets dont_touch.
# Unused spares keep each input on one of the group's tie nets and each output open. A used spare has
# its listed inputs off the tie nets, the others still tied, an output with a load, and the place that
# it has in the release. Returns the problems found and the centre of each group.
proc spare_groups {block used release_places} {
    set expected {}
    dict for {master count} $::spare_cells {
        dict set expected $master $count
    }
    dict set expected [lindex $::tie_low 0] 1
    dict set expected [lindex $::tie_high 0] 1

    set problems {}
    set masters {}
    set boxes {}
    set used_found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $::spare_prefix* $name]} {
            continue
        }
        if {![regexp "^(${::spare_prefix}g\\d+)_" $name -> group]} {
            lappend problems "$name has no group number"
            continue
        }
        dict incr masters $group,[[$inst getMaster] getName]
        if {![$inst isDoNotTouch]} {
            lappend problems "$name is not dont_touch"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        set ties [list ${group}_low ${group}_high]
        if {[dict exists $used $name]} {
            set listed [dict get $used $name]
            dict set used_found $name $group
            foreach pin $listed {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
                    lappend problems "$name has no input $pin"
                }
            }
            set loaded 0
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                if {[$iterm isInputSignal] && $pin in $listed && $net_name in [concat $ties {{no net}}]} {
                    lappend problems "used input $name/$pin is on $net_name"
                }
                if {[$iterm isInputSignal] && $pin ni $listed && $net_name ni $ties} {
                    lappend problems "unused input $name/$pin is on $net_name"
                }
                if {[$iterm isOutputSignal] && $net_name in $ties} {
                    lappend problems "output $name/$pin of a used spare drives $net_name"
                }
                if {[$iterm isOutputSignal] && $net ne "NULL" && [drives_load $net]} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                lappend problems "no output of used spare $name drives a load"
            }
            if {[dict exists $release_places $name]} {
                set place [list {*}[$inst getLocation] [$inst getOrient]]
                if {$place ne [dict get $release_places $name]} {
                    lappend problems "used spare $name is at $place, not at [dict get $release_places $name] as in the release"
                }
            } else {
                lappend problems "used spare $name is not in the release database"
            }
        } else {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                if {[$iterm isInputSignal] && $net_name ni $ties} {
                    lappend problems "input $name/[[$iterm getMTerm] getName] is on $net_name"
                }
                if {[$iterm isOutputSignal] && $net_name ni [concat $ties {{no net}}]} {
                    lappend problems "output $name/[[$iterm getMTerm] getName] drives $net_name"
                }
            }
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] bx1 by1 bx2 by2
            set x1 [expr {min($x1, $bx1)}]
            set y1 [expr {min($y1, $by1)}]
            set x2 [expr {max($x2, $bx2)}]
            set y2 [expr {max($y2, $by2)}]
        }
        dict set boxes $group [list $x1 $y1 $x2 $y2]
    }

    foreach name [dict keys $used] {
        if {![dict exists $used_found $name]} {
            lappend problems "used spare $name is not a spare of this database"
        }
    }

    set centres {}
    set dbu [$block getDbUnitsPerMicron]
    dict for {group box} $boxes {
        foreach tie {low high} {
            set net [$block findNet ${group}_$tie]
            if {$net eq "NULL"} {
                lappend problems "tie net ${group}_$tie is missing"
            } elseif {![$net isDoNotTouch]} {
                lappend problems "tie net ${group}_$tie is not dont_touch"
            }
        }
        dict for {master count} $expected {
            set found [expr {[dict exists $masters $group,$master] ? [dict get $masters $group,$master] : 0}]
            if {$found != $count} {
                lappend problems "$group holds $found $master, not $count"
            }
        }
        lassign $box x1 y1 x2 y2
        lappend centres [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
    }
    dict for {key count} $masters {
        if {![dict exists $expected [lindex [split $key ,] 1]]} {
            lappend problems "[lindex [split $key ,] 0] holds $count [lindex [split $key ,] 1]"
        }
    }
    return [list $problems $centres [lsort -unique [dict values $used_found]]]
}

# Largest Manhattan distance from a row point outside the hard blockages to the nearest group centre,
# sampled along the middle of every row at a 1 um step
proc spare_distance {block centres} {
    if {[llength $centres] == 0} {
        return {-1.0 {}}
    }
    set dbu [$block getDbUnitsPerMicron]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set farthest {-1.0 {}}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [list [list [$box xMin] [$box xMax]]]
        foreach blocked $hard {
            lassign $blocked x1 y1 x2 y2
            if {$y1 >= [$box yMax] || $y2 <= [$box yMin]} {
                continue
            }
            set pieces {}
            foreach interval $free {
                lassign $interval a b
                if {$x2 <= $a || $x1 >= $b} {
                    lappend pieces $interval
                    continue
                }
                if {$x1 > $a} {
                    lappend pieces [list $a $x1]
                }
                if {$x2 < $b} {
                    lappend pieces [list $x2 $b]
                }
            }
            set free $pieces
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set offsets [lmap centre $centres { list [lindex $centre 0] [expr {abs([lindex $centre 1] - $y)}] }]
        foreach interval $free {
            lassign [lmap value $interval { expr {double($value) / $dbu} }] a b
            set steps [expr {int(ceil($b - $a))}]
            for {set step 0} {$step <= $steps} {incr step} {
                set x [expr {min($a + $step, $b)}]
                set nearest Inf
                foreach offset $offsets {
                    set nearest [expr {min($nearest, abs([lindex $offset 0] - $x) + [lindex $offset 1])}]
                }
                if {$nearest > [lindex $farthest 0]} {
                    set farthest [list $nearest [list $x $y]]
                }
            }
        }
    }
    return $farthest
}

set start [measure [open_block $start_db]]
set final_block [open_block $stage_db]
set final [measure $final_block]
set hold_share [expr {[dict get $final hold_area] / [dict get $final cell_area]}]

# Used spares are compared with their places in the release database
set used {}
if {$used_spares_file ne ""} {
    set used [read_used_spares $used_spares_file]
}
set release_places {}
if {[dict size $used] > 0} {
    if {$release_db eq ""} {
        puts "AREA FAIL: AREA_RELEASE_DB must name the release database to check the places of used spares"
        exit 1
    }
    set release_block [open_block $release_db]
    foreach name [dict keys $used] {
        set inst [$release_block findInst $name]
        if {$inst ne "NULL"} {
            dict set release_places $name [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
}
lassign [spare_groups $final_block $used $release_places] spare_problems spare_centres used_groups
set group_count [llength $spare_centres]
set expected_groups [tcl::mathop::* {*}$spare_dense_grid]
foreach grid [dict values $spare_grid] {
    incr expected_groups [tcl::mathop::* {*}$grid]
}
lassign [spare_distance $final_block $spare_centres] spare_distance spare_point

# REPORT
set failures {}
puts [format "starting utilization %.2f%% (%s): cells %.0f um2, macros %.0f um2, core %.0f um2" \
    [expr {100.0 * [dict get $start utilization]}] $start_db [dict get $start cell_area] \
    [dict get $start macro_area] [dict get $start core_area]]
puts [format "final utilization %.2f%% (%s): %d cells, %.0f um2, spares apart" [expr {100.0 * [dict get $final utilization]}] \
    $stage_db [dict get $final cells] [dict get $final cell_area]]
puts [format "spares %d groups (%d planned), %d cells, %.1f um2, %.2f%% of cell area" $group_count $expected_groups \
    [dict get $final spare_cells] [dict get $final spare_area] [expr {100.0 * [dict get $final spare_area] / [dict get $final cell_area]}]]
puts [format "used spares %d in %d groups (%s)" [dict size $used] [llength $used_groups] \
    [expr {$used_spares_file eq "" ? "no list" : $used_spares_file}]]
if {$spare_point ne ""} {
    puts [format "largest distance to a spare group %.1f um at %.1f %.1f um (limit %.1f um)" $spare_distance \
        {*}$spare_point $spare_distance_limit]
}
puts [format "hold buffers %d, %.1f um2, %.3f%% of cell area (limit %.1f%%)" [dict get $final hold_cells] \
    [dict get $final hold_area] [expr {100.0 * $hold_share}] [expr {100.0 * $hold_share_limit}]]
if {abs([dict get $start utilization] - $utilization) > $utilization_tolerance} {
    lappend failures [format "starting utilization %.2f%% is not %.0f%%" [expr {100.0 * [dict get $start utilization]}] \
        [expr {100.0 * $utilization}]]
}
if {$hold_share >= $hold_share_limit} {
    lappend failures [format "hold buffers take %.3f%% of cell area" [expr {100.0 * $hold_share}]]
}
if {$group_count != $expected_groups} {
    lappend failures "$group_count spare groups, not $expected_groups"
}
if {[llength $spare_problems] > 0} {
    foreach problem [lrange $spare_problems 0 19] {
        puts "spare check: $problem"
    }
    lappend failures "[llength $spare_problems] spare cell problem(s)"
}
if {$spare_point eq ""} {
    lappend failures "no row point or no spare group to measure the spare distance"
} elseif {$spare_distance > $spare_distance_limit} {
    lappend failures [format "a row point is %.1f um from the nearest spare group" $spare_distance]
}
if {[dict get $final hold_cells] == 0} {
    puts "note: no cell named hold<N>, so no hold buffer was found"
}
if {[llength $failures] > 0} {
    puts "AREA FAIL: [join $failures {, }]"
    exit 1
}
puts "AREA PASS"
