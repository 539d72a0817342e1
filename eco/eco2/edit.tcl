# STATUS bit 5 (TABLE_LANDED) and IDENT revision 1 on release 1.2's spares. Sourced by flow/eco_metal.tcl,
# whose procedures pick spares and change pins.

# START NETLIST
set table_finish [find_inst u_config_sync/table_finish_reg]
set table_result [find_inst u_config_sync/table_result_ring_reg]
set write_low_5 [find_inst {u_ring_node/write_low[5]_reg}]
set read_value_5 [find_inst {u_ring_node/read_value[5]_reg}]
set read_value_4 [find_inst {u_ring_node/read_value[4]_reg}]
set sticky_15 [find_inst {u_ring_node/sticky[15]_reg}]
set read_value_5_next [[$read_value_5 findITerm D] getNet]
set read_value_4_next [[$read_value_4 findITerm D] getNet]

# STICKY BIT
# next = set | (Q & ~clear) as o21ai(Q_N, clear, ~set), with set = table_finish & ~table_result_ring
# and clear = status_write & write_value[5]. The result register's Q_N is an open output today.
set flop [take_spare sdfrbp [anchor $table_finish $table_result $write_low_5 $read_value_5]]
set next_gate [take_spare o21ai [anchor $flop]]
set set_gate [take_spare nand2 [anchor $flop $table_finish $table_result]]
set status_write [node status_write true [centre $flop]]
set clear_gate [take_spare and2 [anchor $flop $write_low_5 $status_write]]

join_pin $set_gate A [[$table_finish findITerm Q] getNet]
join_pin $set_gate B [[$table_result findITerm Q_N] getNet]
set landed_set_n [drive $set_gate Y landed_set_n]

join_pin $clear_gate A $status_write
join_pin $clear_gate B [[$write_low_5 findITerm Q] getNet]
set landed_clear [drive $clear_gate X landed_clear]

set landed [drive $flop Q table_landed]
set landed_n [drive $flop Q_N table_landed_n]
join_pin $next_gate A1 $landed_n
join_pin $next_gate A2 $landed_clear
join_pin $next_gate B1 $landed_set_n
join_pin $flop D [drive $next_gate Y landed_next]

# CLOCK AND RESET
# The flop takes the nearest leaf of the ungated ring register tree that clocks the sticky bits, and the
# ring node's reset from the nearest ring node register with room for a load. SCE and SCD stay tied low,
# so the flop joins no scan chain.
set tree_root [[$sticky_15 findITerm CLK] getNet]
while {[set driver [net_driver $tree_root]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set tree_root [[[$driver getInst] findITerm A] getNet]
}
set leaves {}
set branches [list $tree_root]
while {[llength $branches] > 0} {
    set net [lindex $branches 0]
    set branches [lrange $branches 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
            set output [[[$iterm getInst] findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend branches $output
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*dfrbp_* $master]} {
            incr registers
        }
    }
    if {$registers > 0 && [load_count $net] < $max_fanout} {
        lappend leaves $net
    }
}
set leaf [lindex [lsort -integer -index 1 [lmap net $leaves { list $net [distance [anchor $net] [centre $flop]] }]] 0 0]
puts "eco: clock leaf [$leaf getName] of [llength $leaves] below [$tree_root getName], [load_count $leaf] loads"
join_pin $flop CLK $leaf

set resets {}
foreach inst [$block getInsts] {
    if {[string match {u_ring_node\\/*} [$inst getName]] && [set iterm [$inst findITerm RESET_B]] ne "NULL"} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [load_count $net] < $max_fanout} {
            dict set resets [$net getName] [list $net [distance [centre $inst] [centre $flop]]]
        }
    }
}
set reset [lindex [lsort -integer -index 1 [dict values $resets]] 0 0]
puts "eco: reset net [$reset getName], [load_count $reset] loads"
join_pin $flop RESET_B $reset

# READ DATA
# read_value has no enable pin, so its D cone holds the register through a multiplexer. Each new term is
# gated with the load enable and ORed in after the old cone, so that it acts only at the load edge:
# bit 5 gains load & (in_data == STATUS) & TABLE_LANDED, bit 4 gains load & (in_data == IDENT).
set hold [node read_load inverted [anchor $read_value_5 $read_value_4]]
set read_status [node read_status true [anchor $read_value_5 $flop]]
set status_gate [take_spare nand2 [anchor $read_status $flop]]
join_pin $status_gate A $read_status
join_pin $status_gate B $landed
set status_term_n [drive $status_gate Y read_landed_n]

set status_load_gate [take_spare nor2 [anchor $hold $status_gate $read_value_5]]
join_pin $status_load_gate A $hold
join_pin $status_load_gate B $status_term_n
set status_term [drive $status_load_gate Y read_landed]

set bit_5_gate [take_spare or2 [anchor $read_value_5 $read_value_5_next]]
join_pin $bit_5_gate A $read_value_5_next
join_pin $bit_5_gate B $status_term
edit_pin [$read_value_5 findITerm D] [drive $bit_5_gate X read_value_5_next]

set load [node read_load true [anchor $read_value_4]]
set read_ident [node read_ident true [anchor $read_value_4]]
set ident_gate [take_spare and2 [anchor $load $read_ident $read_value_4]]
join_pin $ident_gate A $load
join_pin $ident_gate B $read_ident
set ident_term [drive $ident_gate X read_revision]

set bit_4_gate [take_spare or2 [anchor $read_value_4 $read_value_4_next]]
join_pin $bit_4_gate A $read_value_4_next
join_pin $bit_4_gate B $ident_term
edit_pin [$read_value_4 findITerm D] [drive $bit_4_gate X read_value_4_next]
