source flow/setup.tcl
source flow/route_settings.tcl
fconfigure stdout -buffering line
read_libraries
read_db $::env(ECO_START)
set report_dir [stage_dir patch]
set_dont_use $synth_dont_use
routing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set buffer_pattern {sg13g2_buf_[0-9]*}
set sequential_pattern {^sg13g2_(s?dfrbp|s?lgcp|dll|dlh)}
set domain_muxes $domain_clock_muxes

# New cells and nets are named after the ECO, as the cone file names them
set eco_prefix $::env(ECO)

# The cones of the changed registers, from the resynthesized netlist
source $::env(ECO_CONES)

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Database names escape the hierarchy separator and bus brackets
proc db_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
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

# The first cell above a net that is not a plain buffer: the root that a buffered tree fans out from
proc net_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] > 0 ? "port [[lindex $bterms 0] getName]" : "none"}]
        }
        set inst [$driver getInst]
        if {![string match $::buffer_pattern [[$inst getMaster] getName]]} {
            return "pin [plain_name $inst]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A flop's clock domain, traced through buffers and clock gates to the domain's clock mux
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        dict for {name mux} $::domain_muxes {
            if {[plain_name $source] eq $mux} {
                return $name
            }
        }
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    error "flop [plain_name $inst] has no clock from a domain's clock mux"
}

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
}

proc find_instance {name} {
    if {![dict exists $::instances $name]} {
        error "instance $name of the resynthesized netlist is not in the database"
    }
    return [dict get $::instances $name]
}

# START STATE
# Fillers are recorded so that the report can tell which of them gave way to the new cells.
set start_cells [dict create]
set start_fillers [dict create]
foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set start_fillers [$inst getName] $state
    } else {
        dict set start_cells [$inst getName] $state
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

set names_file [open $report_dir/start_cells.txt w]
puts $names_file [join [dict keys $start_cells] \n]
close $names_file
set names_file [open $report_dir/rewired_cells.txt w]
foreach register $eco_registers {
    if {[lindex $register 1] eq "rewired"} {
        puts $names_file [db_name [lindex $register 0]]
    }
}
close $names_file

remove_fillers
global_route -start_incremental

# NEW CELLS AND NETS
set new_insts {}
set added_names [dict create]
set touched [dict create]
foreach register $eco_registers {
    lassign $register name kind
    if {$kind eq "added"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_cell] [db_name $name]]
        dict set instances $name $inst
        dict set added_names $name 1
        lappend new_insts $inst
    }
}
foreach cell $eco_cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    dict set instances $name $inst
    lappend new_insts $inst
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# BOUNDARY BUFFERS
# A cone input from a start register, macro or port goes through a buffer of its own, so that a start
# net gains one load at most and any buffering that the cone needs stays on new nets, which repair may
# change. The buffer's input is joined after the initial placement.
#
# Where every net of the start net's tree already has the fanout limit of loads, a flop's other output
# takes an inverter instead.
set boundary_buffer sg13g2_buf_2
set boundary_inverter sg13g2_inv_2
set boundaries [dict create]
set inverted_boundaries 0
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match $::buffer_pattern [[$inst getMaster] getName]] \
                    && ![string match ${::eco_prefix}_* [$inst getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

proc has_free_net {root} {
    foreach net [tree_nets $root] {
        if {[load_count $net] < $::max_fanout} {
            return 1
        }
    }
    return 0
}

proc boundary_net {key root} {
    if {![dict exists $::boundaries $key]} {
        set index [dict size $::boundaries]
        set name ${::eco_prefix}_boundary_$index
        set output [eco_net ${::eco_prefix}_boundary_net_$index]
        if {[has_free_net $root]} {
            set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::boundary_buffer] $name]
            [$inst findITerm X] connect $output
            dict set ::boundaries $key [list $inst $root]
        } else {
            lassign $key kind driver pin
            set other [dict get {Q Q_N Q_N Q} $pin]
            set other_pin [[find_instance $driver] findITerm $other]
            if {$kind ne "pin" || $other_pin eq "NULL"} {
                error "no net of the tree of [$root getName] has a free load for the cone input $key"
            }
            if {[$other_pin getNet] eq "NULL"} {
                $other_pin connect [eco_net ${::eco_prefix}_boundary_net_${index}_$other]
            }
            if {[load_count [$other_pin getNet]] >= $::max_fanout} {
                error "both outputs of $driver have the fanout limit of loads"
            }
            set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::boundary_inverter] $name]
            [$inst findITerm Y] connect $output
            [$inst findITerm A] connect [$other_pin getNet]
            dict set ::touched [[$other_pin getNet] getName] 1
            dict set ::boundaries $key [list $inst NULL]
            incr ::inverted_boundaries
        }
        lappend ::new_insts $inst
        dict set ::instances $name $inst
    }
    set inst [lindex [dict get $::boundaries $key] 0]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    return [$output getNet]
}

