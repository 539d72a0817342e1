source flow/settings.tcl
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/$design.odb"}]
set scan_db [expr {[info exists ::env(CHECK_SCAN_DB)] ? $::env(CHECK_SCAN_DB) : "$build_dir/scan/$design.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc on_grid {value grid} {
    set steps [expr {$value / $grid}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc box_text {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Boxes match the settings to the manufacturing grid
proc same_box {box numbers} {
    set difference 0.0
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] number $numbers {
        set difference [expr {max($difference, abs([microns $value] - $number))}]
    }
    return [expr {$difference < $::manufacturing_grid / 2.0}]
}

proc covers {outer x1 y1 x2 y2} {
    return [expr {[$outer xMin] <= $x1 && [$outer yMin] <= $y1 && [$outer xMax] >= $x2 && [$outer yMax] >= $y2}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
check outline [expr {abs($ratio - $aspect_ratio) < 0.001}] [format "die %.2f x %.2f um, ratio %.4f" \
    [microns [$die dx]] [microns [$die dy]] $ratio]
check core_inside_die [expr {[covers $die [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] "core [box_text $core]"
check die_box [same_box $die $die_box] "die [box_text $die], settings $die_box"
check core_box [same_box $core $core_box] "core [box_text $core], settings $core_box"

# Rows are cut under the macros and in the gaps between them, so the count is the core height in rows,
# and every row left must lie on one of those positions
set row_step [expr {round($row_height * $dbu)}]
set row_count [expr {double([$core dy]) / $row_step}]
set row_ys {}
set off_grid 0
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set position [expr {($y - [$core yMin]) / $row_step}]
    if {($y - [$core yMin]) % $row_step || $position < 0 || $position >= $core_rows
            || [[$row getSite] getHeight] != $row_step} {
        incr off_grid
    }
    lappend row_ys $y
}
check core_rows [expr {abs($row_count - $core_rows) < 1e-6 && $off_grid == 0}] [format \
    "core height %.2f um holds %.2f rows of %.2f um, settings %d, %d heights with rows, %d rows off the grid" \
    [microns [$core dy]] $row_count $row_height $core_rows [llength [lsort -unique $row_ys]] $off_grid]

# UTILIZATION
# Cell area of the scan-inserted netlist before placement, macros from the placed database
set scan [odb::dbDatabase_create]
odb::read_db $scan $scan_db
set cell_area 0.0
foreach inst [[[$scan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
check utilization [expr {abs($start_utilization - $utilization) <= $utilization_tolerance}] [format \
    "(%.0f + %.0f) / %.0f um2 = %.2f%%, target %.1f%%, %.1f%% to %.1f%% allowed" $cell_area $macro_area $core_area \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization}] \
    [expr {100.0 * ($utilization - $utilization_tolerance)}] [expr {100.0 * ($utilization + $utilization_tolerance)}]]

# MACROS
proc find_macro {name} {
    foreach inst $::macros {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    return ""
}

# Edge of the placed macro that carries its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set pins_x {}
    set pins_y {}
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

set expected_count 0
set previous_x ""
dict for {column names} $macro_columns {
    lassign $names north south
    set column_x {}
    foreach name [list $north $south] side {north south} {
        incr expected_count
        set inst [find_macro $name]
        if {$inst eq ""} {
            check "macro $name" 0 "not in the design"
            continue
        }
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        set wanted [expr {$side eq "north" ? $north_orientation : $south_orientation}]
        check "orientation $name" [expr {$orientation eq $wanted}] "$orientation, planned $wanted"
        set facing [pin_edge $inst]
        set inward [expr {$side eq "north" ? "south" : "north"}]
        check "pin_edge $name" [expr {$facing eq $inward}] "pins on the $facing edge, toward the core centre is $inward"
        if {$side eq "north"} {
            set margin [expr {[$core yMax] - [$box yMax]}]
        } else {
            set margin [expr {[$box yMin] - [$core yMin]}]
        }
        check "edge $name" [expr {$margin >= 0 && [microns $margin] < $row_height}] \
            [format "%.2f um from the %s core edge" [microns $margin] $side]
        check "inside_core $name" [covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [box_text $box]
        set origin [format "%.2f %.2f" [microns [$box xMin]] [microns [$box yMin]]]
        set planned [expr {[dict exists $macro_origins $name] ? [dict get $macro_origins $name] : "none"}]
        set origin_ok [expr {$planned ne "none" && abs([microns [$box xMin]] - [lindex $planned 0]) < $manufacturing_grid / 2.0
            && abs([microns [$box yMin]] - [lindex $planned 1]) < $manufacturing_grid / 2.0}]
        check "origin $name" $origin_ok "($origin), settings ($planned)"
        set grid_ok [expr {[on_grid [microns [$box xMin]] $manufacturing_grid] && [on_grid [microns [$box yMin]] $manufacturing_grid]}]
        set site_ok [on_grid [microns [expr {[$box xMin] - [$core xMin]}]] $site_width]
        set edge_y [expr {$facing eq "south" ? [$box yMin] : [$box yMax]}]
        set row_ok [on_grid [microns [expr {$edge_y - [$core yMin]}]] $row_height]
        check "grid $name" [expr {$grid_ok && $site_ok && $row_ok}] \
            "manufacturing grid $grid_ok, site grid $site_ok, pin edge on a row boundary $row_ok"
        check "fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
        lappend column_x [$box xMin] [$box xMax]
    }
    if {[llength $column_x] == 4} {
        set column_left [tcl::mathfunc::min {*}$column_x]
        set column_right [tcl::mathfunc::max {*}$column_x]
        if {$previous_x ne ""} {
            set gap [microns [expr {$column_left - $previous_x}]]
            check "gap before $column" [expr {$gap >= $min_macro_gap}] [format "%.2f um, at least %.1f" $gap $min_macro_gap]
        }
        set previous_x $column_right
    }
}
check macro_count [expr {[llength $macros] == $expected_count}] "[llength $macros] macros, $expected_count planned"
set overlaps {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend overlaps "[$inst getName]/[$other getName]"
        }
    }
}
check macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs"

# KEEP-OUTS
set hard_blockages {}
set soft_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft_blockages
    } else {
        lappend hard_blockages [$blockage getBBox]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set channel [expr {round(($macro_halo + $pin_channel) * $dbu)}]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    switch [pin_edge $inst] {
        south { set y1 [expr {[$box yMin] - $channel}] }
        north { set y2 [expr {[$box yMax] + $channel}] }
        west  { set x1 [expr {[$box xMin] - $channel}] }
        east  { set x2 [expr {[$box xMax] + $channel}] }
    }
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    set covered 0
    foreach blockage $hard_blockages {
        if {[covers $blockage $x1 $y1 $x2 $y2]} {
            set covered 1
        }
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
            incr intruders
        }
    }
    check "keepout [string map {\\ {}} [$inst getName]]" [expr {$covered && $intruders == 0}] [format \
        "halo %.1f um, pin channel %.1f um, hard blockage %d, cells inside %d" $macro_halo $pin_channel $covered $intruders]
}
set gap_count [expr {2 * ([dict size $macro_columns] - 1)}]
check soft_blockages [expr {$soft_blockages >= $gap_count}] "$soft_blockages soft blockages over $gap_count macro gaps"

# PINS
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return ""
}
proc pin_side {box} {
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set column_names [dict keys $macro_columns]
set centre_column [lindex $column_names [expr {[llength $column_names] / 2}]]
set west_column [lindex $column_names [expr {[llength $column_names] / 2 - 1}]]
set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
set placed_ports {}

# Each edge's group takes consecutive slots from its first pin, in the group's order
dict for {edge patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
    }
    lappend placed_ports {*}$names
    lassign [dict get $pin_slots $edge] slot_x slot_y step_x step_y
    set wrong {}
    foreach name $names {
        set box [pin_box [$block findBTerm $name]]
        set x [expr {$slot_x}]
        set y [expr {$slot_y}]
        set slot_x [expr {$slot_x + $step_x}]
        set slot_y [expr {$slot_y + $step_y}]
        if {$box eq ""} {
            lappend wrong "$name unplaced"
            continue
        }
        set side [pin_side $box]
        set layer [[$box getTechLayer] getName]
        set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        if {$side ne $edge} {
            lappend wrong "$name on $side"
        } elseif {$layer ni $signal_layers} {
            lappend wrong "$name on $layer"
        } elseif {abs($centre_x - $x) > $manufacturing_grid / 2.0 || abs($centre_y - $y) > $manufacturing_grid / 2.0} {
            lappend wrong [format "%s at (%.2f %.2f), slot (%.2f %.2f)" $name $centre_x $centre_y $x $y]
        } elseif {$edge in {north south}} {
            set side_index [expr {$edge eq "north" ? 0 : 1}]
            set west_box [[find_macro [lindex [dict get $macro_columns $west_column] $side_index]] getBBox]
            set centre_box [[find_macro [lindex [dict get $macro_columns $centre_column] $side_index]] getBBox]
            if {$centre_x < [microns [$west_box xMax]] || $centre_x > [microns [$centre_box xMin]]} {
                lappend wrong [format "%s at x %.1f" $name $centre_x]
            }
        }
    }
    check "pins $edge" [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
        "[llength $names] pins [expr {[llength $wrong] ? "misplaced: [lrange $wrong 0 9]" : "on their slots"}]"
}
set strays {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        lappend strays [$bterm getName]
    }
}
check pin_groups [expr {[llength $strays] == 0}] "ports outside every group: [llength $strays] $strays"

# SCAN
# Spare flops share the scan master but are tied off, so they are counted apart and belong to no chain
set flops 0
set plain {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} {
        continue
    }
    if {[string match $spare_prefix* [plain_name $inst]]} {
        incr spare_flops
    } elseif {$master ne $scan_cell} {
        incr flops
        lappend plain [plain_name $inst]
    } else {
        incr flops
        lappend scan_flops $inst
    }
}
check scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
    "$flops flip-flops, [llength $plain] not $scan_cell [lrange $plain 0 4], $spare_flops spare flops apart"

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock is traced back through clock gates and buffers to the clock mux of a domain
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        set source [$driver getInst]
        dict for {domain mux} $::domain_clock_muxes {
            if {[plain_name $source] eq $mux} {
                return $domain
            }
        }
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

set domain_of [dict create]
set domain_counts [dict create core 0 ring 0 none 0]
set unclocked {}
foreach inst $scan_flops {
    set domain [clock_domain $inst]
    dict set domain_of $inst $domain
    dict incr domain_counts $domain
    if {$domain eq "none"} {
        lappend unclocked [plain_name $inst]
    }
}
check scan_domains [expr {[llength $unclocked] == 0}] "[dict get $domain_counts core] core and\
    [dict get $domain_counts ring] ring scan flops, [llength $unclocked] without a domain clock [lrange $unclocked 0 4]"

foreach domain {core ring} {
    check "scan_count $domain" [expr {[dict get $domain_counts $domain] == [dict get $domain_scan_flops $domain]}] \
        "[dict get $domain_counts $domain] $domain scan flops, [dict get $domain_scan_flops $domain] in the specification"
}

# Even split of each domain over its chains, as stitching will make it
foreach domain {core ring} {
    set count [llength [lsearch -all -exact $scan_chain_domains $domain]]
    set planned [expr {$count > 0 ? ([dict get $domain_counts $domain] + $count - 1) / $count : 0}]
    check "scan_plan $domain" [expr {$count > 0 && $planned > 0 && $planned <= $max_chain_length}] \
        "[dict get $domain_counts $domain] flops over $count chains, longest $planned, at most $max_chain_length"
}

# Chains are traced from each scan input port through the scan data inputs to a scan output port. A
# net that holds no scan data input is followed through the one buffer that leads on to the chain.
# Repair puts up to five repeaters on the long wires from a chain end to its port, so the search goes
# eight buffers deep.
proc chain_link {net depth} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::scan_cell && [[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [llength [chain_link $output [expr {$depth - 1}]]] > 0} {
                return [list buffer $output]
            }
        }
    }
    return {}
}

# The flops of one chain in order and the port that it ends on, or an empty port if the trace breaks
proc chain_flops {port} {
    set net [[$::block findBTerm $port] getNet]
    set members {}
    while {$net ne "NULL" && [llength $members] < 100000} {
        lassign [chain_link $net 8] kind object
        switch $kind {
            flop {
                lappend members $object
                set net [[$object findITerm Q] getNet]
            }
            buffer {
                set net $object
            }
            port {
                return [list $members [$object getName]]
            }
            default {
                return [list $members ""]
            }
        }
    }
    return [list $members ""]
}

set stitched 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
        incr stitched
    }
}
if {$stitched == 0} {
    set open_scan_inputs 0
    foreach inst $scan_flops {
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            incr open_scan_inputs
        }
    }
    puts "NOTE scan_chains: not stitched yet, $open_scan_inputs scan data inputs open"
} else {
    set lengths [dict create core {} ring {}]
    set broken {}
    set strangers {}
    set on_chains [dict create]
    set repeated 0
    puts [format "%-5s %-6s %6s  %s" chain domain flops "first .. last"]
    for {set index 0} {$index < $scan_chains} {incr index} {
        set domain [lindex $scan_chain_domains $index]
        lassign [chain_flops "scan_in\[$index\]"] members end_port
        if {$end_port ne "scan_out\[$index\]"} {
            lappend broken "$index ends on '$end_port'"
        }
        foreach inst $members {
            if {[dict exists $on_chains $inst]} {
                incr repeated
            }
            dict set on_chains $inst $index
            set flop_domain [expr {[dict exists $domain_of $inst] ? [dict get $domain_of $inst] : "spare"}]
            if {$flop_domain ne $domain} {
                lappend strangers "[plain_name $inst] ($flop_domain) on $index"
            }
        }
        dict lappend lengths $domain [llength $members]
        puts [format "%-5d %-6s %6d  %s .. %s" $index $domain [llength $members] \
            [expr {[llength $members] ? [plain_name [lindex $members 0]] : "-"}] \
            [expr {[llength $members] ? [plain_name [lindex $members end]] : "-"}]]
    }
    set missing 0
    foreach inst $scan_flops {
        if {![dict exists $on_chains $inst]} {
            incr missing
        }
    }
    check scan_chains [expr {[llength $broken] == 0 && $missing == 0 && $repeated == 0}] \
        "$scan_chains chains, [llength $broken] broken [lrange $broken 0 3], [dict size $on_chains] flops on chains,\
        $missing scan flops on none, $repeated twice"
    check chain_domains [expr {[llength $strangers] == 0}] \
        "[llength $strangers] flops on a chain of another domain [lrange $strangers 0 4]"
    set longest_all 0
    dict for {domain domain_lengths} $lengths {
        set shortest [tcl::mathfunc::min {*}$domain_lengths]
        set longest [tcl::mathfunc::max {*}$domain_lengths]
        set longest_all [expr {max($longest_all, $longest)}]
        check "chain_balance $domain" [expr {$shortest > 0 && $longest <= (1.0 + $chain_balance) * $shortest}] \
            [format "lengths %s, within %.0f%% planned" $domain_lengths [expr {100.0 * $chain_balance}]]
    }
    check chain_length [expr {$longest_all <= $max_chain_length}] "longest $longest_all flops, at most $max_chain_length"
}

