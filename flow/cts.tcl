source flow/setup.tcl
load_stage stitch
read_constraints
set report_dir [stage_dir cts]
set_dont_use $synth_dont_use
routing_setup

set block [ord::get_db_block]
set clock_buffer sg13g2_buf_8
set stage_length 200.0

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would balance the SRAM clock pins with the registers. They are taken off the
# clock net here and get their own branches below, early by the schedule.
set macro_groups {}
set macro_net {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    set macro_net [$iterm getNet]
    $iterm disconnect
    set group [expr {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" ? "history_ram" : "basis_ram"}]
    dict lappend macro_groups $group [string map {\\ {}} [$inst getName]]/A_CLK
}
set clock_net_name [$macro_net getName]

# REGISTER TREE
# Liberty's fanout limit of 8 applies to the clock buffers too, so leaves take at most 8 sinks.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $stage_length -repair_clock_nets -apply_ndr none

# MEASUREMENT
set_propagated_clock [all_clocks]
unset_clock_latency [get_pins [concat {*}[dict values $macro_groups]]]

# Mean of the early and late rising arrival of a clock at a pin, in ns, for each scene
proc pin_arrival {pin {clock clk_core}} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ (\\S+) \\S+ $clock \\^ \\(clock prop\\)" [$path tag] -> scene]} {
                dict lappend times $scene [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    return [dict map {scene values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
    }]
}

proc register_mean {{clock clk_core}} {
    set sums {}
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
            continue
        }
        incr count
        dict for {scene time} [pin_arrival [get_full_name $pin] $clock] {
            if {[dict exists $sums $scene]} {
                set time [expr {[dict get $sums $scene] + $time}]
            }
            dict set sums $scene $time
        }
    }
    return [dict map {scene sum} $sums { expr {$sum / $count} }]
}

proc refresh_timing {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        }
    }
    return $loads
}

proc toward {from to distance} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {abs($x1 - $x0)}]
    if {$distance <= $dx} {
        return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
    }
    set rest [expr {min($distance - $dx, abs($y1 - $y0))}]
    return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set clock_net [$block findNet $clock_net_name]
set source_point [iterm_location [$clock_net getFirstOutput]]
set tree_loads [net_loads $clock_net]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        set tree_point [iterm_location $iterm]
    }
}

# FANOUT SPLIT
# The builder leaves a root of 16 under each projection lane gate. Its loads are split in groups of
# at most 8 behind one buffer each, to keep Liberty's fanout limit.
set split_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list {*}[iterm_location $iterm] [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -real -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set x [mean_of [lmap load $group {lindex $load 0}]]
        set y [mean_of [lmap load $group {lindex $load 1}]]
        insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
            -location [list $x $y] -buffer_name clock_split_$split_index -net_name clock_split_$split_index
        incr split_index
    }
}
puts "fanout split: $split_index buffers"

# GATED SUBTREES
# The builder balances each clock gate's subtree against the register tree from its own estimate of
# the subtree, and leaves the gated sinks about 0.2 ns earlier than the ungated ones at the slow
# corner. Each core gate whose sinks are early by more than the step below gets buffers at its
# clock input until it sits on the ungated mean. This raises the mean towards the planned insertion
# without moving the latest sink.
proc slow_mean {pins} {
    return [mean_of [lmap pin $pins {dict get [pin_arrival $pin] slow}]]
}

refresh_timing
set gate_master sg13g2_slgcp_1
set gate_step 0.05
set ungated_pins {}
set gated_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
        continue
    }
    set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
    set gate ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set source [[$net getFirstOutput] getInst]
        if {[[$source getMaster] getName] eq $gate_master} {
            set gate [string map {\\ {}} [$source getName]]
            break
        }
        set clock_input [$source findITerm A]
        set net [expr {$clock_input eq "NULL" ? "NULL" : [$clock_input getNet]}]
    }
    if {$gate eq ""} {
        lappend ungated_pins [get_full_name $pin]
    } else {
        dict lappend gated_pins $gate [get_full_name $pin]
    }
}
set ungated_mean [slow_mean $ungated_pins]
set gate_index 0
dict for {gate pins} $gated_pins {
    set gate_mean [slow_mean $pins]
    set gate_input [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK]
    set added 0
    while {$ungated_mean - $gate_mean > $gate_step && $added < 8} {
        insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $gate/CLK] \
            -location [iterm_location $gate_input] \
            -buffer_name clock_gate_delay_$gate_index -net_name clock_gate_delay_$gate_index
        incr gate_index
        incr added
        refresh_timing
        set gate_mean [slow_mean $pins]
    }
    puts [format "gated subtree %-44s %4d sinks, %d buffers, mean %.3f against %.3f" $gate \
        [llength $pins] $added $gate_mean $ungated_mean]
}

