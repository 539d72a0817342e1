source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
load_stage $stage
set ::clock_tree_built [expr {$stage ni {place stitch}}]
read_constraints

set spef $build_dir/$stage/$design
if {[file exists $spef.slow.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $spef.$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# REPEATER TREE
# Loads are counted through buffers and inverters, so that a copy's logic fanout and the depth of the
# repeaters that the flow put in front of it are both seen.
proc repeater_tree {net depth} {
    set loads 0
    set repeaters 0
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            incr repeaters
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [repeater_tree [$output getNet] [expr {$depth + 1}]] sub_loads sub_repeaters sub_deepest
                    incr loads $sub_loads
                    incr repeaters $sub_repeaters
                    set deepest [expr {max($deepest, $sub_deepest)}]
                }
            }
        } else {
            incr loads
        }
    }
    return [list $loads $repeaters $deepest]
}

set block [ord::get_db_block]
set report [open $build_dir/$stage/bank_bit.rpt w]
puts $report "bank-bit registers on $stage (slack: setup, slow corner)"
puts $report [format "%-48s %6s %6s %9s %6s %8s" register fanout loads repeaters depth slack]
set count 0
foreach pattern $keep_registers {
    # Database names escape the hierarchy separator and the brackets, timing names do not
    set names {}
    foreach flop [$block getInsts] {
        if {[string match ${pattern}_reg [string map {\\ {}} [$flop getName]]]} {
            lappend names [$flop getName]
        }
    }
    foreach name [lsort $names] {
        set flop [$block findInst $name]
        set inst [string map {\\ {}} $name]
        set net [[$flop findITerm Q] getNet]
        set fanout 0
        foreach iterm [$net getITerms] {
            incr fanout [expr {![$iterm isOutputSignal]}]
        }
        lassign [repeater_tree $net 0] loads repeaters depth
        set paths [find_timing_paths -through [get_pins $inst/Q] -path_delay max -corner slow]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $report [format "%-48s %6d %6d %9d %6d %8s" $inst $fanout $loads $repeaters $depth $slack]
        incr count
    }
}
close $report
puts [exec cat $build_dir/$stage/bank_bit.rpt]
if {$count == 0} {
    error "no register of $keep_registers found on $stage"
}