# LAYERS
set layer_names [lmap layer [$tech getLayers] { $layer getName }]
set top_signal_index [lsearch $layer_names $max_signal_layer]
set top_supply_index [lsearch $layer_names $top_supply_layer]
check signal_layer_setting [expr {$max_signal_layer eq "Metal5" && [lindex $signal_layers end] eq "Metal5"}] \
    "signals up to $max_signal_layer"
check supply_layer_setting [expr {$top_supply_layer eq "TopMetal1"}] "supplies up to $top_supply_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {$box eq ""} {
        continue
    }
    set index [lsearch $layer_names [[$box getTechLayer] getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$index > $top_supply_index} {
            lappend high_pins [$bterm getName]
        }
    } elseif {$index > $top_signal_index} {
        lappend high_pins [$bterm getName]
    }
}
check pin_layers [expr {[llength $high_pins] == 0}] "pins above their top layer: $high_pins"
set high_supply 0
set supply_pin_layers {}
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
            if {$layer ne "" && [lsearch $layer_names $layer] > $top_supply_index} {
                incr high_supply
            }
        }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
check supply_layers [expr {$high_supply == 0}] "$high_supply supply shapes above $top_supply_layer"
check supply_pins [expr {[llength $supply_pin_layers] > 0 && [lsort -unique $supply_pin_layers] eq $top_supply_layer}] \
    "[llength $supply_pin_layers] supply pin shapes on [lsort -unique $supply_pin_layers]"

