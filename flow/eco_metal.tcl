source flow/setup.tcl
source flow/route_settings.tcl
fconfigure stdout -buffering line
read_libraries
read_db $::env(ECO_START)
set report_dir [stage_dir edit]
set_dont_use $synth_dont_use
routing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set eco_prefix $::env(ECO)

# Nets of the start netlist that compute the decodes and strobes that the edit reuses
source $::env(ECO_NODES)

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc find_inst {name} {
    set inst [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "net $name not found"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centre of the cells that an edit joins: instances, and nets by their drivers
proc anchor {args} {
    set xs {}
    set ys {}
    foreach object $args {
        if {[string match *_p_odb__dbNet $object]} {
            set object [[net_driver $object] getInst]
        }
        lassign [centre $object] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# SPARES
# A spare is free while every input is on its group's tie nets and its output is open. Groups are
# ranked by the distance from their centre to the anchor.
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^(${spare_prefix}g\\d+)_" [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
    }
}
set group_centres [dict create]
dict for {group insts} $spare_groups {
    dict set group_centres $group [anchor {*}$insts]
}
set used_spares [dict create]

proc spare_is_free {inst} {
    regexp {^(\S+?_g\d+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high])} {
            return 0
        }
    }
    return 1
}

proc take_spare {type point} {
    set ranked [lsort -integer -index 1 [lmap {group centre} $::group_centres { list $group [distance $centre $point] }]]
    foreach entry $ranked {
        set group [lindex $entry 0]
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $::spare_groups $group]] {
            if {[regexp "^${group}_${type}_\\d+$" [$inst getName]] && ![dict exists $::used_spares [$inst getName]] && [spare_is_free $inst]} {
                dict set ::used_spares [$inst getName] {}
                puts [format "eco: %s %s, %.1f um from its anchor" $type [$inst getName] \
                    [expr {double([distance [centre $inst] $point]) / $::dbu}]]
                return $inst
            }
        }
    }
    error "no free spare $type"
}

# EDITS
# Spare cells and tie nets are dont_touch, which the database enforces on connections, so the flag is
# lifted for each edit and set again. Every net whose pins change is recorded.
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc edit_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set guarded [list $inst]
    foreach object [list $old $net] {
        if {$object ne "NULL"} {
            lappend guarded $object
        }
    }
    set flags [lmap object $guarded { $object isDoNotTouch }]
    foreach object $guarded {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $guarded flag $flags {
        $object setDoNotTouch $flag
    }
    touch $old
    touch $net
}

# Takes a spare input off its tie net and joins it to a net
proc join_pin {inst pin net} {
    if {[dict exists $::used_spares [$inst getName]]} {
        dict lappend ::used_spares [$inst getName] $pin
    }
    edit_pin [$inst findITerm $pin] $net
}

# A new net on a spare's open output
proc drive {inst pin name} {
    set net [odb::dbNet_create $::block ${::eco_prefix}_$name]
    edit_pin [$inst findITerm $pin] $net
    return $net
}

# The candidate of a found node with room for one more load, nearest to the point
proc node {name polarity point} {
    set best NULL
    foreach net_name [dict get $::eco_nodes $name $polarity] {
        set net [find_net $net_name]
        if {[load_count $net] >= $::max_fanout} {
            continue
        }
        set span [distance [anchor $net] $point]
        if {$best eq "NULL" || $span < $best_span} {
            set best $net
            set best_span $span
        }
    }
    if {$best eq "NULL"} {
        error "no net for $name ($polarity) with room for a load"
    }
    puts "eco: node $name ($polarity) is [$best getName]"
    return $best
}

global_route -start_incremental
if {[catch {source eco/$eco_prefix/edit.tcl} message]} {
    puts $::errorInfo
    error "the edit stopped: $message"
}

# CHECKS
# No cell may have been added, removed, resized or moved, and every spare keeps dont_touch and its place
set spare_problems 0
dict for {group insts} $spare_groups {
    foreach inst $insts {
        if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            puts "eco: spare [$inst getName] lost dont_touch or its fixed placement"
            incr spare_problems
        }
    }
    foreach suffix {low high} {
        if {![[find_net ${group}_$suffix] isDoNotTouch]} {
            puts "eco: tie net ${group}_$suffix lost dont_touch"
            incr spare_problems
        }
    }
}
if {$spare_problems > 0} {
    error "$spare_problems spare problem(s) after the edit"
}

# USED SPARES
# The committed list is what the area report reads, so it must equal what the edit took
set used_file [open $report_dir/used_spares.txt w]
puts $used_file "# Generated by flow/eco_metal.tcl from eco/$eco_prefix/edit.tcl: each spare taken into use and its input pins"
dict for {name pins} $used_spares {
    puts $used_file "$name [lsort $pins]"
}
close $used_file
puts "eco: [dict size $used_spares] spares used"

# WIRES OF TOUCHED NETS
foreach net [dict values $touched] {
    if {[$net getSigType] in {POWER GROUND}} {
        error "the edit touched the supply net [$net getName]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set touched_file [open $report_dir/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
puts "eco: [dict size $touched] nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt -verbose

# ROUTE
global_connect
check_supplies
set route_options [list -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# No diode can be added in the metal layers, so a miss stops the stage
set antenna_violations [check_antennas -report_file $report_dir/antennas.rpt]
puts "eco: nets breaking the antenna rule: $antenna_violations"
if {![design_is_routed]} {
    error "the design has unrouted nets after the edit"
}
if {$antenna_violations > 0} {
    error "$antenna_violations nets break the antenna rule after the edit"
}

write_stage edit