# CLOCK TRUNK
# The clock pin sits on the west edge and the clock mux near the die centre. The tree builder leaves
# that wire alone because it has a single sink, and the port's own driver would take 0.6 ns and leave
# a 0.65 ns slew at the mux, so it is driven by strong buffers at long stages.
set port_net [[$block findBTerm clk_core] getNet]
set mux_input {}
foreach iterm [$port_net getITerms] {
    set mux_input $iterm
}
set mux_pin [string map {\\ {}} [[$mux_input getInst] getName]]/[[$mux_input getMTerm] getName]
set port_box [[$block findBTerm clk_core] getBBox]
set dbu [$block getDbUnitsPerMicron]
set port_point [list [expr {double([$port_box xMax]) / $dbu}] [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]]
set mux_point [iterm_location $mux_input]
set trunk_length [expr {abs([lindex $mux_point 0] - [lindex $port_point 0]) + abs([lindex $mux_point 1] - [lindex $port_point 1])}]
set trunk_buffer sg13g2_buf_16
set trunk_stage_length 500.0
set trunk_stages [expr {int(ceil($trunk_length / $trunk_stage_length))}]
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set location [toward $port_point $mux_point [expr {$trunk_length * $stage / $trunk_stages + 5.0}]]
    insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $mux_pin] -location $location \
        -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage
}

# BRANCH POINT
# The clock mux is too weak to drive the tree and six branches, so one strong buffer beside it
# becomes the point where the SRAM branches leave the trunk.
insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [net_loads $clock_net]] \
    -location [toward $source_point $tree_point 2.0] -buffer_name clock_root -net_name clock_root
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        set clock_net [[[$iterm getInst] findITerm X] getNet]
    }
}
set clock_net_name [$clock_net getName]
refresh_timing
puts "register tree from $source_point to $tree_point, trunk $trunk_stages buffers, mean insertion [register_mean]"

# MACRO BRANCHES
# Each SRAM gets a chain of the tree's own buffer at the tree's stage length from the clock source,
# so that the branch scales with the register tree between corners.
foreach pin [concat {*}[dict values $macro_groups]] {
    [[$block findInst [string map {/ \\/} [file dirname $pin]]] findITerm A_CLK] connect $clock_net
}
refresh_timing
set branch_index 0
foreach pins [dict values $macro_groups] {
    foreach pin $pins {
        set target [iterm_location [[$block findInst [string map {/ \\/} [file dirname $pin]]] findITerm A_CLK]]
        set distance [expr {abs([lindex $target 0] - [lindex $source_point 0]) + abs([lindex $target 1] - [lindex $source_point 1])}]
        set stages [expr {max(1, int(ceil($distance / $stage_length)))}]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set location [toward $source_point $target [expr {max(5.0, $distance * ($stage - 1) / $stages)}]]
            insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin] -location $location \
                -buffer_name clock_branch_${branch_index}_$stage -net_name clock_branch_${branch_index}_$stage
        }
        incr branch_index
    }
}
refresh_timing