# Metal5 tracks left to signals, along vertical cuts through every macro column and gap
set metal5 [$tech findLayer Metal5]
set spacing [$metal5 getSpacing]
set wire_width [$metal5 getWidth]
set straps {}
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal5 && [$box getDX] > [$box getDY]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}
set pitch [expr {round($track_pitch_y * $dbu)}]
set worst_free 1.0
set cuts {}
foreach inst $macros {
    lappend cuts [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
}
lappend cuts [expr {([$core xMin] + [$core xMax]) / 2}]
foreach x $cuts {
    set first [expr {[$core yMin] / $pitch + 1}]
    set last [expr {([$core yMax] - 1) / $pitch}]
    set blocked [dict create]
    foreach strap $straps {
        lassign $strap x1 x2 y1 y2
        if {$x < $x1 || $x > $x2} {
            continue
        }
        set low [expr {int(ceil(double($y1 - $wire_width / 2 - $spacing) / $pitch))}]
        set high [expr {int(floor(double($y2 + $wire_width / 2 + $spacing) / $pitch))}]
        for {set track [expr {max($low, $first)}]} {$track <= min($high, $last)} {incr track} {
            dict set blocked $track 1
        }
    }
    set total [expr {$last - $first + 1}]
    set worst_free [expr {min($worst_free, double($total - [dict size $blocked]) / $total)}]
}
check metal5_tracks [expr {$worst_free >= $metal5_min_free}] [format "%.1f%% of Metal5 tracks free at worst, at least %.0f%%" \
    [expr {100.0 * $worst_free}] [expr {100.0 * $metal5_min_free}]]

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
check supply_connections [expr {$open_supplies == 0}] "$open_supplies supply pins unconnected"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
