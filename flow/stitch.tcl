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
# cell that drives the clock pin names the leaf group.
set domain_muxes {core u_core_clock_mux/u_mux ring u_ring_clock_mux/u_mux}
set flops {core {} ring {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} {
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
        dict for {name mux} $domain_muxes {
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
# Core units are taken from west to east into seven chains of equal length. A gated group that does not
# fit in the chain being filled is carried over to open the next one, and the chain is topped up with
# single flops, so that lengths stay exact and gated groups whole.
set core_chains 7
set ring_chain 7
set core_units [lsort -integer -index 0 [make_units [dict get $flops core]]]
set core_total [llength [dict get $flops core]]
set chain_members {}
set carried {}
set remaining $core_units
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set target [expr {($core_total * ($chain + 1)) / $core_chains - ($core_total * $chain) / $core_chains}]
    set taken $carried
    set carried {}
    set count 0
    foreach unit $taken {
        incr count [llength [lindex $unit 2]]
    }
    set left {}
    foreach unit $remaining {
        set size [llength [lindex $unit 2]]
        if {$count >= $target} {
            lappend left $unit
        } elseif {$count + $size <= $target} {
            lappend taken $unit
            incr count $size
        } elseif {$size == 1} {
            lappend left $unit
        } else {
            lappend carried $unit
        }
    }
    if {$chain == $core_chains - 1} {
        set taken [concat $taken $carried $left]
        set left {}
    }
    set remaining $left
    lappend chain_members $taken
}
lappend chain_members [make_units [dict get $flops ring]]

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

set chains {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set path [order_units [lindex $chain_members $chain] [port_point "scan_in\[$chain\]"]]
    set path [shorten_path $path [port_point "scan_in\[$chain\]"] [port_point "scan_out\[$chain\]"]]

    # A chain must not end on a synchronizer's first stage, so such a last flop trades places with the
    # nearest earlier flop of its leaf group that is no first stage
    set last [expr {[llength $path] - 1}]
    set leaf [lindex $path $last 1]
    if {[string match *stage1* [plain_name [lindex $path $last 0]]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {![string match *stage1* [plain_name [lindex $path $index 0]]] && [lindex $path $index 1] eq $leaf} {
                set moved [lindex $path $index]
                set path [lreplace $path $index $index [lindex $path $last]]
                set path [lreplace $path $last $last $moved]
                break
            }
        }
    }
    lappend chains $path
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
# No chain leaves its domain or ends on a first stage, and no first stage feeds a flop of the other domain
set chain 0
foreach path $chains {
    set domain [expr {$chain == $ring_chain ? "ring" : "core"}]
    foreach member $path {
        if {[lsearch -exact -index 0 [dict get $flops $domain] [lindex $member 0]] < 0} {
            error "chain $chain holds [plain_name [lindex $member 0]] from outside the $domain domain"
        }
    }
    if {[string match *stage1* [plain_name [lindex $path end 0]]]} {
        error "chain $chain ends on the first stage [plain_name [lindex $path end 0]]"
    }
    incr chain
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
    set domain [expr {$chain == $ring_chain ? "ring" : "core"}]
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