# A connection is a new net, an input port, or the pin of a database instance
proc connection_net {connection} {
    switch [lindex $connection 0] {
        net {
            return [eco_net [lindex $connection 1]]
        }
        port {
            set bterm [$::block findBTerm [lindex $connection 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "port [lindex $connection 1] is not in the database"
            }
            return [boundary_net $connection [$bterm getNet]]
        }
        pin {
            lassign $connection kind name pin
            set iterm [[find_instance $name] findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                set net [eco_net "[string map {/ _ [ _ ] _} $name]_$pin"]
                $iterm connect $net
            }
            if {[dict exists $::added_names $name]} {
                return [$iterm getNet]
            }
            return [boundary_net $connection [$iterm getNet]]
        }
    }
    error "unknown connection $connection"
}

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [dict get $instances $name]
    foreach pin $pins {
        set net [connection_net [lrange $pin 1 end]]
        [$inst findITerm [lindex $pin 0]] connect $net
        dict set touched [$net getName] $net
    }
}

# REGISTER DATA INPUTS
# A rewired register leaves its old data net, whose cone is swept below.
set old_data_nets {}
foreach register $eco_registers {
    lassign $register name kind data
    set data_pin [[find_instance $name] findITerm D]
    if {$kind eq "rewired"} {
        lappend old_data_nets [$data_pin getNet]
        $data_pin disconnect
    }
    set net [connection_net $data]
    $data_pin connect $net
    dict set touched [$net getName] $net
}

# DEAD LOGIC
# Cells whose outputs drive nothing after the rewiring are removed, back to the first cell still in use.
# Nets are followed by name, since one net can be reached twice after it is destroyed.
set removed_cells {}
set pending {}
foreach net $old_data_nets {
    lappend pending [$net getName]
}
while {[llength $pending] > 0} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        dict unset touched $name
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $::sequential_pattern [$master getName]]} {
        continue
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
            set in_use 1
        }
    }
    if {$in_use} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
            lappend inputs [$input_net getName]
        }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched $name
    odb::dbNet_destroy $net
    foreach input_name $inputs {
        dict set touched $input_name 1
        lappend pending $input_name
    }
}
puts "eco: [llength $removed_cells] cells left without loads and removed"

