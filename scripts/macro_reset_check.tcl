source flow/setup.tcl

proc verdict_fail {reason} {
    puts "MACRO-RESET FAIL: $reason"
    exit 1
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# INPUT
# MACRO_RESET_INPUT names another netlist (.v) or database (.odb), for example a build of other RTL
set input [expr {[info exists ::env(MACRO_RESET_INPUT)] ? $::env(MACRO_RESET_INPUT) : "$build_dir/synth/$design.v"}]
if {![file isfile $input] || [file size $input] == 0} {
    verdict_fail "no netlist or database at $input"
}
puts "input: $input"
if {[string match *.odb $input]} {
    read_libraries
    read_db $input
} else {
    load_netlist $input
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict_fail "no block in $input"
}

# CELL CLASSES
# Buffers and inverters are known from their Liberty functions. A cell with a clock or gate pin that is
# not a plain flop (latch, clock gate) is left as "other", which no cone may cross.
proc cell_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::class_cache $name]} {
        return [dict get $::class_cache $name]
    }
    set class other
    if {[$master isBlock]} {
        set class macro
    } elseif {$name eq [lindex $::tie_high 0]} {
        set class tie_high
    } elseif {$name eq [lindex $::tie_low 0]} {
        set class tie_low
    } elseif {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
        set class flop
    } elseif {[$master findMTerm CLK] eq "NULL" && [$master findMTerm GATE] eq "NULL"
            && [$master findMTerm GATE_N] eq "NULL"} {
        set cell [sta::find_liberty_cell $name]
        if {$cell ne "NULL"} {
            if {[$cell is_buffer]} {
                set class buffer
            } elseif {[$cell is_inverter]} {
                set class inverter
            } else {
                set class logic
            }
        }
    }
    dict set ::class_cache $name $class
    return $class
}
set class_cache {}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Fan-in cone of some nets through combinational cells. It stops at flops, input ports, macro outputs
# and tie cells, and returns the nets seen, the flops reached and anything that it could not follow.
proc fanin_cone {start} {
    set nets [dict create]
    set flops [dict create]
    set problems {}
    set pending $start
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            if {[input_port $net] eq "NULL"} {
                lappend problems "undriven net [plain_name $net]"
            }
            continue
        }
        set source [$driver getInst]
        switch [cell_class $source] {
            flop {
                dict set flops $source 1
            }
            buffer - inverter - logic {
                lappend pending {*}[input_nets $source]
            }
            macro - tie_high - tie_low {
            }
            default {
                lappend problems "[plain_name $source] ([[$source getMaster] getName]) on net [plain_name $net]"
            }
        }
    }
    return [list [dict keys $nets] [dict keys $flops] $problems]
}

# Value of a net held by a tie cell through buffers and inverters, or empty if it is not constant
proc constant_value {net} {
    set invert 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        switch [cell_class $source] {
            tie_high { return [expr {1 ^ $invert}] }
            tie_low { return [expr {0 ^ $invert}] }
            buffer { }
            inverter { set invert [expr {1 - $invert}] }
            default { return "" }
        }
        set net [lindex [input_nets $source] 0]
    }
    return ""
}

# RESET NETS
# Every net in the combinational fan-out of the reset ports and of the reset synchronizers' stages,
# up to the next flop or macro. The synchronizers of the in-reset flags match the pattern too and count
# as sources, so that an address which follows the other domain's reset is caught as well.
set pending {}
foreach port {rst_core_n rst_ring_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        verdict_fail "port $port not found or not connected"
    }
    lappend pending [list [$bterm getNet] $port]
}
set stages {}
foreach inst [$block getInsts] {
    if {[string match *reset_sync*stage* [plain_name $inst]] && [cell_class $inst] eq "flop"} {
        lappend stages [plain_name $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [list [$iterm getNet] [plain_name $inst]]
            }
        }
    }
}
if {[llength $stages] == 0} {
    verdict_fail "no reset synchronizer flops (*reset_sync*stage*) found"
}

# Each reset net keeps the name of the source that reached it first
set reset_nets [dict create]
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net origin
    set pending [lrange $pending 0 end-1]
    if {[dict exists $reset_nets $net]} {
        continue
    }
    dict set reset_nets $net $origin
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal] || [cell_class $sink] ni {buffer inverter logic}} {
            continue
        }
        foreach output [$sink getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $origin]
            }
        }
    }
}
puts "reset sources: rst_core_n rst_ring_n [lsort $stages]"
puts "reset nets: [dict size $reset_nets]"

