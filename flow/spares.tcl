source flow/setup.tcl
load_stage gplace
set report_dir [stage_dir spares]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Parts of the intervals {x1 x2} that lie outside x1..x2
proc subtract {intervals x1 x2} {
    set pieces {}
    foreach interval $intervals {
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
    return $pieces
}

proc intersect {first second} {
    set pieces {}
    foreach one $first {
        foreach other $second {
            set a [expr {max([lindex $one 0], [lindex $other 0])}]
            set b [expr {min([lindex $one 1], [lindex $other 1])}]
            if {$a < $b} {
                lappend pieces [list $a $b]
            }
        }
    }
    return $pieces
}

# KEEP-OUTS
# Every blockage, hard or soft, and every macro with its halo. Placed groups join the list.
set keepouts {}
set hard_keepouts {}
foreach blockage [$block getBlockages] {
    set box [box_list [$blockage getBBox]]
    lappend keepouts $box
    if {![$blockage isSoft]} {
        lappend hard_keepouts $box
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
}

# ROWS
set row_segments {}
set row_orientation {}
foreach row [$block getRows] {
    lassign [box_list [$row getBBox]] x1 y1 x2 y2
    dict lappend row_segments $y1 [list $x1 $x2]
    dict set row_orientation $y1 [$row getOrient]
}

# GROUP LAYOUT
# Cells are laid out west to east and wrap to the next row at spare_row_width
set group_cells {}
dict for {master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells $master
    }
}
lappend group_cells [lindex $tie_low 0] [lindex $tie_high 0]

set layout {}
set limit [expr {round($spare_row_width * $dbu)}]
set x 0
set row 0
set group_width 0
set group_area 0.0
foreach master $group_cells {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "spare master $master not found"
    }
    set width [$db_master getWidth]
    if {$x > 0 && $x + $width > $limit} {
        incr row
        set x 0
    }
    lappend layout [list $master $x $row]
    incr x $width
    set group_width [expr {max($group_width, $x)}]
    set group_area [expr {$group_area + [microns $width] * [microns [$db_master getHeight]]}]
}
set group_rows [expr {$row + 1}]
set group_height [expr {$group_rows * $row_step}]
puts [format "spare group: %d cells in %d rows, %.2f x %.2f um, %.1f um2" [llength $group_cells] $group_rows \
    [microns $group_width] [microns $group_height] $group_area]

# Lower left corner of the free spot for a group nearest to the point x y, on the site grid of whole rows
proc find_spot {x y} {
    set best {}
    set best_distance {}
    set target_x [expr {$x - $::group_width / 2}]
    set target_y [expr {$y - $::group_height / 2}]
    set candidates [lmap row_y [dict keys $::row_segments] { list [expr {abs($row_y - $target_y)}] $row_y }]
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate dy row_y
        if {$best_distance ne "" && $dy >= $best_distance} {
            break
        }
        set free [dict get $::row_segments $row_y]
        for {set row 1} {$row < $::group_rows} {incr row} {
            set next_y [expr {$row_y + $row * $::row_step}]
            set free [intersect $free [expr {[dict exists $::row_segments $next_y] ? [dict get $::row_segments $next_y] : {}}]]
        }
        set top_y [expr {$row_y + $::group_height}]
        foreach box $::keepouts {
            lassign $box x1 y1 x2 y2
            if {$y1 < $top_y && $y2 > $row_y} {
                set free [subtract $free $x1 $x2]
            }
        }
        foreach interval $free {
            lassign $interval a b
            set first [expr {$a + ($::site_step - ($a - [$::core xMin]) % $::site_step) % $::site_step}]
            set last [expr {$b - $::group_width}]
            set spot_x [expr {[$::core xMin] + round(double($target_x - [$::core xMin]) / $::site_step) * $::site_step}]
            set spot_x [expr {min(max($spot_x, $first), $last - ($last - [$::core xMin]) % $::site_step)}]
            if {$spot_x < $first} {
                continue
            }
            set distance [expr {abs($spot_x - $target_x) + $dy}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $spot_x $row_y]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error [format "no free spot for a spare group near %.1f %.1f um" [microns $x] [microns $y]]
    }
    return $best
}

# GRID POINTS
# Each macro column's band lies between the pin-edge channels of its two macros. A gap between columns
# is added to the taller band, because the rows in the gap reach as far north and south as that band.
proc keepout_of {name} {
    set inst [$::block findInst [string map {/ \\/} $name]]
    if {$inst eq "NULL"} {
        error "macro $name not found"
    }
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    foreach box $::hard_keepouts {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
            return $box
        }
    }
    error "macro $name has no keep-out"
}

set bands {}
dict for {column macros} $macro_columns {
    lassign [keepout_of [lindex $macros 0]] x1 north_y x2 -
    lassign [keepout_of [lindex $macros 1]] - - - south_y
    lappend bands [list $x1 $south_y $x2 $north_y]
}
for {set index 1} {$index < [llength $bands]} {incr index} {
    set west [lindex $bands [expr {$index - 1}]]
    set east [lindex $bands $index]
    if {[lindex $west 3] - [lindex $west 1] > [lindex $east 3] - [lindex $east 1]} {
        lset bands [expr {$index - 1}] 2 [lindex $east 0]
    } else {
        lset bands $index 0 [lindex $west 2]
    }
}
lset bands 0 0 [$core xMin]
lset bands end 2 [$core xMax]

proc grid_points {box columns rows} {
    lassign $box x1 y1 x2 y2
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($x1 + ($column + 0.5) * ($x2 - $x1) / $columns)}] \
                [expr {round($y1 + ($row + 0.5) * ($y2 - $y1) / $rows)}]]
        }
    }
    return $points
}