# INITIAL PLACEMENT
# An added register sits beside the start registers whose names share the longest prefix with its own
# (status_payload[3] beside status_payload[0] to [2]). Each cone cell starts at the mean of the pins it
# joins, found by repeated averaging with the registers and start cells held where they are.
set position [dict create]
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
proc common_prefix {a b} {
    set length 0
    while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
        incr length
    }
    return $length
}
set anchored [dict create]
foreach register $eco_registers {
    lassign $register name kind
    if {$kind ne "added"} {
        continue
    }
    set module [string range $name 0 [string last / $name]]
    set best 0
    set likes {}
    dict for {other inst} $instances {
        if {[dict exists $new_names [$inst getName]] || [[$inst getMaster] getName] ne $scan_cell} {
            continue
        }
        set length [common_prefix $name $other]
        if {$length > $best} {
            set best $length
            set likes [list $inst]
        } elseif {$length == $best} {
            lappend likes $inst
        }
    }
    if {$best <= [string length $module]} {
        error "no start register of $module is like $name"
    }
    set x 0
    set y 0
    foreach like $likes {
        lassign [centre $like] like_x like_y
        incr x $like_x
        incr y $like_y
    }
    set inst [find_instance $name]
    dict set position [$inst getName] [list [expr {$x / [llength $likes]}] [expr {$y / [llength $likes]}]]
    dict set anchored [$inst getName] 1
    puts "eco: $name placed beside [llength $likes] registers named [string range $name 0 [expr {$best - 1}]]*"
}
proc neighbour_points {inst} {
    set points {}
    set movable {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"} {
            continue
        }
        if {[lsearch -exact {CLK RESET_B SCE SCD} [[$iterm getMTerm] getName]] >= 0} {
            continue
        }
        if {[load_count $net] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $::new_names [$other_inst getName]]} {
                lappend movable [$other_inst getName]
            } else {
                lappend points [centre $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return [list $points $movable]
}
# Each boundary buffer starts at the driver of its start net
proc driver_point {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [centre [$driver getInst]]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {key boundary} $boundaries {
    lassign $boundary inst root
    if {$root eq "NULL"} {
        set root [[$inst findITerm A] getNet]
    }
    dict set position [$inst getName] [driver_point $root]
    dict set anchored [$inst getName] 1
}

set neighbours [dict create]
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_insts {
    dict set neighbours [$inst getName] [neighbour_points $inst]
    foreach point [lindex [dict get $neighbours [$inst getName]] 0] {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
    }
}
if {$count == 0} {
    error "the new cells join no placed cell"
}
foreach inst $new_insts {
    if {![dict exists $anchored [$inst getName]]} {
        dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
proc average_positions {} {
    for {set round 0} {$round < 50} {incr round} {
    foreach inst $::new_insts {
        if {[dict exists $::anchored [$inst getName]]} {
            continue
        }
        lassign [dict get $::neighbours [$inst getName]] points movable
        set x 0.0
        set y 0.0
        set n 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
            incr n
        }
        foreach other $movable {
            lassign [dict get $::position $other] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr n
        }
        if {$n > 0} {
            dict set ::position [$inst getName] [list [expr {int($x / $n)}] [expr {int($y / $n)}]]
        }
    }
    }
}
average_positions

# Each boundary buffer then joins the net of its start net's buffer tree, with a free load, whose
# driver lies nearest the cone cells that it feeds, and sits beside that driver.
dict for {key boundary} $boundaries {
    lassign $boundary inst root
    if {$root eq "NULL"} {
        continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [dict get $position [[$iterm getInst] getName]] load_x load_y
            incr x $load_x
            incr y $load_y
            incr loads
        }
    }
    set target [list [expr {$x / max($loads, 1)}] [expr {$y / max($loads, 1)}]]
    set best NULL
    set best_distance ""
    foreach net [tree_nets $root] {
        if {[load_count $net] >= $max_fanout} {
            continue
        }
        set gap [distance [driver_point $net] $target]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "no net of the tree of [$root getName] has a free load for the cone input $key"
    }
    [$inst findITerm A] connect $best
    dict set touched [$best getName] 1
    dict set position [$inst getName] [driver_point $best]
}
puts "eco: [dict size $boundaries] cone inputs buffered at the boundary, $inverted_boundaries of them\
 inverted from a flop's other output"
average_positions

foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# CLOCK, RESET AND SCAN ENABLE
# Each added register takes the nearest net, with a free load, of those that drive the same pin of
# flops fed from the same root as its twin in the resynthesized netlist. A clock net so taken is a
# leaf of the existing tree, so the tree itself is unchanged.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_cell && ![dict exists $new_names [$inst getName]]} {
        lappend flops $inst
    }
}
proc nearest_net {pin root point} {
    set best NULL
    set best_distance ""
    set seen [dict create]
    foreach flop $::flops {
        set net [[$flop findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[load_count $net] >= $::max_fanout || [net_root $net] ne $root} {
            continue
        }
        set driver [net_driver $net]
        set gap [distance $point [centre [$driver getInst]]]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "no $pin net from $root has a free load"
    }
    return $best
}

set added_registers {}
foreach register $eco_registers {
    lassign $register name kind data clock_twin reset_twin
    if {$kind ne "added"} {
        continue
    }
    set inst [find_instance $name]
    lappend added_registers $inst
    set point [dict get $position [$inst getName]]
    foreach {pin twin} [list CLK $clock_twin RESET_B $reset_twin SCE $clock_twin] {
        set root [net_root [[[find_instance $twin] findITerm $pin] getNet]]
        set net [nearest_net $pin $root $point]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
        puts "eco: $name $pin on [$net getName] ([load_count $net] loads, root $root)"
    }
}

# SCAN STITCHING
# Each added register goes into the link of its own domain's chains that it lengthens least: it takes
# the scan input net of the flop after it and drives that flop's scan input in turn.
proc scan_source {flop} {
    set net [[$flop findITerm SCD] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::scan_cell} {
            return $inst
        }
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return NULL
}
set scan_delay_cell sg13g2_dlygate4sd3_1
set scan_delays {}
foreach inst $added_registers {
    set domain [clock_domain $inst]
    set point [dict get $position [$inst getName]]
    set best NULL
    set best_cost ""
    foreach flop $flops {
        set source [scan_source $flop]
        if {$source eq "NULL" || [clock_domain $flop] ne $domain} {
            continue
        }
        set cost [expr {[distance [centre $source] $point] + [distance $point [centre $flop]] \
            - [distance [centre $source] [centre $flop]]}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $flop
            set best_cost $cost
        }
    }
    if {$best eq "NULL"} {
        error "no scan link in domain $domain for [plain_name $inst]"
    }
    set scan_input [$best findITerm SCD]
    set link_net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $link_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [eco_net "[string map {/ _ [ _ ] _} [plain_name $inst]]_Q"]
    }

    # A delay cell beside the next flop holds the new link's shift hold, since the start flop itself
    # is held by the timing passes and no repair buffer may go in front of it.
    set index [llength $scan_delays]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $scan_delay_cell] ${::eco_prefix}_scan_delay_$index]
    set delay_net [eco_net ${::eco_prefix}_scan_delay_net_$index]
    [$delay findITerm A] connect [$output getNet]
    [$delay findITerm X] connect $delay_net
    $scan_input connect $delay_net
    lassign [centre $best] delay_x delay_y
    $delay setLocation $delay_x $delay_y
    $delay setPlacementStatus PLACED
    lappend new_insts $delay
    dict set new_names [$delay getName] 1
    lappend scan_delays $delay
    dict set touched [$link_net getName] $link_net
    dict set touched [[$output getNet] getName] [$output getNet]
    dict set touched [$delay_net getName] 1
    lappend flops $inst
    puts [format "eco: %s stitched before %s in the %s domain, %.1f um longer" [plain_name $inst] \
        [plain_name $best] $domain [expr {double($best_cost) / $dbu}]]
}