# MACROS
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        dict set macros [plain_name $inst] $inst
    }
}
if {[dict size $macros] == 0} {
    verdict_fail "no RM_IHPSG13_* macro in $input"
}
set expected [llength [concat {*}[dict values $macro_columns]]]
if {[dict size $macros] != $expected} {
    verdict_fail "[dict size $macros] macros found, $expected in the floorplan settings"
}

set failures {}
puts [format "\n%-26s %-36s %7s  %s" macro "write enable flop" address verdict]
foreach name [lsort [dict keys $macros]] {
    set macro [dict get $macros $name]
    set faults {}

    # Write enable: one flop through buffers and inverters only
    set enable ""
    set iterm [$macro findITerm A_WEN]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    for {set depth 0} {$depth < 100 && $enable eq "" && [llength $faults] == 0} {incr depth} {
        if {$net eq "NULL"} {
            lappend faults "A_WEN has no driver"
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            lappend faults "A_WEN net [plain_name $net] has no cell driver"
            break
        }
        set source [$driver getInst]
        switch [cell_class $source] {
            flop { set enable $source }
            buffer - inverter { set net [lindex [input_nets $source] 0] }
            default { lappend faults "A_WEN driven by [plain_name $source] ([[$source getMaster] getName])" }
        }
    }
    if {$enable eq "" && [llength $faults] == 0} {
        lappend faults "A_WEN traced 100 cells deep without a flop"
    }

    # Address cone
    set address_nets {}
    foreach iterm [$macro getITerms] {
        if {[string match A_ADDR* [[$iterm getMTerm] getName]]} {
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[[$iterm getMTerm] getName] unconnected"
            } else {
                lappend address_nets [$iterm getNet]
            }
        }
    }
    if {[llength $address_nets] == 0} {
        lappend faults "no A_ADDR pin connected"
    }
    lassign [fanin_cone $address_nets] cone_nets cone_flops problems
    foreach problem $problems {
        lappend faults "A_ADDR cone: $problem"
    }
    set address_flops {}
    foreach flop $cone_flops {
        if {$flop ne $enable} {
            lappend address_flops $flop
        }
    }
    if {[llength $address_flops] == 0} {
        lappend faults "no address flop in the A_ADDR cone"
    }

    # Address flops: no asynchronous reset or set, and no reset net into D
    foreach flop $address_flops {
        set flop_name [plain_name $flop]
        foreach pin {RESET_B SET_B} {
            set control [$flop findITerm $pin]
            if {$control eq "NULL"} {
                continue
            }
            if {[$control getNet] eq "NULL"} {
                lappend faults "$flop_name $pin unconnected"
            } elseif {[constant_value [$control getNet]] ne "1"} {
                lappend faults "$flop_name $pin on [plain_name [$control getNet]], not tied inactive"
            }
        }
        set data [$flop findITerm D]
        if {[$data getNet] eq "NULL"} {
            lappend faults "$flop_name D unconnected"
            continue
        }
        lassign [fanin_cone [list [$data getNet]]] data_nets data_flops problems
        foreach problem $problems {
            lappend faults "$flop_name D cone: $problem"
        }
        foreach data_net $data_nets {
            if {[dict exists $reset_nets $data_net]} {
                lappend faults "$flop_name D reached from reset net [plain_name $data_net]\
                    ([dict get $reset_nets $data_net])"
                break
            }
        }
    }

    set verdict [expr {[llength $faults] == 0 ? "pass" : "FAIL"}]
    puts [format "%-26s %-36s %7d  %s" $name [expr {$enable eq "" ? "-" : [plain_name $enable]}] \
        [llength $address_flops] $verdict]
    foreach fault $faults {
        puts "    $fault"
        lappend failures "$name: $fault"
    }
    foreach flop [lsort -dictionary [lmap flop $address_flops { plain_name $flop }]] {
        puts "    address $flop"
    }
}

puts ""
if {[llength $failures] > 0} {
    verdict_fail "[llength $failures] fault(s), first: [lindex $failures 0]"
}
puts "MACRO-RESET PASS: [dict size $macros] macros, each A_WEN from one flop, no reset on any address flop"
