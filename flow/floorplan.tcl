source flow/setup.tcl
load_stage scan
read_constraints
set out_dir [stage_dir floorplan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# CELL AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# DERIVED OUTLINE
# A level's outline, rows, macro origins and pin slots are held in its settings. With derive_outline
# set, they are derived here from the scan netlist's area instead, as release 1.0 did, and printed in
# the form of the settings.
proc grid_floor {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc grid_ceil {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc find_macro {name} {
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} {
        error "macro $name not found"
    }
    return [sta::sta_to_db_inst $cells]
}

proc master_size {name} {
    set master [[find_macro $name] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

if {[info exists derive_outline] && $derive_outline} {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]

    set column_names [dict keys $macro_columns]
    set column_widths {}
    foreach column $column_names {
        set width 0.0
        foreach name [dict get $macro_columns $column] {
            set width [expr {max($width, [lindex [master_size $name] 0])}]
        }
        lappend column_widths $width
    }
    set macro_row_width [expr {[tcl::mathop::+ {*}$column_widths] + ([llength $column_names] - 1) * $min_macro_gap}]

    # The die is exactly twice as wide as high. With equal margins all round the core would be too
    # narrow for the macro row, so the core keeps the row's width and the spare height goes to the
    # north and south margins.
    set margin_x [grid_ceil $core_margin $site_width]
    set b [expr {2.0 * $margin_x + 2.0 * $aspect_ratio * $core_margin}]
    set c [expr {4.0 * $margin_x * $core_margin - $core_area}]
    set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
    set core_width [grid_floor [expr {$aspect_ratio * $die_height - 2.0 * $margin_x}] $site_width]
    set core_width [expr {max($core_width, [grid_ceil $macro_row_width $site_width])}]
    set core_rows [expr {round($core_area / $core_width / $row_height)}]
    set die_width [expr {$core_width + 2.0 * $margin_x}]
    set die_height [expr {$die_width / $aspect_ratio}]
    set margin_y [grid_floor [expr {($die_height - $core_rows * $row_height) / 2.0}] $row_height]
    if {$margin_y < $core_margin / 2.0} {
        error [format "north and south margins of %.2f um are too small" $margin_y]
    }
    set core_lx $margin_x
    set core_ly $margin_y
    set core_ux [expr {$core_lx + $core_width}]
    set core_uy [expr {$core_ly + $core_rows * $row_height}]
    set die_box [list 0 0 $die_width $die_height]
    set core_box [list $core_lx $core_ly $core_ux $core_uy]

    # Equal gaps between the columns. North pins face south and south pins north, so each pin edge
    # is put on a row boundary.
    set gap [expr {($core_width - [tcl::mathop::+ {*}$column_widths]) / ([llength $column_names] - 1)}]
    if {$gap < $min_macro_gap} {
        error [format "core is %.1f um wide, which leaves %.1f um between macro columns (at least %.1f needed)" \
            $core_width $gap $min_macro_gap]
    }
    set macro_origins {}
    set x $core_lx
    foreach column $column_names width $column_widths {
        set macro_x [expr {$core_lx + [grid_floor [expr {$x - $core_lx}] $site_width]}]
        lassign [dict get $macro_columns $column] north south
        set height [lindex [master_size $north] 1]
        dict set macro_origins $north [list $macro_x [expr {$core_ly + [grid_floor [expr {$core_uy - $core_ly - $height}] $row_height]}]]
        set height [lindex [master_size $south] 1]
        dict set macro_origins $south [list $macro_x [expr {$core_ly + [grid_ceil $height $row_height] - $height}]]
        set x [expr {$x + $width + $gap}]
    }

    # West and east groups are centred on the core's middle row, north and south groups in the gap
    # between the west and centre columns, every pin on a routing track and two tracks apart.
    set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
    set pin_slots {}
    set middle_column [lindex $column_names [expr {[llength $column_names] / 2}]]
    set west_column [lindex $column_names [expr {[llength $column_names] / 2 - 1}]]
    dict for {edge patterns} $pin_groups {
        set count 0
        foreach pattern $patterns {
            incr count [llength [lsearch -all -glob $port_names $pattern]]
        }
        if {$edge in {west east}} {
            set step [expr {2.0 * $track_pitch_y}]
            set first [expr {($core_ly + $core_uy) / 2.0 - ($count - 1) * $step / 2.0}]
            set first [expr {round($first / $track_pitch_y) * $track_pitch_y}]
            set x [expr {$edge eq "west" ? $pin_length / 2.0 : $die_width - $pin_length / 2.0}]
            dict set pin_slots $edge [list $x $first 0.0 $step]
        } else {
            set side [expr {$edge eq "north" ? 0 : 1}]
            set west_name [lindex [dict get $macro_columns $west_column] $side]
            set middle_name [lindex [dict get $macro_columns $middle_column] $side]
            set gap_x1 [expr {[lindex [dict get $macro_origins $west_name] 0] + [lindex [master_size $west_name] 0] + $macro_halo}]
            set gap_x2 [expr {[lindex [dict get $macro_origins $middle_name] 0] - $macro_halo}]
            set step [expr {2.0 * $track_pitch_x}]
            set first [expr {($gap_x1 + $gap_x2) / 2.0 - ($count - 1) * $step / 2.0}]
            set first [expr {round($first / $track_pitch_x) * $track_pitch_x}]
            set y [expr {$edge eq "north" ? $die_height - $pin_length / 2.0 : $pin_length / 2.0}]
            dict set pin_slots $edge [list $first $y $step 0.0]
        }
    }

    puts "derived outline, for the level's settings:"
    puts [format "set die_box {%s}" [lmap value $die_box { format %.2f $value }]]
    puts [format "set core_box {%s}" [lmap value $core_box { format %.2f $value }]]
    puts "set core_rows $core_rows"
    puts "set macro_origins {"
    dict for {name origin} $macro_origins {
        puts [format "    %-23s {%.2f %.2f}" $name {*}$origin]
    }
    puts "}"
    puts "set pin_slots {"
    dict for {edge slot} $pin_slots {
        puts [format "    %-5s {%.2f %.2f %.2f %.2f}" $edge {*}$slot]
    }
    puts "}"
}

# OUTLINE
lassign $die_box die_lx die_ly die_ux die_uy
lassign $core_box core_lx core_ly core_ux core_uy
if {abs(($core_uy - $core_ly) - $core_rows * $row_height) > 1e-3} {
    error [format "core height %.2f um does not hold %d rows" [expr {$core_uy - $core_ly}] $core_rows]
}
initialize_floorplan -site $site -die_area $die_box -core_area $core_box

# Tracks on the cells' grid in both directions, which the platform's own tracks miss
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# MACROS
set column_names [dict keys $macro_columns]
foreach column $column_names {
    lassign [dict get $macro_columns $column] north south
    foreach name [list $north $south] orientation [list $north_orientation $south_orientation] {
        set inst [find_macro $name]
        place_macro -macro_name [$inst getName] -location [dict get $macro_origins $name] -orientation $orientation -exact
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Edge of a placed macro that carries its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set pins_y {}
    set pins_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend pins_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set distance [dict create \
        south [expr {[tcl::mathfunc::max {*}$pins_y] - [$box yMin]}] \
        north [expr {[$box yMax] - [tcl::mathfunc::min {*}$pins_y]}] \
        west [expr {[tcl::mathfunc::max {*}$pins_x] - [$box xMin]}] \
        east [expr {[$box xMax] - [tcl::mathfunc::min {*}$pins_x]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# MACRO CHECKS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
set grid [expr {round($manufacturing_grid * $dbu)}]
set site_grid [expr {round($site_width * $dbu)}]
set row_grid [expr {round($row_height * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_grid} {
        error "macro $name is off the site grid"
    }
    set edge [pin_edge $inst]
    set edge_y [expr {$edge eq "south" ? [$box yMin] : [$box yMax]}]
    if {($edge_y - [$core yMin]) % $row_grid} {
        error "pin edge of macro $name is off the row grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}

# KEEP-OUTS
# Rows are cut under the macros and their halos. Row segments narrower than a macro gap are cut too:
# their rails would lie between two TopMetal1 straps of the same net and get no supply.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_macro_gap

# A gap wide enough to keep its row segments beside the shallower macro has the same fault, and those
# rows also lie outside every spare band, so a segment that lies wholly between two columns is removed
set column_spans {}
dict for {column names} $macro_columns {
    set x1 {}
    set x2 {}
    foreach name $names {
        set box [[find_macro $name] getBBox]
        lappend x1 [$box xMin]
        lappend x2 [$box xMax]
    }
    lappend column_spans [list [tcl::mathfunc::min {*}$x1] [tcl::mathfunc::max {*}$x2]]
}
set removed_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach west [lrange $column_spans 0 end-1] east [lrange $column_spans 1 end] {
        if {[$box xMin] >= [lindex $west 1] && [$box xMax] <= [lindex $east 0]} {
            odb::dbRow_destroy $row
            incr removed_rows
            break
        }
    }
}
puts "row segments removed between macro columns: $removed_rows"

# Every macro gets a halo, and a deeper channel along its pin edge for pin access
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
proc clip_to_core {x1 y1 x2 y2} {
    lassign $::core_box cx1 cy1 cx2 cy2
    return [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
}
set keepout_report [open $out_dir/keepouts.rpt w]
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[microns [$box xMin]] - $macro_halo}]
    set y1 [expr {[microns [$box yMin]] - $macro_halo}]
    set x2 [expr {[microns [$box xMax]] + $macro_halo}]
    set y2 [expr {[microns [$box yMax]] + $macro_halo}]
    switch [pin_edge $inst] {
        south { set y1 [expr {$y1 - $pin_channel}] }
        north { set y2 [expr {$y2 + $pin_channel}] }
        west  { set x1 [expr {$x1 - $pin_channel}] }
        east  { set x2 [expr {$x2 + $pin_channel}] }
    }
    set region [clip_to_core $x1 $y1 $x2 $y2]
    create_blockage -region $region
    puts $keepout_report "[$inst getName] hard $region pins [pin_edge $inst]"
}

# The placer fills the gaps between neighbouring macros and global routing then overflows at their
# mouths. A gap narrow enough to lose its rows stays empty anyway, and a wider one is kept clear by a
# soft blockage down to the shallower macro's pin edge.
proc macro_box {name} {
    set box [[find_macro $name] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach west $column_names east [lrange $column_names 1 end] {
    if {$east eq ""} {
        break
    }
    foreach side {0 1} {
        lassign [macro_box [lindex [dict get $macro_columns $west] $side]] - west_y1 west_x2 west_y2
        lassign [macro_box [lindex [dict get $macro_columns $east] $side]] east_x1 east_y1 - east_y2
        set x1 [expr {$west_x2 + $macro_halo}]
        set x2 [expr {$east_x1 - $macro_halo}]
        if {$side == 0} {
            set region [clip_to_core $x1 [expr {max($west_y1, $east_y1)}] $x2 $core_uy]
        } else {
            set region [clip_to_core $x1 $core_ly $x2 [expr {min($west_y2, $east_y2)}]]
        }
        create_blockage -region $region -soft
        puts $keepout_report "gap $west-$east [lindex {north south} $side] soft $region"
    }
}
close $keepout_report

# PINS
# Each edge's group takes consecutive slots from its first pin, in the group's order
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set placed_ports {}
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matches [lsort -dictionary [lsearch -all -inline -glob $::ports $pattern]]
        if {[llength $matches] == 0} {
            error "pin pattern $pattern matches no port"
        }
        lappend names {*}$matches
    }
    return $names
}

dict for {edge patterns} $pin_groups {
    lassign [dict get $pin_slots $edge] x y step_x step_y
    if {$edge in {west east}} {
        set layer $pin_layer_horizontal
        set size [list $pin_length $pin_width]
    } else {
        set layer $pin_layer_vertical
        set size [list $pin_width $pin_length]
    }
    foreach name [ports_matching $patterns] {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
        lappend placed_ports $name
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}
set unplaced {}
foreach port $ports {
    if {$port ni $placed_ports} {
        lappend unplaced $port
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin group: $unplaced"
}

set start_utilization [expr {($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
    [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $cell_area $macro_area \
    [expr {100.0 * $start_utilization}]]
if {$start_utilization > $utilization + $utilization_tolerance} {
    error [format "starting utilization %.2f%% is above %.1f%%" [expr {100.0 * $start_utilization}] \
        [expr {100.0 * ($utilization + $utilization_tolerance)}]]
}
write_stage floorplan
