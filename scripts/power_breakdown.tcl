source flow/settings.tcl

set signoff_dir $::env(SIGNOFF_DIR)
set final_db $::env(FINAL_DB)
set synth_netlist $::env(SYNTH_NETLIST)
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/power/breakdown.rst"}]
file mkdir [file dirname $report_file]

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $final_db
set block [ord::get_db_block]

proc plain {name} {
    string map {\\ {}} $name
}

proc milliwatts {watts} {
    format %.3f [expr {$watts * 1e3}]
}

proc rst_table {channel header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [list $header {} {*}$rows] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    puts $channel [join $lines \n]
    puts $channel ""
}

# Flops of each register group, by flattened name: label, members, expression
set register_groups {
    bank0         {u_config_sync/bank0, g_bank[0]}                      {^u_config_sync/(bank0\[|g_bank\[0\]\.)}
    bank1         {u_config_sync/bank1, g_bank[1]}                      {^u_config_sync/(bank1\[|g_bank\[1\]\.)}
    staging       {u_config_sync/table_macro, table_address, table_data} {^u_config_sync/table_(macro|address|data)\[}
    tag1          {u_slice_input/tag1_fields, tag1_bank*}               {^u_slice_input/tag1_(fields\[|bank_reg|bank_rounding\[|bank_gain\[)}
    tag2          {u_slice_input/tag2}                                  {^u_slice_input/tag2\[}
    amplitude     {u_projection/amplitude}                              {^u_projection/amplitude\[}
    filter        {u_mode_filter/filter_re, filter_im, filter_mode}     {^u_mode_filter/filter_(re|im|mode)\[}
    gain          {u_mode_filter/gain_re, gain_im, gain_mode}           {^u_mode_filter/gain_(re|im|mode)\[}
    filtered      {u_mode_filter/filtered}                              {^u_mode_filter/filtered\[}
    operands      {u_resynthesis lanes, operand_q}                      {^u_resynthesis/g_lane\[\d+\]\.u_lane/operand_q\[}
    partial_sums  {u_mode_filter/sum_re, sum_im}                        {^u_mode_filter/sum_(re|im)\[}
}
set flop_masters {^sg13g2_s?dfrbp_}

# TIMER FIGURES
set channel [open $signoff_dir/report.json]
set json [read $channel]
close $channel
set figure_keys {
    power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw
    internal_power_mw switching_power_mw leakage_power_mw workload_ns period_clk_core_ns
}
foreach key $figure_keys {
    if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $json -> figure($key)]} {
        error "$key missing from $signoff_dir/report.json"
    }
}
set period $figure(period_clk_core_ns)
set workload_ns $figure(workload_ns)

# INSTANCE POWER
set channel [open $signoff_dir/power/instances.tsv]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "unexpected columns in instances.tsv: $header"
}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set power($name) [list $internal $switching $leakage $total]
}
close $channel

# The timer's own group of every instance, as the sign-off power check wrote it
set channel [open $signoff_dir/power/clocks.log]
while {[gets $channel line] >= 0} {
    if {[regexp {^GROUP (clock|sequential) (\S+)$} $line -> group name]} {
        if {$group eq "clock" || ![info exists timer_group($name)]} {
            set timer_group($name) $group
        }
    }
}
close $channel

# MACRO ACCESSES
# Only the enable pins are needed, so the activity file is searched, not sourced.
set channel [open $signoff_dir/activity/activity.tcl]
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\(([^)]*\.A_(?:REN|WEN|MEN))\)" \{(\S+) (\S+)\}} $line -> pin rate duty]} {
        set activity_duty($pin) $duty
    }
}
close $channel

# Liberty energy of one access in pJ (typical corner, A_CLK with A_MEN and A_REN or A_WEN)
set read_energy(RM_IHPSG13_1P_256x48_c2_bm_bist) 37.82
set write_energy(RM_IHPSG13_1P_256x48_c2_bm_bist) 48.44
set read_energy(RM_IHPSG13_1P_512x64_c2_bm_bist) 68.9
set write_energy(RM_IHPSG13_1P_512x64_c2_bm_bist) 80.0

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [plain [$inst getName]] [[$inst getMaster] getName]
    }
}
set macro_rows {}
set largest_remainder 0.0
set timer_macros 0.0
set project_macros 0.0
set cycles [expr {$workload_ns / $period}]
foreach {macro master} [lsort -stride 2 $macros] {
    foreach enable {REN WEN} {
        set pin [string map {/ .} $macro].A_$enable
        if {![info exists activity_duty($pin)]} {
            error "no activity for $pin"
        }
        set exact [expr {$activity_duty($pin) * $cycles}]
        set accesses($enable) [expr {round($exact)}]
        set largest_remainder [expr {max($largest_remainder, abs($exact - $accesses($enable)))}]
        # Each access is one high cycle of a registered enable, so the count must come out whole.
        if {abs($exact - $accesses($enable)) > 0.05} {
            error "$pin: duty $activity_duty($pin) gives [format %.3f $exact] accesses, not a whole number"
        }
    }
    lassign $power($macro) internal switching leakage total
    set access_power [expr {($accesses(REN) * $read_energy($master) + $accesses(WEN) * $write_energy($master)) / $workload_ns * 1e-3}]
    set project [expr {$access_power + $leakage}]
    set timer_macros [expr {$timer_macros + $total}]
    set project_macros [expr {$project_macros + $project}]
    lappend macro_rows [list $macro $accesses(REN) $accesses(WEN) [milliwatts $total] [milliwatts $access_power] \
        [format %.2f [expr {$leakage * 1e6}]] [milliwatts $project] [format %.2f [expr {$project / $total}]]]
}
set project_total [expr {$figure(power_mw) - $figure(macro_power_mw) + $project_macros * 1e3}]

# INSTANCE CLASSES
set clock_cells {}
set logic_cells {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set handle($name) $inst
    set master_of($name) $master
    if {![info exists power($name)]} {
        error "$name has no power in instances.tsv"
    }
    if {[[$inst getMaster] isBlock]} {
        set group_of($name) macro
    } elseif {[info exists timer_group($name)]} {
        set group_of($name) $timer_group($name)
    } else {
        set group_of($name) combinational
    }
    if {[regexp {^(u_[^/]+)/} $name -> unit]} {
        set unit_of($name) $unit
    }
    if {[regexp {^sg13g2_(fill|decap)_} $master]} {
        set row_of($name) "fill and decap cells"
    } elseif {$master eq "sg13g2_antennanp"} {
        set row_of($name) "antenna cells"
    } elseif {[string match spare_* $name]} {
        set row_of($name) "spare cells"
    } elseif {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
        set row_of($name) "tie cells"
    } elseif {$group_of($name) eq "clock"} {
        lappend clock_cells $name
    } elseif {[info exists unit_of($name)]} {
        set row_of($name) $unit_of($name)
    } else {
        lappend logic_cells $name
        set traversed($name) 1
        if {[regexp {^hold\d+$} $name]} {
            set row_of($name) "hold buffers"
        } elseif {[regexp {^(place|rebuffer|wire|fanout|load_slew|split)\d+$} $name]} {
            set row_of($name) "timing-repair buffers"
        }
    }
}
if {[array size power] != [array size master_of]} {
    error "instances.tsv has [array size power] instances, the database [array size master_of]"
}

# TIMER GROUPS
foreach group {clock sequential combinational macro} {
    set group_total($group) 0.0
}
foreach name [array names power] {
    set group_total($group_of($name)) [expr {$group_total($group_of($name)) + [lindex $power($name) 3]}]
}
foreach group {clock sequential combinational macro} {
    set difference [expr {abs($group_total($group) * 1e3 - $figure(${group}_power_mw))}]
    if {$difference > 1e-3 * $figure(power_mw)} {
        error "$group group: instances.tsv gives [milliwatts $group_total($group)] mW, report.json $figure(${group}_power_mw) mW"
    }
}

# ENDPOINTS
# Registers, clock gates and macro input pins of every unit, numbered unit by unit, so that the
# endpoints that a cell reaches can be held as one bit set and counted per unit.
set endpoint_keys {}
foreach name [array names unit_of] {
    if {[info exists row_of($name)] && $row_of($name) ne $unit_of($name)} {
        continue
    }
    if {$group_of($name) eq "macro"} {
        foreach iterm [$handle($name) getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend endpoint_keys [list $unit_of($name) $name/[[$iterm getMTerm] getName]]
            }
        }
    } else {
        lappend endpoint_keys [list $unit_of($name) $name]
    }
}
set index 0
set units {}
foreach key [lsort -index 0 $endpoint_keys] {
    lassign $key unit endpoint
    if {![info exists unit_range($unit)]} {
        set unit_range($unit) [list $index 0]
        lappend units $unit
    }
    lset unit_range($unit) 1 [expr {[lindex $unit_range($unit) 1] + 1}]
    set endpoint_bit($endpoint) [expr {1 << $index}]
    incr index
}

# CONNECTIVITY
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [plain [[$iterm getInst] getName]]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    foreach iterm $loads {
        set load [plain [[$iterm getInst] getName]]
        if {[info exists row_of($load)] && $row_of($load) eq "antenna cells"} {
            continue
        }
        lappend fanin($load) $driver
        if {[info exists traversed($driver)]} {
            if {[info exists traversed($load)]} {
                lappend logic_children($driver) $load
            } elseif {[info exists endpoint_bit($load)]} {
                set direct($driver) [expr {[info exists direct($driver)] ? $direct($driver) | $endpoint_bit($load) : $endpoint_bit($load)}]
            } elseif {[info exists endpoint_bit($load/[[$iterm getMTerm] getName])]} {
                set bit $endpoint_bit($load/[[$iterm getMTerm] getName])
                set direct($driver) [expr {[info exists direct($driver)] ? $direct($driver) | $bit : $bit}]
            }
        } elseif {$group_of($driver) eq "clock"} {
            if {[info exists group_of($load)] && $group_of($load) eq "clock"} {
                lappend clock_children($driver) $load
                set clock_parent($load) $driver
            } else {
                lappend clock_sinks($driver) $load
            }
        }
    }
}

# LOGIC ATTRIBUTION
proc reach {name} {
    if {[info exists ::reached($name)]} {
        return $::reached($name)
    }
    set ::reached($name) 0
    set bits [expr {[info exists ::direct($name)] ? $::direct($name) : 0}]
    if {[info exists ::logic_children($name)]} {
        foreach child $::logic_children($name) {
            set bits [expr {$bits | [reach $child]}]
        }
    }
    set ::reached($name) $bits
}

foreach unit $units {
    lassign $unit_range($unit) low size
    set unit_mask($unit) [expr {((1 << $size) - 1) << $low}]
}
set orphans {}
foreach name $logic_cells {
    set bits [reach $name]
    if {$bits == 0} {
        lappend orphans $name
        continue
    }
    set best ""
    set best_count 0
    foreach unit $units {
        set part [expr {$bits & $unit_mask($unit)}]
        if {$part == 0} {
            continue
        }
        set count [string length [string map {0 {}} [format %llb $part]]]
        if {$count > $best_count} {
            set best $unit
            set best_count $count
        }
    }
    set attributed($name) $best
}

# Cells that reach no endpoint take their driver's unit
set changed 1
while {$changed} {
    set changed 0
    set left {}
    foreach name $orphans {
        set unit ""
        if {[info exists fanin($name)]} {
            foreach driver $fanin($name) {
                if {[info exists unit_of($driver)]} {
                    set unit $unit_of($driver)
                } elseif {[info exists attributed($driver)]} {
                    set unit $attributed($driver)
                }
                if {$unit ne ""} {
                    break
                }
            }
        }
        if {$unit eq ""} {
            lappend left $name
        } else {
            set attributed($name) $unit
            set changed 1
        }
    }
    set orphans $left
}
foreach name $orphans {
    set attributed($name) unattributed
}
foreach name $logic_cells {
    if {![info exists row_of($name)]} {
        set row_of($name) $attributed($name)
    }
}

# CLOCK ATTRIBUTION
proc sink_row {name} {
    if {[info exists ::unit_of($name)]} {
        return $::unit_of($name)
    }
    if {[info exists ::attributed($name)]} {
        return $::attributed($name)
    }
    if {[info exists ::row_of($name)]} {
        return $::row_of($name)
    }
    return unattributed
}

proc clock_reach {name} {
    if {[info exists ::clock_reached($name)]} {
        return $::clock_reached($name)
    }
    set rows [dict create]
    if {[info exists ::clock_sinks($name)]} {
        foreach sink $::clock_sinks($name) {
            dict incr rows [sink_row $sink]
        }
    }
    if {[info exists ::clock_children($name)]} {
        foreach child $::clock_children($name) {
            dict for {row count} [clock_reach $child] {
                dict incr rows $row $count
            }
        }
    }
    set ::clock_reached($name) $rows
}

proc direct_rows {name} {
    set rows [dict create]
    if {[info exists ::clock_sinks($name)]} {
        foreach sink $::clock_sinks($name) {
            dict incr rows [sink_row $sink]
        }
    }
    return $rows
}

proc drives_subtree {name} {
    if {[info exists ::clock_children($name)]} {
        foreach child $::clock_children($name) {
            if {[dict size [clock_reach $child]] > 0} {
                return 1
            }
        }
    }
    return 0
}

# A leaf with sinks in several units is split by sink count. A dummy load shares its driver's split.
foreach name $clock_cells {
    set owner $name
    if {[dict size [clock_reach $name]] == 0 && [info exists clock_parent($name)]} {
        set owner $clock_parent($name)
    }
    set rows [clock_reach $owner]
    if {[dict size $rows] == 1} {
        set clock_share($name) [list [lindex [dict keys $rows] 0] 1.0]
    } elseif {[dict size $rows] > 1 && ![drives_subtree $owner]} {
        set sinks 0
        dict for {row count} $rows {
            incr sinks $count
        }
        set shares {}
        dict for {row count} $rows {
            lappend shares $row [expr {double($count) / $sinks}]
        }
        set clock_share($name) $shares
    } else {
        set clock_share($name) [list "clock tree" 1.0]
    }
}

# PER UNIT
set groups {clock sequential combinational macro}
foreach name [array names power] {
    set shares [expr {[info exists clock_share($name)] ? $clock_share($name) : [list $row_of($name) 1.0]}]
    foreach {row fraction} $shares {
        foreach group $groups {
            if {![info exists unit_power($row,$group)]} {
                set unit_power($row,$group) 0.0
            }
        }
        set unit_power($row,$group_of($name)) [expr {$unit_power($row,$group_of($name)) + $fraction * [lindex $power($name) 3]}]
        set unit_cells($row) [expr {([info exists unit_cells($row)] ? $unit_cells($row) : 0) + $fraction}]
    }
}
set special_rows {"clock tree" "timing-repair buffers" "hold buffers" "tie cells" "spare cells"
    "fill and decap cells" "antenna cells" unattributed}
set ranked {}
foreach row [array names unit_cells] {
    set total 0.0
    foreach group $groups {
        set total [expr {$total + $unit_power($row,$group)}]
    }
    set unit_total($row) $total
    if {$row ni $special_rows} {
        lappend ranked [list $row $total]
    }
}
set unit_order [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
foreach row $special_rows {
    if {[info exists unit_cells($row)]} {
        lappend unit_order $row
    }
}
set unit_rows {}
set unit_sum 0.0
foreach row $unit_order {
    set cells [list $row [format %.0f $unit_cells($row)]]
    foreach group $groups {
        lappend cells [milliwatts $unit_power($row,$group)]
    }
    lappend cells [milliwatts $unit_total($row)] [format %.1f [expr {100.0 * $unit_total($row) / $figure(power_mw) * 1e3}]]
    lappend unit_rows $cells
    set unit_sum [expr {$unit_sum + $unit_total($row)}]
}
set unit_difference [expr {$unit_sum * 1e3 - $figure(power_mw)}]
if {abs($unit_difference) >= 1e-3 * $figure(power_mw)} {
    error "the units add up to [milliwatts $unit_sum] mW against power_mw $figure(power_mw)"
}

# Repair buffers by the unit that their output serves
foreach name $logic_cells {
    if {$row_of($name) eq "timing-repair buffers"} {
        set unit $attributed($name)
        set repair_power($unit) [expr {([info exists repair_power($unit)] ? $repair_power($unit) : 0.0) + [lindex $power($name) 3]}]
        set repair_cells($unit) [expr {([info exists repair_cells($unit)] ? $repair_cells($unit) : 0) + 1}]
    }
}
set repair_rows {}
foreach unit [lsort -command {apply {{a b} {expr {$::repair_power($a) < $::repair_power($b) ? 1 : -1}}}} [array names repair_power]] {
    lappend repair_rows [list $unit $repair_cells($unit) [milliwatts $repair_power($unit)]]
}

# REGISTER GROUPS
# The leaf of a flop is the clock cell that drives its clock pin. Its power, with the dummy loads on
# its net, is shared among its sinks by count.
proc leaf_power {leaf} {
    set total [lindex $::power($leaf) 3]
    if {[info exists ::clock_children($leaf)]} {
        foreach child $::clock_children($leaf) {
            if {[dict size [clock_reach $child]] == 0} {
                set total [expr {$total + [lindex $::power($child) 3]}]
            }
        }
    }
    return $total
}

set group_rows {}
foreach {label members expression} $register_groups {
    set flops {}
    foreach name [array names master_of] {
        if {[regexp $flop_masters $master_of($name)] && [regexp $expression $name] && [string match *_reg $name]} {
            lappend flops $name
        }
    }
    if {[llength $flops] == 0} {
        error "no flop of $label ($expression) in $final_db"
    }
    set flop_power 0.0
    set leaf_sinks [dict create]
    foreach flop $flops {
        set flop_power [expr {$flop_power + [lindex $power($flop) 3]}]
        set net [[$handle($flop) findITerm CLK] getNet]
        set leaf [plain [[[$net getFirstOutput] getInst] getName]]
        dict incr leaf_sinks $leaf
    }
    set leaf_share 0.0
    set sole 0
    dict for {leaf count} $leaf_sinks {
        set sinks [llength $clock_sinks($leaf)]
        set leaf_share [expr {$leaf_share + [leaf_power $leaf] * $count / $sinks}]
        if {$count == $sinks} {
            incr sole
        }
    }
    lappend group_rows [list $label $members [llength $flops] [milliwatts $flop_power] \
        [format %.2f [expr {$flop_power / [llength $flops] * 1e6}]] "[dict size $leaf_sinks] ($sole)" \
        [milliwatts $leaf_share] [milliwatts [expr {$flop_power + $leaf_share}]]]
}

# RECIRCULATION IN THE SYNTHESIZED NETLIST
proc lib_cell {type} {
    set cell [get_lib_cells -quiet */$type]
    if {[llength $cell] == 0} {
        error "no Liberty cell $type"
    }
    return [lindex $cell 0]
}

set channel [open $synth_netlist]
set cell ""
while {[gets $channel line] >= 0} {
    if {[regexp {^  (\S+) \\?(\S+) +\($} $line -> type name]} {
        set cell $name
        set synth_type($cell) $type
        set synth_inputs($cell) {}
        set synth_outputs($cell) {}
        if {![info exists cell_area($type)]} {
            set lib [lib_cell $type]
            set cell_area($type) [get_property $lib area]
            foreach pin [get_lib_pins -of_objects $lib] {
                set pin_direction($type,[regsub {\[\d+\]$} [get_property $pin name] {}]) [get_property $pin direction]
            }
        }
        continue
    }
    if {$line eq "  );"} {
        set cell ""
        continue
    }
    if {$cell eq "" || ![regexp {^    \.(\w+)\((.*?)\),?$} $line -> pin expression]} {
        continue
    }
    foreach net [split [string trim $expression "{} "] ,] {
        set net [string trimleft [string trim $net] \\]
        if {$pin_direction($synth_type($cell),$pin) eq "output"} {
            set synth_driver($net) $cell
            lappend synth_outputs($cell) $net
        } else {
            lappend synth_loads($net) $cell $pin
            lappend synth_inputs($cell) $net
            if {$pin eq "D"} {
                set synth_d($cell) $net
            }
        }
        if {$pin in {Q Q_N}} {
            lappend synth_q($cell) $net
        }
    }
}
close $channel

proc is_logic {cell} {
    expr {![regexp {^(sg13g2_s?dfrbp_|sg13g2_tie|sg13g2_s?lgcp_|RM_)} $::synth_type($cell)]}
}

proc is_repeater {cell} {
    regexp {^sg13g2_(buf|inv)_} $::synth_type($cell)
}

proc loads_of {net} {
    if {[info exists ::synth_loads($net)]} {
        return $::synth_loads($net)
    }
    return {}
}

# Nearest net upstream of the repeaters in front of a net
proc root_net {net} {
    while {[info exists ::synth_driver($net)] && [is_repeater $::synth_driver($net)]} {
        set net [lindex $::synth_inputs($::synth_driver($net)) 0]
    }
    return $net
}

# Logic whose every path ends at this flop's D, grown back from D until no cell is added
proc exclusive_cone {flop} {
    set cone [dict create]
    set candidates {}
    if {[info exists ::synth_driver($::synth_d($flop))]} {
        lappend candidates $::synth_driver($::synth_d($flop))
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach cell $candidates {
            if {[dict exists $cone $cell] || ![is_logic $cell]} {
                continue
            }
            set only 1
            foreach net $::synth_outputs($cell) {
                foreach {load pin} [loads_of $net] {
                    if {!(($load eq $flop && $pin eq "D") || [dict exists $cone $load])} {
                        set only 0
                    }
                }
            }
            if {$only} {
                dict set cone $cell 1
                set changed 1
                foreach net $::synth_inputs($cell) {
                    if {[info exists ::synth_driver($net)]} {
                        lappend candidates $::synth_driver($net)
                    }
                }
            }
        }
    }
    dict keys $cone
}

# Q and its repeated copies
proc q_nets {flop} {
    set nets [dict create]
    set queue $::synth_q($flop)
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        foreach {load pin} [loads_of $net] {
            if {[is_repeater $load]} {
                lappend queue {*}$::synth_outputs($load)
            }
        }
    }
    return $nets
}

# Cells of the cone on a path from Q, then the side inputs they take
proc q_path {cone qnets} {
    set path [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach cell $cone {
            if {[dict exists $path $cell]} {
                continue
            }
            foreach net $::synth_inputs($cell) {
                if {[dict exists $qnets $net] || ([info exists ::synth_driver($net)] && [dict exists $path $::synth_driver($net)])} {
                    dict set path $cell 1
                    set changed 1
                    break
                }
            }
        }
    }
    return $path
}

set synth_cells [array names synth_type]
set mux_rows {}
set tree_rows {}
foreach {label members expression} $register_groups {
    set flops {}
    foreach cell $synth_cells {
        if {[regexp $flop_masters $synth_type($cell)] && [regexp $expression $cell] && [string match *_reg $cell]} {
            lappend flops $cell
        }
    }
    if {[llength $flops] == 0} {
        error "no flop of $label ($expression) in $synth_netlist"
    }

    # A side net of the hold path that reaches eight or more of the group's flops is taken as the
    # load enable. Data nets reach at most one flop per mode.
    set root_flops [dict create]
    foreach flop $flops {
        set cone($flop) [exclusive_cone $flop]
        set qnets($flop) [q_nets $flop]
        set path($flop) [q_path $cone($flop) $qnets($flop)]
        set roots {}
        foreach cell [dict keys $path($flop)] {
            foreach net $synth_inputs($cell) {
                if {[dict exists $qnets($flop) $net]} {
                    continue
                }
                if {[info exists synth_driver($net)] && [dict exists $path($flop) $synth_driver($net)]} {
                    continue
                }
                lappend roots [root_net $net]
            }
        }
        foreach root [lsort -unique $roots] {
            dict lappend root_flops $root $flop
        }
    }
    set enables [dict create]
    dict for {root users} $root_flops {
        if {[llength $users] >= 8} {
            dict set enables $root [llength $users]
        }
    }

    # The multiplexer: the hold path, gates that take the enable, and inverters, each feeding only
    # the multiplexer. Synthesis buffers are left out, since the scan stage removes them before
    # starting utilization is taken.
    set group_cells [dict create]
    set types [dict create]
    set area 0.0
    set recirculating 0
    foreach flop $flops {
        set counted $path($flop)
        set changed 1
        while {$changed} {
            set changed 0
            foreach cell $cone($flop) {
                if {[dict exists $counted $cell]} {
                    continue
                }
                set feeds_mux 1
                foreach net $synth_outputs($cell) {
                    foreach {load pin} [loads_of $net] {
                        if {!(($load eq $flop && $pin eq "D") || [dict exists $counted $load])} {
                            set feeds_mux 0
                        }
                    }
                }
                if {!$feeds_mux} {
                    continue
                }
                set enabled [regexp {^sg13g2_inv_} $synth_type($cell)]
                foreach net $synth_inputs($cell) {
                    if {[dict exists $enables [root_net $net]]} {
                        set enabled 1
                    }
                }
                if {$enabled} {
                    dict set counted $cell 1
                    set changed 1
                }
            }
        }
        if {[dict size $path($flop)] > 0} {
            incr recirculating
        }
        foreach cell [dict keys $counted] {
            dict set group_cells $cell 1
            if {[regexp {^sg13g2_buf_} $synth_type($cell)]} {
                continue
            }
            dict incr types [string map {sg13g2_ {}} $synth_type($cell)]
            set area [expr {$area + $cell_area($synth_type($cell))}]
        }
    }
    set mux_area($label) $area

    # Repeaters from the enable root whose loads are all multiplexer cells or repeaters of the same tree
    set tree [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        dict for {root users} $enables {
            set queue [list $root]
            while {[llength $queue]} {
                set net [lindex $queue 0]
                set queue [lrange $queue 1 end]
                foreach {load pin} [loads_of $net] {
                    if {[dict exists $tree $load] || ![is_repeater $load]} {
                        continue
                    }
                    set inside 1
                    foreach output $synth_outputs($load) {
                        foreach {next next_pin} [loads_of $output] {
                            if {!([dict exists $group_cells $next] || [dict exists $tree $next])} {
                                set inside 0
                            }
                        }
                    }
                    if {$inside} {
                        dict set tree $load 1
                        set changed 1
                    } else {
                        lappend queue {*}$synth_outputs($load)
                    }
                }
            }
        }
    }
    set tree_types [dict create]
    set tree_area 0.0
    foreach cell [dict keys $tree] {
        dict incr tree_types [string map {sg13g2_ {}} $synth_type($cell)]
        set tree_area [expr {$tree_area + $cell_area($synth_type($cell))}]
    }

    set type_text [join [lmap {type number} [lsort -stride 2 -index 1 -integer -decreasing $types] {format "%s %d" $type $number}] ", "]
    set enable_text [join [lmap {root users} $enables {format %d $users}] " + "]
    set tree_text [join [lmap {type number} [lsort -stride 2 -index 1 -integer -decreasing $tree_types] {format "%s %d" $type $number}] ", "]
    set synth_flops($label) [llength $flops]
    lappend mux_rows [list $label [llength $flops] $recirculating $type_text [format %.1f $area] \
        [format %.2f [expr {$area / [llength $flops]}]]]
    lappend tree_rows [list $label [expr {$enable_text eq "" ? "none" : $enable_text}] \
        [expr {$tree_text eq "" ? "none" : $tree_text}] [format %.1f $tree_area]]
}

# CUMULATIVE UTILIZATION
set floorplan_log [file join [file dirname [file dirname $final_db]] check_floorplan.log]
if {[info exists ::env(FLOORPLAN_LOG)]} {
    set floorplan_log $::env(FLOORPLAN_LOG)
}
set channel [open $floorplan_log]
set text [read $channel]
close $channel
if {![regexp {utilization: \(([\d.]+) \+ ([\d.]+)\) / ([\d.]+) um2 = ([\d.]+)%} $text -> start_cells start_macros core start_utilization]} {
    error "no utilization line in $floorplan_log"
}
set floor 51.6
set steps {
    {bank0 bank1} {staging} {tag1 tag2} {amplitude} {filter} {gain} {filtered} {operands} {partial_sums}
}
set removed 0.0
set flops 0
set cumulative_rows [list [list "as built" 0 0.0 [format %.3f [expr {100.0 * ($start_cells + $start_macros) / $core}]] ""]]
foreach step $steps {
    foreach label $step {
        set removed [expr {$removed + $mux_area($label)}]
        incr flops $synth_flops($label)
    }
    set utilization [expr {100.0 * ($start_cells - $removed + $start_macros) / $core}]
    lappend cumulative_rows [list "+ [join $step {, }]" $flops [format %.1f $removed] [format %.3f $utilization] \
        [expr {$utilization >= $floor ? "above" : "below"}]]
}

# REPORT
set channel [open $report_file w]
set run [file tail [file normalize $signoff_dir]]
puts $channel "Power breakdown of $run\n[string repeat = [string length "Power breakdown of $run"]]\n"
puts $channel "Sign-off output $signoff_dir, final database $final_db, synthesized netlist $synth_netlist."
puts $channel "Workload [format %.3f $workload_ns] ns ([format %.1f [expr {$workload_ns / $period}]] cycles of $period ns), typical corner.\n"

puts $channel "Timer groups\n------------\n"
set rows {}
foreach group $groups {
    lappend rows [list $group [format %.3f $figure(${group}_power_mw)] [format %.1f [expr {100.0 * $figure(${group}_power_mw) / $figure(power_mw)}]]]
}
lappend rows [list total [format %.3f $figure(power_mw)] 100.0]
rst_table $channel {group mW %} $rows
rst_table $channel {internal switching leakage} [list [list [format %.3f $figure(internal_power_mw)] \
    [format %.3f $figure(switching_power_mw)] [format %.3f $figure(leakage_power_mw)]]]

puts $channel "Macros\n------\n"
rst_table $channel {macro reads writes "timer mW" "accesses mW" "leakage uW" "project mW" ratio} $macro_rows
puts $channel "Accesses are duty x [format %.1f [expr {$workload_ns / $period}]] cycles, at most [format %.3f $largest_remainder] from a whole number."
puts $channel "Macros: timer [milliwatts $timer_macros] mW, project [milliwatts $project_macros] mW."
puts $channel "Project total: [format %.3f $project_total] mW (timer [format %.3f $figure(power_mw)] mW).\n"

puts $channel "Units\n-----\n"
rst_table $channel {unit cells clock sequential combinational macro "total mW" %} $unit_rows
puts $channel "Sum of units [milliwatts $unit_sum] mW, difference from power_mw [format %+.4f $unit_difference] mW\
    ([format %+.4f [expr {100.0 * $unit_difference / $figure(power_mw)}]]%).\n"
rst_table $channel {"repair buffers serving" cells mW} $repair_rows

puts $channel "Register groups\n---------------\n"
rst_table $channel {group registers flops "flops mW" "uW a flop" "leaves (sole)" "leaf share mW" "total mW"} $group_rows

puts $channel "Recirculating multiplexers\n--------------------------\n"
rst_table $channel {group flops recirculating cells um2 "um2 a flop"} $mux_rows
rst_table $channel {group "enable roots (flops)" "enable tree" "tree um2"} $tree_rows
puts $channel "Starting utilization ($floorplan_log): cells $start_cells um2, macros $start_macros um2,\
    core $core um2, $start_utilization%. Floor $floor%.\n"
rst_table $channel {removed flops um2 utilization floor} $cumulative_rows
close $channel

puts [exec cat $report_file]

# PROJECT FIGURE AGAINST ITS TARGET
# Sign-off judges the timer's figure. The figure with counted macro accesses is held here when a
# limit is given, and an empty limit (the grade's run on a make command line) means none.
if {[info exists ::env(PROJECT_POWER_MAX)] && $::env(PROJECT_POWER_MAX) ne ""} {
    if {$project_total > $::env(PROJECT_POWER_MAX)} {
        puts "POWER FAIL: project figure [format %.3f $project_total] mW over $::env(PROJECT_POWER_MAX) mW"
        exit 1
    }
    puts "POWER PASS: project figure [format %.3f $project_total] mW, at most $::env(PROJECT_POWER_MAX) mW"
}