global_connect
check_supplies

# LEGALIZATION
# Every start cell is locked, so that only the new cells move into free sites.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "eco: start cell $name moved or resized"
    }
}
if {$moved > 0} {
    error "$moved start cells moved or resized in legalization"
}

# WIRES OF TOUCHED NETS
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $new_insts] cells added, [llength $removed_cells] removed, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# ROUTE
filler_placement $filler_cells
global_connect
check_supplies
set route_options [list -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_options
write_db $report_dir/routed.odb

# ANTENNAS
# Diodes go in beside the gates; start cells stay locked while they are legalized.
set round 0
while {[check_antennas -report_file $report_dir/antennas_$round.rpt] > 0 && $round < 3} {
    incr round
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
        }
    }
    repair_antennas -iterations 1 -ratio_margin 10
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$route_options
}
set antenna_violations [check_antennas -report_file $report_dir/antennas.rpt]
puts "eco: nets breaking the antenna rule: $antenna_violations"
if {![design_is_routed]} {
    error "the design has unrouted nets after the patch"
}
if {$antenna_violations > 0} {
    error "$antenna_violations nets break the antenna rule after the patch"
}

# CHANGE REPORT
# Start cells and fillers that are gone, or no longer where they were, are listed by name for the
# frozen comparison. Fillers outside the new cells' rows come back exactly as they were.
set report [open $report_dir/changes.rpt w]
set removed_fillers 0
set added_fillers 0
foreach name [dict keys $start_fillers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict get $start_fillers $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts $report "removed_filler [string map {\\ {}} $name]"
        incr removed_fillers
    }
}
foreach name $removed_cells {
    puts $report "removed_cell [string map {\\ {}} $name]"
}
set added_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [dict exists $start_fillers $name]} {
        continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr added_fillers
    } else {
        puts $report "added_cell [string map {\\ {}} $name] [[$inst getMaster] getName]"
        incr added_cells
    }
}
foreach inst $added_registers {
    puts $report "added_sink [plain_name $inst]"
}
close $report
puts "eco: $added_cells cells added, [llength $removed_cells] cells removed, $removed_fillers fillers\
 removed or changed, $added_fillers fillers added, [dict size $touched] nets rerouted"

# SCAN CHAINS
# Each chain is traced back from its scan output port, for the scan shift simulation.
set chains [open $report_dir/chains.rpt w]
set order [open $report_dir/chain_order.rpt w]
puts $chains "chain domain  flops  groups   wire_um  first .. last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flop NULL
    set driver [net_driver $net]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $scan_cell} {
            set flop $inst
            break
        }
        set driver [net_driver [[$inst findITerm A] getNet]]
    }
    set last $flop
    set length 0
    set wire 0
    set members {}
    while {$flop ne "NULL"} {
        incr length
        set first $flop
        set members [linsert $members 0 [plain_name $flop]]
        set source [scan_source $flop]
        if {$source ne "NULL"} {
            incr wire [distance [centre $source] [centre $flop]]
        }
        set flop $source
    }
    puts $chains [format "%-5d %-7s %5d %7s %9d  %s .. %s" $chain [clock_domain $last] $length - \
        [expr {$wire / $dbu}] [plain_name $first] [plain_name $last]]
    foreach member $members {
        puts $order "$chain $member"
    }
}
close $chains
close $order

write_stage patch
