source flow/setup.tcl
set views_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$build_dir/views"}]
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/$design.odb"}]
set grade $::env(VIEWS_GRADE)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# The typical corner is a hand-off view only, so the flow settings leave it out
set cell_corner(typ) typ_1p20V_25C
set macro_corner(typ) typ_1p20V_25C

if {![dict exists $grades $grade]} {
    error "VIEWS_GRADE is $grade, not one of: [dict keys $grades]"
}
if {$mode ni {func shift}} {
    error "VIEWS_MODE is $mode, not func or shift"
}
if {![info exists cell_corner($corner)]} {
    error "VIEWS_CORNER is $corner, not one of: [array names cell_corner]"
}
file mkdir $views_dir

# DATABASE
set spef [file rootname $views_db].$corner.spef
set corners [list $corner]
read_libraries
read_db $views_db
read_spef -corner $corner $spef

# PROJECT CONSTRAINTS
# Read as sign-off reads them at the grade, on the routed block with the tree built, so that each port
# reference is the register that sign-off takes at this corner.
set project_sdc constraints/$mode.sdc
set grade_period [dict get $grades $grade]
set ::env(CORE_PERIOD_NS) $grade_period
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $project_sdc
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraint(s) in $project_sdc match nothing:\n[join $unmatched \n]"
}

# The clk_core period and the bound of the crossings and reset inputs are copied from the values that
# the functional constraints derived at this grade, so that the two can't part.
if {$mode eq "func"} {
    foreach name {core_period core_bound} {
        if {![info exists $name]} {
            error "$project_sdc leaves no $name after it is read"
        }
    }
}

# PORT REFERENCE
# Timing takes the rising arrival at a reference pin, early for -min and late for -max, with the
# derates of the constraints.
set mode_clocks [dict get {func {clk_core clk_ring} shift {clk_scan}} $mode]
set reference {}
foreach clock $mode_clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gives '$words', not a reference register"
    }
    set pin [lindex $words 3]
    dict set reference $clock [dict create register [get_full_name $pin] \
        early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise] \
        mean [mean_clock_arrival $clock]]
}

# SKEW SCHEDULE
# Planned offsets by corner from the specification, against the mean arrival at the registers
set plan {
    basis_ram   {master RM_IHPSG13_1P_256x48_c2_bm_bist slow -0.80 fast -0.35}
    history_ram {master RM_IHPSG13_1P_512x64_c2_bm_bist slow -1.20 fast -0.52}
}
set schedule_clock [lindex $mode_clocks 0]

proc pin_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set register_arrivals {}
foreach pin [all_registers -clock $schedule_clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        lappend register_arrivals [pin_arrival $pin]
    }
}
if {[llength $register_arrivals] == 0} {
    error "no register is clocked by $schedule_clock"
}
set register_mean [mean $register_arrivals]

