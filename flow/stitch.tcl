source flow/setup.tcl
load_stage place
read_constraints
set report_dir [stage_dir stitch]
set_dont_use $synth_dont_use
routing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# CLOCK DOMAINS AND LEAF GROUPS
# Each flop's clock is traced back through clock gates and buffers to the clock mux of its domain. The
# cell that drives the clock pin names the leaf group. Spare flops share the scan master but their clock
# is tied low, so they are skipped by name.
set flops {core {} ring {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell || [string match $spare_prefix* [plain_name $inst]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set leaf ""
    set domain ""
    while {$domain eq "" && $net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        if {$leaf eq ""} {
            set leaf [plain_name $source]
        }
        dict for {name mux} $domain_clock_muxes {
            if {[plain_name $source] eq $mux} {
                set domain $name
            }
        }
        set clock_input [$source findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$source findITerm A]
        }
        set net [expr {$clock_input eq "NULL" ? "NULL" : [$clock_input getNet]}]
    }
    if {$domain eq ""} {
        error "scan flop [plain_name $inst] has no clock from a domain's clock mux"
    }
    dict lappend flops $domain [list $inst $leaf [centre [$inst getBBox]]]
}
puts "scan flops: [llength [dict get $flops core]] core, [llength [dict get $flops ring]] ring"

# Flops behind one clock gate form one unit, so that they stay consecutive on their chain. Flops on the
# domain's root net are units of their own.
proc make_units {members} {
    set groups [dict create]
    foreach member $members {
        lassign $member inst leaf
        if {[string match *clock_mux* $leaf]} {
            dict set groups [$inst getName] [list $member]
        } else {
            dict lappend groups $leaf $member
        }
    }
    set units {}
    dict for {key group} $groups {
        set x 0
        set y 0
        foreach member $group {
            lassign [lindex $member 2] member_x member_y
            incr x $member_x
            incr y $member_y
        }
        set count [llength $group]
        lappend units [list [expr {$x / $count}] [expr {$y / $count}] $group]
    }
    return $units
}

# Greedy nearest-neighbour path from a start point. A unit is entered at its flop nearest to the
# path's end and walked through by the same rule.
proc order_units {units start} {
    set path {}
    set point $start
    while {[llength $units] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach unit $units {
            foreach member [lindex $unit 2] {
                set gap [distance $point [lindex $member 2]]
                if {$best_distance eq "" || $gap < $best_distance} {
                    set best $index
                    set best_distance $gap
                }
            }
            incr index
        }
        set members [lindex $units $best 2]
        set units [lreplace $units $best $best]
        while {[llength $members] > 0} {
            set next 0
            set next_distance ""
            set index 0
            foreach member $members {
                set gap [distance $point [lindex $member 2]]
                if {$next_distance eq "" || $gap < $next_distance} {
                    set next $index
                    set next_distance $gap
                }
                incr index
            }
            set member [lindex $members $next]
            set members [lreplace $members $next $next]
            lappend path $member
            set point [lindex $member 2]
        }
    }
    return $path
}

# CHAIN ASSIGNMENT
# Each domain's units are taken from west to east into chains of equal length. A gated group that does
# not fit in the chain being filled is carried over to open the next one, and the chain is topped up
# with single flops, so that lengths stay exact and gated groups whole. A group that would overfill
# the next chain with those already carried waits for a later chain instead, since the two four-mode
# bank groups are each nearly a chain long.
proc assign_chains {units count} {
    set remaining [lsort -integer -index 0 $units]
    set total 0
    foreach unit $remaining {
        incr total [llength [lindex $unit 2]]
    }
    set members {}
    set carried {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set target [expr {($total * ($chain + 1)) / $count - ($total * $chain) / $count}]
        set taken $carried
        set carried {}
        set size_taken 0
        foreach unit $taken {
            incr size_taken [llength [lindex $unit 2]]
        }
        set next_target [expr {($total * ($chain + 2)) / $count - ($total * ($chain + 1)) / $count}]
        set size_carried 0
        set left {}
        foreach unit $remaining {
            set size [llength [lindex $unit 2]]
            if {$size_taken >= $target} {
                lappend left $unit
            } elseif {$size_taken + $size <= $target} {
                lappend taken $unit
                incr size_taken $size
            } elseif {$size == 1 || $size_carried + $size > $next_target} {
                lappend left $unit
            } else {
                lappend carried $unit
                incr size_carried $size
            }
        }
        if {$chain == $count - 1} {
            set taken [concat $taken $carried $left]
            set left {}
        }
        set remaining $left
        lappend members $taken
    }
    return $members
}

if {[llength $scan_chain_domains] != $scan_chains} {
    error "scan_chain_domains names [llength $scan_chain_domains] chains, scan_chains is $scan_chains"
}
set chain_members [lrepeat $scan_chains {}]
foreach domain {core ring} {
    set indices [lsearch -all -exact $scan_chain_domains $domain]
    foreach chain $indices members [assign_chains [make_units [dict get $flops $domain]] [llength $indices]] {
        lset chain_members $chain $members
    }
}

# CHAIN ORDER
proc port_point {name} {
    set bterm [$::block findBTerm $name]
    foreach pin [$bterm getBPins] {
        return [centre [$pin getBBox]]
    }
    error "port $name is not placed"
}

# The greedy path leaves a few long jumps and ends far from its output port. Segments are reversed
# (2-opt) between the two fixed ports while that shortens the chain. A cut never falls inside a gated
# group, so every group stays consecutive.
proc shorten_path {path start finish} {
    set xs [list [lindex $start 0]]
    set ys [list [lindex $start 1]]
    set units [list ""]
    foreach member $path {
        lassign [lindex $member 2] x y
        lappend xs $x
        lappend ys $y
        lassign $member inst leaf
        lappend units [expr {[string match *clock_mux* $leaf] ? $inst : $leaf}]
    }
    lappend xs [lindex $finish 0]
    lappend ys [lindex $finish 1]
    lappend units ""
    set path [linsert $path 0 {}]
    lappend path {}
    set last [expr {[llength $xs] - 2}]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 0} {$i < $last} {incr i} {
            if {$i > 0 && [lindex $units $i] eq [lindex $units $i+1]} {
                continue
            }
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                if {$j < $last && [lindex $units $j] eq [lindex $units $j+1]} {
                    continue
                }
                set ax [lindex $xs $i]
                set ay [lindex $ys $i]
                set bx [lindex $xs $i+1]
                set by [lindex $ys $i+1]
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs $j+1]
                set dy [lindex $ys $j+1]
                set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                    - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 0} {
                    set first [expr {$i + 1}]
                    foreach name {xs ys units path} {
                        set values [set $name]
                        set $name [concat [lrange $values 0 $i] [lreverse [lrange $values $first $j]] \
                            [lrange $values $j+1 end]]
                    }
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return [lrange $path 1 end-1]
}