set points {}
foreach band $bands {column grid} $spare_grid {
    lassign $band x1 y1 x2 y2
    puts [format "band %-6s %.2f %.2f %.2f %.2f um, %s groups" $column [microns $x1] [microns $y1] [microns $x2] \
        [microns $y2] [join $grid x]]
    lappend points {*}[grid_points $band {*}$grid]
}

# The dense share covers the middle 80% of the dense modules' cells in each direction
set dense_x {}
set dense_y {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach module $spare_dense_modules {
        if {[string match $module/* $name]} {
            lassign [box_list [$inst getBBox]] x1 y1 x2 y2
            lappend dense_x [expr {($x1 + $x2) / 2}]
            lappend dense_y [expr {($y1 + $y2) / 2}]
        }
    }
}
set count [llength $dense_x]
if {$count == 0} {
    error "no cells found in $spare_dense_modules"
}
set dense_x [lsort -integer $dense_x]
set dense_y [lsort -integer $dense_y]
set lower [expr {$count / 10}]
set upper [expr {$count - 1 - $count / 10}]
set dense_box [list [lindex $dense_x $lower] [lindex $dense_y $lower] [lindex $dense_x $upper] [lindex $dense_y $upper]]
puts [format "dense share over %d cells of %s: %.2f %.2f %.2f %.2f um, %s groups" $count $spare_dense_modules \
    {*}[lmap value $dense_box {microns $value}] [join $spare_dense_grid x]]
lappend points {*}[grid_points $dense_box {*}$spare_dense_grid]

# GROUPS
# Each group is placed FIRM on free legal sites, and the place stage legalizes the logic around it. A
# legalizer run with the spares movable spreads a group over up to 35 x 30 um, and dont_touch alone
# does not keep the detailed placements of later stages from moving a spare. The logic is left as
# global placement put it, so that placement repair starts from there as before.
set spare_insts {}
set centres {}
set largest_shift 0.0
set group_index 0
foreach point $points {
    set group [format "%sg%02d" $spare_prefix $group_index]
    lassign [find_spot {*}$point] origin_x origin_y
    set centre [list [microns [expr {$origin_x + $group_width / 2}]] [microns [expr {$origin_y + $group_height / 2}]]]
    lappend centres $centre
    set shift [expr {abs([lindex $centre 0] - [microns [lindex $point 0]]) + abs([lindex $centre 1] - [microns [lindex $point 1]])}]
    set largest_shift [expr {max($largest_shift, $shift)}]
    lappend keepouts [list [expr {$origin_x - $site_step}] $origin_y [expr {$origin_x + $group_width + $site_step}] \
        [expr {$origin_y + $group_height}]]

    set low_net [odb::dbNet_create $block ${group}_low]
    set high_net [odb::dbNet_create $block ${group}_high]
    set counts {}
    foreach cell $layout {
        lassign $cell master dx row
        set type [regsub {_\d+$} [regsub {^sg13g2_} $master {}] {}]
        set name ${group}_${type}_[expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        dict incr counts $type
        make_instance $name $master
        set inst [$block findInst $name]
        lappend spare_insts $inst

        set y [expr {$origin_y + $row * $row_step}]
        place_inst -name $name -location [list [microns [expr {$origin_x + $dx}]] [microns $y]] \
            -orientation [dict get $row_orientation $y] -status FIRM

        # Every input is held at its inactive level and every output is left open
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[list $master $pin] eq $tie_low} {
                $iterm connect $low_net
            } elseif {[list $master $pin] eq $tie_high} {
                $iterm connect $high_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$pin in $spare_high_pins ? $high_net : $low_net}]
            }
        }
    }
    incr group_index
}

# DONT_TOUCH
# Supplies are joined first, because global_connect skips dont_touch cells
global_connect
set_dont_touch [get_cells $spare_prefix*]
set_dont_touch [get_nets $spare_prefix*]

# SUMMARY
# Largest Manhattan distance from a row point outside the hard keep-outs to the centre of the nearest
# group, sampled along the middle of every row at a 1 um step, and the largest shift of a group
# from its grid point
set farthest 0.0
set farthest_point {}
dict for {row_y segments} $row_segments {
    set free $segments
    foreach box $hard_keepouts {
        lassign $box x1 y1 x2 y2
        if {$y1 < $row_y + $row_step && $y2 > $row_y} {
            set free [subtract $free $x1 $x2]
        }
    }
    set y [microns [expr {$row_y + $row_step / 2}]]
    set offsets [lmap centre $centres { list [lindex $centre 0] [expr {abs([lindex $centre 1] - $y)}] }]
    foreach interval $free {
        lassign [lmap value $interval {microns $value}] a b
        set steps [expr {int(ceil($b - $a))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {min($a + $step, $b)}]
            set nearest Inf
            foreach offset $offsets {
                set nearest [expr {min($nearest, abs([lindex $offset 0] - $x) + [lindex $offset 1])}]
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_point [list $x $y]
            }
        }
    }
}

set summary [open $report_dir/spares.rpt w]
foreach line [list \
        [format "spare_groups %d" [llength $centres]] \
        [format "spare_cells %d" [llength $spare_insts]] \
        [format "spare_area_um2 %.1f" [expr {[llength $centres] * $group_area}]] \
        [format "spare_shift_um %.1f" $largest_shift] \
        [format "spare_distance_um %.1f at %.1f %.1f (limit %.1f)" $farthest {*}$farthest_point $spare_distance_limit]] {
    puts $summary $line
    puts $line
}
close $summary
write_stage spares
