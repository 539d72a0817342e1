source flow/settings.tcl
set_thread_count $thread_count
set views_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$build_dir/views"}]
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/$design.odb"}]
set lef_file [expr {[info exists ::env(VIEWS_CHECK_LEF)] ? $::env(VIEWS_CHECK_LEF) : "$views_dir/$design.lef"}]
set failures {}

# Timing models by mode, from the slow corner to the fast one
set model_modes {func shift}
set model_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# Ports that each mode must time, by clock, and ports that it must leave untimed. The functional
# constraints also time scan_out against its chain's clock, so the functional models may carry it.
set mode_rules {
    func {
        checks  {clk_core {slice_*} clk_ring {ring_in_* ring_node_id*}}
        outputs {clk_core {kick_*} clk_ring {ring_out_*}}
        untimed {clk_scan scan_in*}
    }
    shift {
        checks  {clk_scan {scan_in*}}
        outputs {clk_scan {scan_out*}}
        untimed {clk_core clk_ring}
    }
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc microns {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

proc box_text {box} {
    return "([microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]])"
}

set status [catch {

    # INPUTS
    set inputs [list $views_db $lef_file]
    foreach mode $model_modes {
        foreach corner $model_corners {
            lappend inputs $views_dir/${design}_${mode}_$corner.lib
        }
    }
    foreach file $inputs {
        if {![file exists $file]} {
            error "$file not found"
        }
    }

    # PORTS OF THE BLOCK
    # The routed database is read into a database of its own, apart from the one that links the views.
    set handed [odb::dbDatabase_create]
    odb::read_db $handed $views_db
    set block [[$handed getChip] getBlock]
    set ports {}
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
    }
    set die [$block getDieArea]
    puts "[dict size $ports] ports in $views_db"

    # ABSTRACT LEF
    read_lef $tech_lef
    read_lef $lef_file
    set tech [[ord::get_db] getTech]
    if {[$tech getDbUnitsPerMicron] != 1000} {
        error "technology has [$tech getDbUnitsPerMicron] database units per micron, not 1000"
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "no macro $design in $lef_file"
    }
    if {[$master getType] ne "BLOCK"} {
        fail "$lef_file: class [$master getType], not BLOCK"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "$lef_file: size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy]"
    }

    set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
    set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
    set pins {}
    set pin_shapes {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        dict set pins $name 1
        if {![dict exists $ports $name]} {
            fail "$lef_file: pin $name is no port of the block"
            continue
        }
        lassign [dict get $ports $name] direction type
        if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $type} {
            fail "$lef_file: pin $name is [$mterm getIoType] [$mterm getSigType], port is $direction $type"
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                dict set layers $layer 1
                dict lappend pin_shapes $layer [list $name $box]
            }
        }
        set allowed [expr {$type eq "SIGNAL" ? $pin_layers : [list $top_supply_layer]}]
        if {[dict size $layers] == 0} {
            fail "$lef_file: pin $name has no shape"
        }
        foreach layer [dict keys $layers] {
            if {$layer ni $allowed} {
                fail "$lef_file: pin $name on $layer, not on $allowed"
            }
        }
    }
    dict for {name attributes} $ports {
        if {![dict exists $pins $name]} {
            fail "$lef_file: port $name has no pin"
        }
    }

    # OBSTRUCTIONS
    # Nothing may be drawn on the chip's layers above the supply layer.
    set covers {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            fail "$lef_file: obstruction on [$layer getName], above $top_supply_layer"
        }
        dict lappend covers [$layer getName] $box
    }

    # An obstruction closer to a pin shape than the minimum spacing of its layer, or over it, leaves
    # the pin without access. Corners count at their true distance.
    set crowded {}
    dict for {layer shapes} $pin_shapes {
        set spacing [[$tech findLayer $layer] getSpacing]
        set boxes [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}]
        foreach shape $shapes {
            lassign $shape name pin_box
            foreach box $boxes {
                set dx [expr {max(0, [$box xMin] - [$pin_box xMax], [$pin_box xMin] - [$box xMax])}]
                set dy [expr {max(0, [$box yMin] - [$pin_box yMax], [$pin_box yMin] - [$box yMax])}]
                set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
                if {$distance >= $spacing} continue
                if {![dict exists $crowded $name] || $distance < [lindex [dict get $crowded $name] 0]} {
                    dict set crowded $name [list $distance $pin_box $box $layer $spacing]
                }
            }
        }
    }
    dict for {name closest} $crowded {
        lassign $closest distance pin_box box layer spacing
        set overlap [expr {[$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax] && \
            [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]}]
        set how [expr {$overlap ? "lies over" : "is [microns $distance] um from"}]
        fail "$lef_file: obstruction [box_text $box] $how pin $name [box_text $pin_box] on $layer, spacing [microns $spacing] um"
    }

    # Every layer up to the supply layer must be closed over the outline, apart from the openings
    # of one spacing around the pins on it.
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > $top_level} continue
        set name [$layer getName]
        set open [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
        if {[dict exists $covers $name]} {
            foreach box [dict get $covers $name] {
                set open [odb::subtractSet $open [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
        if {[dict exists $pin_shapes $name]} {
            set spacing [$layer getSpacing]
            foreach shape [dict get $pin_shapes $name] {
                set box [lindex $shape 1]
                set open [odb::subtractSet $open [odb::newSetFromRect [expr {[$box xMin] - $spacing}] \
                    [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]]
            }
        }
        set gaps [odb::getRectangles $open]
        if {[llength $gaps] > 0} {
            fail "$lef_file: $name is open in [llength $gaps] place(s) away from the pins, first [box_text [lindex $gaps 0]]"
        }
    }
    set count 0
    dict for {layer boxes} $covers {
        incr count [llength $boxes]
    }
    puts "[dict size $pins] pins, $count obstructions on [dict size $covers] layers and [dict size $crowded] crowded pin(s) in $lef_file"

    # TIMING MODELS
    # All six models are read for their ports and arcs, and the cell of each is found through its own
    # library. STA maps every later model onto the first one read and warns on each arc that the two
    # modes do not share, so that warning is suppressed here.
    suppress_message STA 1111
    foreach mode $model_modes {
        set rules [dict get $mode_rules $mode]
        foreach corner $model_corners {
            set model_name ${design}_${mode}_$corner
            read_liberty $views_dir/$model_name.lib
            set library [sta::find_liberty $model_name]
            if {$library eq "NULL"} {
                error "$views_dir/$model_name.lib holds no library $model_name"
            }
            set cell [$library find_liberty_cell $design]
            if {$cell eq "NULL"} {
                error "library $model_name has no cell $design"
            }

            set model_ports {}
            set iterator [$cell liberty_port_iterator]
            while {[$iterator has_next]} {
                set port [$iterator next]
                if {[$port is_bus]} {
                    set members [$port member_iterator]
                    while {[$members has_next]} {
                        dict set model_ports [[$members next] bus_name] 1
                    }
                    $members finish
                } else {
                    dict set model_ports [$port bus_name] 1
                }
            }
            $iterator finish
            foreach name [dict keys $model_ports] {
                if {![dict exists $ports $name]} {
                    fail "$model_name: port $name is no port of the block"
                }
            }

            dict for {name attributes} $ports {
                lassign $attributes direction type
                set port [$cell find_liberty_port $name]
                if {$port eq "NULL"} {
                    fail "$model_name: port $name missing"
                    continue
                }
                set model_direction [sta::liberty_port_direction $port]
                if {$type eq "SIGNAL"} {
                    if {$model_direction ne [string tolower $direction]} {
                        fail "$model_name: port $name is $model_direction, block port is $direction"
                    }
                } elseif {![$port is_pwr_gnd] || $model_direction ne [string tolower $type]} {
                    fail "$model_name: $name is a pin of direction $model_direction, not a pg_pin of type [string tolower $type]"
                }
            }

            set arcs {}
            foreach arc_set [$cell timing_arc_sets] {
                set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] bus_name]}]
                set to [expr {[$arc_set to] eq "NULL" ? "" : [[$arc_set to] bus_name]}]
                set role [$arc_set role]
                if {[matches $from [dict get $rules untimed]] || [matches $to [dict get $rules untimed]]} {
                    fail "$model_name: $role arc from $from to $to, which mode $mode leaves untimed"
                }
                dict set arcs [list $from $to $role] 1
            }
            dict for {name attributes} $ports {
                dict for {clock patterns} [dict get $rules checks] {
                    if {![matches $name $patterns]} continue
                    foreach role {setup hold} {
                        if {![dict exists $arcs [list $clock $name $role]]} {
                            fail "$model_name: no $role arc from $clock to $name"
                        }
                    }
                }
                dict for {clock patterns} [dict get $rules outputs] {
                    if {[matches $name $patterns] && ![dict exists $arcs [list $clock $name {Reg Clk to Q}]]} {
                        fail "$model_name: no clock-to-output arc from $clock to $name"
                    }
                }
            }
            puts "[dict size $arcs] arc sets in $model_name"
        }
    }

    # FIGURES
    # The models of each mode are linked into a netlist that holds the block alone, and their arcs are
    # read from the timing graph at each corner with the constraints' port load.
    set wrapper $views_dir/check_top.v
    set buses {}
    dict for {name attributes} $ports {
        lassign $attributes direction type
        if {$type ne "SIGNAL"} continue
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
            dict set buses $base [list $direction $width]
        } else {
            dict set buses $name [list $direction 0]
        }
    }
    set channel [open $wrapper w]
    puts $channel "module views_check ([join [dict keys $buses] {, }]);"
    dict for {base attributes} $buses {
        lassign $attributes direction width
        set range [expr {$width > 0 ? " \[[expr {$width - 1}]:0\]" : ""}]
        puts $channel "  [string tolower $direction]$range $base;"
    }
    set connections {}
    foreach base [dict keys $buses] {
        lappend connections ".$base\($base\)"
    }
    puts $channel "  $design u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    foreach mode $model_modes {
        set rules [dict get $mode_rules $mode]
        set models {}
        foreach corner $model_corners {
            dict set models $corner $views_dir/${design}_${mode}_$corner.lib
        }
        set clocks [lsort -unique [concat [dict keys [dict get $rules checks]] [dict keys [dict get $rules outputs]]]]
        set arcs_file $views_dir/model_arcs_$mode.txt
        file delete $arcs_file
        set ::env(VIEWS_MODELS) $models
        set ::env(VIEWS_CLOCKS) $clocks
        set ::env(VIEWS_ARCS) $arcs_file
        set ::env(VIEWS_NETLIST) $wrapper
        set log_file $views_dir/model_arcs_$mode.log
        if {[catch {exec sta -no_init -no_splash -exit scripts/model_arcs.tcl >& $log_file}]} {
            error "scripts/model_arcs.tcl failed on mode $mode, see $log_file"
        }
        if {![file exists $arcs_file]} {
            error "scripts/model_arcs.tcl wrote no $arcs_file"
        }

        set channel [open $arcs_file]
        set lines [split [string trimright [read $channel] \n] \n]
        close $channel
        set figures {}
        set by_pin {}
        foreach line $lines {
            if {![regexp {^(\S+)\t(\S+)\t(\S+)\t([^\t]+)\t(\S+)\t(-?\d+\.\d+)$} $line -> scene clock name role to_edge value]} {
                error "$arcs_file: unparsed line: $line"
            }
            regsub {\[\d+\]$} $name {} base
            dict lappend figures [list $scene $clock $role $base] $value
            dict set by_pin [list $clock $name $role $to_edge] $scene $value
        }

        puts [format "%-6s %-16s %-9s %-14s %-18s %9s %9s" mode corner clock arc ports min_ns max_ns]
        foreach corner $model_corners {
            foreach key [lsort [dict keys $figures [list $corner *]]] {
                lassign [lrange $key 1 end] clock role base
                set values [dict get $figures $key]
                puts [format "%-6s %-16s %-9s %-14s %-18s %9.3f %9.3f" $mode $corner $clock $role $base \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            }
            foreach {kind roles} {checks {setup hold} outputs {{Reg Clk to Q}}} {
                dict for {clock patterns} [dict get $rules $kind] {
                    foreach pattern $patterns {
                        foreach role $roles {
                            if {[llength [dict keys $figures [list $corner $clock $role $pattern]]] == 0} {
                                fail "$mode $corner: no $role figure from $clock on $pattern"
                            }
                        }
                    }
                }
            }
        }

        # A faster corner that carries a slower clock-to-output hides hold at the chip level.
        dict for {key values} $by_pin {
            lassign $key clock name role to_edge
            if {$role ne "Reg Clk to Q"} continue
            set previous {}
            foreach corner $model_corners {
                if {![dict exists $values $corner]} {
                    fail "$mode $corner: no clock-to-output figure on $name ($to_edge)"
                    break
                }
                set value [dict get $values $corner]
                if {$previous ne "" && $value >= [lindex $previous 1]} {
                    fail [format "%s %s clock-to-output (%s) is %.3f ns at %s, %.3f ns at %s" $mode $name $to_edge \
                        $value $corner [lindex $previous 1] [lindex $previous 0]]
                }
                set previous [list $corner $value]
            }
        }
    }

} message]

if {$status} {
    fail $message
}
if {[llength $failures] > 0} {
    puts "VIEWS FAIL: [llength $failures] problem(s), first: [lindex $failures 0]"
    exit 1
}
puts "VIEWS PASS"