set schedule {}
dict for {group entry} $plan {
    set macros [get_cells -hierarchical -filter "ref_name == [dict get $entry master]" *]
    set offsets {}
    foreach pin [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"] {
        lappend offsets [expr {[pin_arrival $pin] - $register_mean}]
    }
    if {[llength $offsets] == 0} {
        error "no A_CLK pin of [dict get $entry master] in $views_db"
    }
    set planned none
    if {[dict exists $entry $corner]} {
        set planned [format %.2f [dict get $entry $corner]]
    }
    dict set schedule $group [list [llength $offsets] $planned [mean $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# WRITE
set sdc_file $views_dir/${design}_${grade}_${mode}_$cell_corner($corner).sdc
set channel [open $sdc_file w]

proc emit {args} {
    puts $::channel [join $args \n]
}

proc figure {value} {
    return [format %.4f $value]
}

# Port delays of one interface. Input budgets are added to the reference arrival and output budgets
# are taken from it, so that the figures hold against the clock edge at the block's clock port.
proc port_delays {direction clock max min ports} {
    set early [dict get $::reference $clock early]
    set late [dict get $::reference $clock late]
    if {$direction eq "input"} {
        set max_delay [figure [expr {$max + $late}]]
        set min_delay [figure [expr {$min + $early}]]
    } else {
        set max_delay [figure [expr {$max - $late}]]
        set min_delay [figure [expr {$min - $early}]]
    }
    emit "set_${direction}_delay -clock $clock -max $max_delay $ports" \
         "set_${direction}_delay -clock $clock -min $min_delay $ports"
}

set mode_name [dict get {func functional shift "scan shift"} $mode]
emit "# $design, $grade MHz grade (clk_core $grade_period ns), $mode_name mode, corner $cell_corner($corner)" \
     "# Generated by scripts/handoff_sdc.tcl from [file tail $views_db] and [file tail $spef], with the port" \
     "# reference of $project_sdc resolved at this corner. Regenerate it rather than edit it." \
     ""

if {$mode eq "func"} {
    emit "# CLOCKS" \
         "" \
         "create_clock -name clk_core -period $core_period \[get_ports clk_core\]" \
         "set_clock_uncertainty -setup 0.25 \[get_clocks clk_core\]" \
         "set_clock_uncertainty -hold 0.05 \[get_clocks clk_core\]" \
         "" \
         "create_clock -name clk_ring -period 50.0 \[get_ports clk_ring\]" \
         "set_clock_uncertainty -setup 1.0 \[get_clocks clk_ring\]" \
         "set_clock_uncertainty -hold 0.05 \[get_clocks clk_ring\]" \
         "" \
         "# FUNCTIONAL MODE" \
         "" \
         "# Test mode is low, so both clock muxes pass their functional clock and the synchronized resets act." \
         "set_case_analysis 0 \[get_ports scan_mode\]" \
         "" \
         "# Shift enable is low, so every flip-flop loads its functional input and the clock gates follow" \
         "# their enables." \
         "set_case_analysis 0 \[get_ports scan_en\]" \
         "" \
         "# The scan inputs are tied low in functional use and start no path." \
         "set_case_analysis 0 \[get_ports scan_in*\]" \
         ""
} else {
    emit "# CLOCKS" \
         "" \
         "create_clock -name clk_scan -period 40.0 \[get_ports clk_scan\]" \
         "set_clock_uncertainty -setup 1.0 \[get_clocks clk_scan\]" \
         "set_clock_uncertainty -hold 0.05 \[get_clocks clk_scan\]" \
         "" \
         "# SHIFT MODE" \
         "" \
         "# Test mode is high, so both clock muxes pass clk_scan to every register and the synchronized" \
         "# resets are held inactive." \
         "set_case_analysis 1 \[get_ports scan_mode\]" \
         "" \
         "# Shift enable is high, so every flip-flop loads its scan input and every clock gate is open." \
         "set_case_analysis 1 \[get_ports scan_en\]" \
         ""
}

emit "# CLOCK TREE" \
     "" \
     "set_propagated_clock \[all_clocks\]" \
     "" \
     "# The macro clock pins are clocked early on purpose so that the macro reads close in one cycle. The" \
     "# built tree delivers the offsets, so no latency is set here. An offset is the arrival at A_CLK less" \
     "# the mean arrival at the $schedule_clock registers, each arrival taken midway between early and late." \
     "# The specification plans the slow and fast corners and holds each offset within 0.15 ns of plan." \
     "# At this corner the [llength $register_arrivals] registers have a mean arrival of [format %.3f $register_mean] ns." \
     "#" \
     [format "# %-12s %5s %8s %9s %8s %8s" group sinks plan_ns achieved_ns min_ns max_ns]
dict for {group row} $schedule {
    lassign $row sinks planned achieved low high
    emit [format "# %-12s %5d %8s %9.3f %8.3f %8.3f" $group $sinks $planned $achieved $low $high]
}
emit ""

emit "# ENVIRONMENT" \
     "" \
     "set_driving_cell -lib_cell sg13g2_buf_2 -pin X \[all_inputs\]" \
     "set_load 0.020 \[all_inputs\]" \
     "set_load 0.020 \[all_outputs\]" \
     "" \
     "set_timing_derate -early 0.95 -cell_delay" \
     "set_timing_derate -late 1.05 -cell_delay" \
     "set_timing_derate -early 0.95 -net_delay" \
     "set_timing_derate -late 1.05 -net_delay" \
     "" \
     "# PORT REFERENCE" \
     "" \
     "# The specification counts every port budget from the mean clock arrival at the block's registers." \
     "# The reference register of each clock is the one nearest that mean. Its rising arrival at this" \
     "# corner, early for -min and late for -max, is added to the input budgets and taken from the output" \
     "# budgets below, so every delay counts from the edge at the block's clock port." \
     "#" \
     [format "# %-9s %-56s %8s %8s %8s" clock register early_ns late_ns mean_ns]
dict for {clock row} $reference {
    emit [format "# %-9s %-56s %8s %8s %8s" $clock [dict get $row register] [figure [dict get $row early]] \
        [figure [dict get $row late]] [figure [dict get $row mean]]]
}
emit ""

if {$mode eq "func"} {
    emit "# WEST SLICE INPUTS (clk_core)" \
         "" \
         "# Budget 3.3 ns max and 0.4 ns min outside the block"
    port_delays input clk_core 3.3 0.4 "\[get_ports slice_*\]"
    emit "" \
         "# EAST KICK OUTPUTS (clk_core)" \
         "" \
         "# Budget 3.8 ns max and 0.3 ns min outside the block"
    port_delays output clk_core 3.8 0.3 "\[get_ports kick_*\]"
    emit "" \
         "# NORTH RING PORTS (clk_ring)" \
         "" \
         "# Budget 20.0 ns max and 0 min on the inputs. The node address strap is static while the ring runs" \
         "# and is timed with them."
    port_delays input clk_ring 20.0 0.0 "\[get_ports {ring_in_* ring_node_id*}\]"
    emit "" \
         "# Budget 22.5 ns max and 0 min on the outputs"
    port_delays output clk_ring 22.5 0.0 "\[get_ports ring_out_*\]"
    emit "" \
         "# RESETS" \
         "" \
         "# Both resets are asserted without a clock and released inside the block through a reset" \
         "# synchronizer of their own domain, so the pins have no clocked budget. The route from each pin is" \
         "# bounded by $core_bound ns, under one clk_core period (the period less its setup uncertainty, rounded" \
         "# down to 0.1 ns). Hold is cut because an asynchronous assertion has no capturing edge to hold against." \
         "set_max_delay $core_bound -ignore_clock_latency -from \[get_ports {rst_core_n rst_ring_n}\]" \
         "set_false_path -hold -from \[get_ports {rst_core_n rst_ring_n}\]" \
         "" \
         "# CROSSINGS BETWEEN clk_core AND clk_ring" \
         "" \
         "# The clocks are asynchronous. Every path between them is a handshake request or acknowledge into a" \
         "# two-stage synchronizer, an in-reset flag into one, or a payload held stable while its handshake" \
         "# runs. Each is bounded by the same $core_bound ns of data path, so the payload has settled before the" \
         "# receiving side takes it. Hold between unrelated edges is meaningless and is cut." \
         "set_max_delay $core_bound -ignore_clock_latency -from \[get_clocks clk_core\] -to \[get_clocks clk_ring\]" \
         "set_max_delay $core_bound -ignore_clock_latency -from \[get_clocks clk_ring\] -to \[get_clocks clk_core\]" \
         "set_false_path -hold -from \[get_clocks clk_core\] -to \[get_clocks clk_ring\]" \
         "set_false_path -hold -from \[get_clocks clk_ring\] -to \[get_clocks clk_core\]" \
         "" \
         "# SCAN OUTPUTS" \
         "" \
         "# Nothing samples the scan outputs in functional use. Each is timed against the clock of its chain" \
         "# (chains 0 to 5 on clk_core, chains 6 and 7 on clk_ring) with a nominal 0.1 ns outside, so that" \
         "# it has almost the whole period and needs no exception."
    port_delays output clk_core 0.1 0.0 "\[get_ports {scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\] scan_out\[4\] scan_out\[5\]}\]"
    port_delays output clk_ring 0.1 0.0 "\[get_ports {scan_out\[6\] scan_out\[7\]}\]"
} else {
    emit "# EVERY PORT (clk_scan)" \
         "" \
         "# Budget 16.0 ns max (40% of the scan period) and 0 min. The functional clocks are blocked at the" \
         "# clock muxes and carry no budget."
    port_delays input clk_scan 16.0 0.0 "\[get_ports {slice_* ring_in_* ring_node_id* rst_core_n rst_ring_n scan_in*}\]"
    port_delays output clk_scan 16.0 0.0 "\[all_outputs\]"
    emit "" \
         "# FUNCTIONAL DATA INPUTS" \
         "" \
         "# Scan is full, so with shift enable high no flip-flop takes its functional data input. Hold between" \
         "# registers is cut on those inputs only and stays on the scan inputs, where shifting depends on it," \
         "# and on every port. Without the cut, the core and ring trees, which both carry clk_scan here, would" \
         "# ask for hold cells on the payload paths between the two domains." \
         "set_false_path -hold -from \[all_registers -clock_pins\] -to \[get_pins -of_objects \[all_registers -edge_triggered\] -filter \"lib_pin_name == D\"\]"
}
close $channel
puts "wrote $sdc_file"
dict for {clock row} $reference {
    puts [format "reference %s %s early %.4f late %.4f mean %.4f" $clock [dict get $row register] \
        [dict get $row early] [dict get $row late] [dict get $row mean]]
}