# REGISTER TREE DELAY
# The register tree is delayed behind the branch point until every SRAM can be clocked early by its
# offset and the mean insertion reaches the planned range. The buffers stand beside the branch point,
# so that each adds one buffer delay and the long wire to the tree keeps a single driver.
set offsets {
    basis_ram {slow -0.80 fast -0.35}
    history_ram {slow -1.20 fast -0.52}
}
# The longest branch may end up to 120 ps short of its offset, inside the 150 ps allowed, because every
# 10 ps more on the register tree moves the latest register nearer the 2.7 ns insertion limit. A level's
# settings may allow more (cts_short_allowed).
set target_insertion 2.2
set short_allowed [expr {[info exists cts_short_allowed] ? $cts_short_allowed : 0.12}]
set needed $target_insertion
dict for {group pins} $macro_groups {
    foreach pin $pins {
        set needed [expr {max($needed, [dict get [pin_arrival $pin] slow] - [dict get $offsets $group slow] - $short_allowed)}]
    }
}
set delay_index 0
set mean [register_mean]
while {[dict get $mean slow] < $needed && $delay_index < 40} {
    set loads [lsearch -all -inline -not -glob [net_loads [$block findNet $clock_net_name]] clock_branch_*]
    set location [toward $source_point $tree_point 5.0]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $loads] -location $location \
        -buffer_name clock_delay_$delay_index -net_name clock_delay_$delay_index
    incr delay_index
    refresh_timing
    set mean [register_mean]
}
puts "register tree delay: $delay_index buffers, mean insertion $mean, needed $needed"

# RING TREE DELAY
# In scan capture both trees carry clk_scan, and a ring tree much earlier than the delayed core tree
# races every ring-to-core payload path. The ring tree is delayed at its root to the planned register
# insertion, which leaves hold margin in both directions at both corners.
set ring_mux_output [[$block findInst [string map {/ \\/} u_ring_clock_mux/u_mux]] findITerm X]
set ring_root [$ring_mux_output getNet]
set ring_point [iterm_location $ring_mux_output]
set ring_target 2.2
set ring_index 0
set ring_mean [register_mean clk_ring]
while {[dict get $ring_mean slow] < $ring_target - 0.06 && $ring_index < 20} {
    set loads [net_loads $ring_root]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $loads] -location $ring_point \
        -buffer_name clock_ring_delay_$ring_index -net_name clock_ring_delay_$ring_index
    incr ring_index
    refresh_timing
    set ring_mean [register_mean clk_ring]
}
puts "ring tree delay: $ring_index buffers, mean insertion $ring_mean, target $ring_target"

# BRANCH PADDING
# A branch that arrives too early takes one more buffer at its SRAM until it sits on its offset.
set pad_index 0
dict for {group pins} $macro_groups {
    foreach pin $pins {
        set goal [expr {[dict get $mean slow] + [dict get $offsets $group slow]}]
        set arrival [pin_arrival $pin]
        set location [iterm_location [[$block findInst [string map {/ \\/} [file dirname $pin]]] findITerm A_CLK]]
        while {[dict get $arrival slow] < $goal - 0.04 && $pad_index < 200} {
            insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin] -location $location \
                -buffer_name clock_pad_$pad_index -net_name clock_pad_$pad_index
            incr pad_index
            refresh_timing
            set arrival [pin_arrival $pin]
        }
        puts [format "%-12s %-36s goal %.3f arrival slow %.3f fast %.3f" $group $pin $goal \
            [dict get $arrival slow] [dict get $arrival fast]]
    }
}

detailed_placement
check_placement -verbose

# TIMING WITH THE BUILT TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $report_dir/clock_skew_before_repair.rpt
foreach scene $corners {
    puts [format "before repair %s: setup WNS %.3f TNS %.3f hold WNS %.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene]]
}

# REPAIR
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement
source flow/report.tcl
set summary [open $report_dir/corners.rpt w]
foreach scene $corners {
    set line [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    puts $summary $line
    puts $line
}
close $summary

# SPARE CLOCKS
# A spare flop's clock pin must still be driven by its own group's tie-low cell
set spare_flops 0
set spare_off_tie {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name] || [[$inst getMaster] getName] ne $scan_cell} {
        continue
    }
    incr spare_flops
    regexp "^(${spare_prefix}g\\d+)_" $name -> group
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ${group}_* [[$driver getInst] getName]]
            || [list [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]] ne $tie_low} {
        lappend spare_off_tie $name
    }
}
set spare_report [open $report_dir/spare_clocks.rpt w]
foreach line [list "spare_flops $spare_flops" "spare_clocks_on_tie [expr {$spare_flops - [llength $spare_off_tie]}]"] {
    puts $spare_report $line
    puts $line
}
close $spare_report
if {$spare_flops == 0 || [llength $spare_off_tie] > 0} {
    error "spare flop clocks off their tie cell: $spare_flops spare flops, [llength $spare_off_tie] off [lrange $spare_off_tie 0 9]"
}
write_stage cts
