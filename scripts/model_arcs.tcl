set models $::env(VIEWS_MODELS)
set netlist $::env(VIEWS_NETLIST)
set clocks $::env(VIEWS_CLOCKS)
set arcs_file $::env(VIEWS_ARCS)

# MODELS OF ONE MODE
# Models of the two modes share the cell name, and the first library read gives the cell that is
# linked, so each mode is linked in an STA session of its own.
define_corners {*}[dict keys $models]
dict for {scene file} $models {
    read_liberty -corner $scene $file
}
read_verilog $netlist
link_design views_check

# The period does not enter the arc delays.
foreach clock $clocks {
    create_clock -name $clock -period 10.0 [get_ports $clock]
}
set_load 0.020 [all_outputs]
sta::find_delays

# ARCS FROM EVERY CLOCK PIN
set scenes [sta::scenes]
set channel [open $arcs_file w]
foreach clock $clocks {
    set clock_pin [get_pins u_block/$clock]
    foreach pin [get_pins u_block/*] {
        regsub {^u_block/} [get_full_name $pin] {} name
        foreach edge [get_timing_edges -from $clock_pin -to $pin] {
            foreach arc [$edge timing_arcs] {
                set delays [$edge arc_delays $arc]
                if {[llength $delays] != 2 * [llength $scenes]} {
                    error "[llength $delays] delays on $name for [llength $scenes] scenes"
                }
                foreach scene $scenes {
                    set value [sta::time_sta_ui [lindex $delays [expr {2 * [lsearch $scenes $scene] + 1}]]]
                    puts $channel [join [list $scene $clock $name [$edge role] [$arc to_edge_name] [format %.4f $value]] \t]
                }
            }
        }
    }
}
close $channel