# CHAIN ENDS
# The last flop of a chain drives scan_out in functional use too, so its value must be known after reset.
# A flop is known if it has its reset and every source of its data input, taken back through earlier
# flops, is a known flop or a control input: never an SRAM output, a flop without reset or a data port.
set unknown_ports {slice_data* slice_set* ring_in_data*}

proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        return 0
    }
    set driver [net_driver [$reset getNet]]
    return [expr {$driver ne "NULL" && ![string match *tie* [[[$driver getInst] getMaster] getName]]}]
}

# The flops that feed a flop's data input through logic, or UNKNOWN if an unknown source does
proc data_sources {inst} {
    if {[dict exists $::source_cache $inst]} {
        return [dict get $::source_cache $inst]
    }
    set sources {}
    set seen {}
    set pending [list [[$inst findITerm D] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            foreach pattern $::unknown_ports {
                if {[string match $pattern [$bterm getName]]} {
                    set sources UNKNOWN
                }
            }
        }
        set driver [net_driver $net]
        if {$sources eq "UNKNOWN" || $driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} {
            set sources UNKNOWN
        } elseif {[$source findITerm D] ne "NULL"} {
            lappend sources $source
        } elseif {[$source findITerm CLK] eq "NULL"} {
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    dict set ::source_cache $inst $sources
    return $sources
}

# Greatest fixed point over the flops behind the candidate: all known at first, then every flop without
# reset or with an unknown source is struck out until nothing changes.
proc known_after_reset {inst} {
    set closure [list $inst]
    set visited [dict create $inst 1]
    for {set index 0} {$index < [llength $closure]} {incr index} {
        set sources [data_sources [lindex $closure $index]]
        if {$sources eq "UNKNOWN"} {
            continue
        }
        foreach source $sources {
            if {![dict exists $visited $source]} {
                dict set visited $source 1
                lappend closure $source
            }
        }
    }
    set unknown {}
    foreach flop $closure {
        if {![has_reset $flop] || [data_sources $flop] eq "UNKNOWN"} {
            dict set unknown $flop 1
        }
    }
    set changed 1
    while {$changed && ![dict exists $unknown $inst]} {
        set changed 0
        foreach flop $closure {
            if {[dict exists $unknown $flop]} {
                continue
            }
            foreach source [data_sources $flop] {
                if {[dict exists $unknown $source]} {
                    dict set unknown $flop 1
                    set changed 1
                    break
                }
            }
        }
    }
    return [expr {![dict exists $unknown $inst]}]
}

proc chain_end_allowed {inst} {
    if {![dict exists $::end_cache $inst]} {
        dict set ::end_cache $inst [expr {![string match *stage1* [plain_name $inst]] && [has_reset $inst] \
            && [known_after_reset $inst]}]
    }
    return [dict get $::end_cache $inst]
}
set source_cache {}
set end_cache {}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set path [order_units [lindex $chain_members $chain] [port_point "scan_in\[$chain\]"]]
    set path [shorten_path $path [port_point "scan_in\[$chain\]"] [port_point "scan_out\[$chain\]"]]

    # The last flop drives scan_out in functional use too, so it must hold a known value after reset: it
    # trades places with the nearest earlier flop that may end a chain, of its own leaf group if it can,
    # or else with the nearest such flop of another chain of its domain, below
    set last [expr {[llength $path] - 1}]
    set leaf [lindex $path $last 1]
    if {![chain_end_allowed [lindex $path $last 0]]} {
        set found -1
        foreach same_leaf {1 0} {
            for {set index [expr {$last - 1}]} {$index >= 0 && $found < 0} {incr index -1} {
                if {(!$same_leaf || [lindex $path $index 1] eq $leaf) && [chain_end_allowed [lindex $path $index 0]]} {
                    set found $index
                }
            }
        }
        if {$found < 0} {
            lappend chains $path
            continue
        }
        puts "chain $chain ends on [plain_name [lindex $path $found 0]] in place of [plain_name [lindex $path $last 0]]"
        set moved [lindex $path $found]
        set path [lreplace $path $found $found [lindex $path $last]]
        set path [lreplace $path $last $last $moved]
    }
    lappend chains $path
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set path [lindex $chains $chain]
    set last [lindex $path end]
    if {[chain_end_allowed [lindex $last 0]]} {
        continue
    }
    set best {}
    for {set other 0} {$other < $scan_chains} {incr other} {
        if {$other == $chain || [lindex $scan_chain_domains $other] ne [lindex $scan_chain_domains $chain]} {
            continue
        }
        set other_path [lindex $chains $other]
        for {set index 0} {$index < [llength $other_path] - 1} {incr index} {
            set member [lindex $other_path $index]
            set length [distance [lindex $member 2] [lindex $last 2]]
            if {([llength $best] == 0 || $length < [lindex $best 0]) && [chain_end_allowed [lindex $member 0]]} {
                set best [list $length $other $index]
            }
        }
    }
    if {[llength $best] == 0} {
        error "no flop of the domain of chain $chain may end it"
    }
    lassign $best length other index
    set member [lindex $chains $other $index]
    puts [format "chain %d ends on %s of chain %d, %.1f um away, in place of %s" $chain [plain_name [lindex $member 0]] \
        $other [expr {double($length) / $dbu}] [plain_name [lindex $last 0]]]
    lset chains $other $index $last
    lset chains $chain end $member
}

# STITCHING
set port_buffer sg13g2_buf_2
set buffer_master [[ord::get_db] findMaster $port_buffer]
set core_box [$block getCoreArea]

proc place_by_port {inst name} {
    lassign [port_point $name] x y
    set y [expr {max([$::core_box yMin], min($y, [$::core_box yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set new_links 0
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block scan_link_[incr ::new_links]]
        $iterm connect $net
    }
    return [$iterm getNet]
}

set chain 0
foreach path $chains {
    set in_port "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"

    # Scan input buffer
    set in_net [[$block findBTerm $in_port] getNet]
    if {[llength [$in_net getITerms]] > 0} {
        error "$in_port already drives [llength [$in_net getITerms]] pin(s)"
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    place_by_port $buffer $in_port
    [$buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm X] connect $link

    # Flop to flop
    foreach member $path {
        set inst [lindex $member 0]
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            error "[plain_name $inst]/SCD is already connected"
        }
        $scan_data connect $link
        set link [output_net $inst Q]
    }

    # The tie cell that held the output low gives way to a buffer from the last flop
    set out_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne [lindex $tie_low 0]} {
            error "$out_port is driven by [plain_name $tie], not a tie-low cell"
        }
        $iterm disconnect
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    place_by_port $buffer $out_port
    [$buffer findITerm A] connect $link
    [$buffer findITerm X] connect $out_net
    incr chain
}

# CHECK LINKS
# No chain leaves its domain or ends on a flop that may not end it, and no first stage feeds a flop of the
# other domain
set chain 0
foreach path $chains {
    set domain [lindex $scan_chain_domains $chain]
    foreach member $path {
        if {[lsearch -exact -index 0 [dict get $flops $domain] [lindex $member 0]] < 0} {
            error "chain $chain holds [plain_name [lindex $member 0]] from outside the $domain domain"
        }
    }
    if {![chain_end_allowed [lindex $path end 0]]} {
        error "chain $chain ends on [plain_name [lindex $path end 0]], which may not end a chain"
    }
    incr chain
}

# Length and balance within each domain
foreach domain {core ring} {
    set lengths [lmap chain [lsearch -all -exact $scan_chain_domains $domain] { llength [lindex $chains $chain] }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > $max_chain_length || $longest > (1.0 + $chain_balance) * $shortest} {
        error [format "%s chains of %s flops, planned at most %d and within %.0f%%" $domain $lengths \
            $max_chain_length [expr {100.0 * $chain_balance}]]
    }
}

# LEGALIZE AND REPAIR
# The new port wires can be long, so they are repaired here ahead of the clock tree
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies

# CHAIN REPORT
set report [open $report_dir/chains.rpt w]
puts $report [format "%-5s %-6s %6s %7s %9s  %s" chain domain flops groups wire_um "first .. last"]
set chain 0
foreach path $chains {
    set domain [lindex $scan_chain_domains $chain]
    set wire 0
    set leaves {}
    set previous [port_point "scan_in\[$chain\]"]
    foreach member $path {
        set point [centre [[lindex $member 0] getBBox]]
        incr wire [distance $previous $point]
        set previous $point
        dict set leaves [lindex $member 1] 1
    }
    incr wire [distance $previous [port_point "scan_out\[$chain\]"]]
    set line [format "%-5d %-6s %6d %7d %9.0f  %s .. %s" $chain $domain [llength $path] [dict size $leaves] \
        [expr {double($wire) / $dbu}] [plain_name [lindex $path 0 0]] [plain_name [lindex $path end 0]]]
    puts $report $line
    puts $line
    incr chain
}
close $report

set order [open $report_dir/chain_order.rpt w]
set chain 0
foreach path $chains {
    foreach member $path {
        puts $order "$chain [plain_name [lindex $member 0]]"
    }
    incr chain
}
close $order

estimate_parasitics -placement
source flow/report.tcl
write_stage stitch
