# GRADE

# The clk_core period is that of the grade: 8.333 ns for 120 MHz, 7.5 ns for 133 MHz. Each sign-off
# configuration sets CORE_PERIOD_NS in its mode variables and the flow sets it from its settings, so
# one file serves both grades and a session that sets neither stops here.
if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "constraints/func.sdc: CORE_PERIOD_NS, the clk_core period of the grade, is not set"
}
set core_period $::env(CORE_PERIOD_NS)

# The crossings and the reset inputs are bounded below one clk_core period: the period less its
# 0.25 ns setup uncertainty, rounded down to 0.1 ns, so 8.0 ns at 120 MHz and 7.2 ns at 133 MHz.
set core_bound [expr {floor(($core_period - 0.25) * 10.0 + 1.0e-6) / 10.0}]

# CLOCKS

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# FUNCTIONAL MODE

# Test mode low: both clock muxes pass the functional clock and the synchronized resets are live.
set_case_analysis 0 [get_ports scan_mode]

# Shift enable low: every flip-flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The scan inputs are held low in functional use, so no path starts there.
set_case_analysis 0 [get_ports scan_in*]

# CLOCK TREE

set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$built} {
    set_propagated_clock [all_clocks]
}

# Macro clock pins by skew group
set basis_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist" *]
set history_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set basis_clock_pins [get_pins -of_objects $basis_macros -filter "lib_pin_name == A_CLK"]
set history_clock_pins [get_pins -of_objects $history_macros -filter "lib_pin_name == A_CLK"]

# Planned offsets by corner, named by ::skew_corner in the flow or by the sign-off corner's role
set schedule_corner slow
if {[info exists ::skew_corner]} {
    set schedule_corner $::skew_corner
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set schedule_corner $::env(SIGNOFF_ROLE)
}
if {$schedule_corner eq "fast"} {
    set basis_offset -0.35
    set history_offset -0.52
} else {
    set basis_offset -0.80
    set history_offset -1.20
}

# The macros are clocked early on purpose so that their reads close. Until the tree exists the plan is
# given as ideal latency on their clock pins. Once it is built the tree itself must deliver the offsets,
# so the planned latency is removed and timing sees only what was built.
if {$built} {
    unset_clock_latency [concat $basis_clock_pins $history_clock_pins]
} else {
    set_clock_latency $basis_offset $basis_clock_pins
    set_clock_latency $history_offset $history_clock_pins
}

# ENVIRONMENT

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# WEST SLICE INPUTS (clk_core)

set core_outside [at_mean_arrival clk_core]
set slice_inputs [get_ports slice_*]
set_input_delay {*}$core_outside -max 3.3 $slice_inputs
set_input_delay {*}$core_outside -min 0.4 $slice_inputs

# EAST KICK OUTPUTS (clk_core)

set kick_outputs [get_ports kick_*]
set_output_delay {*}$core_outside -max 3.8 $kick_outputs
set_output_delay {*}$core_outside -min 0.3 $kick_outputs

# NORTH RING PORTS (clk_ring)

# The node address strap is static while the ring runs and is timed as a ring input.
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs

set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 22.5 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESETS

# Both resets are asserted without a clock and released through their reset synchronizers, so the pins
# have no clocked budget. The route from each pin is bounded below one clk_core period (core_bound,
# above), and hold is cut because an asynchronous assertion has no capturing edge to hold against.
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set_max_delay $core_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS BETWEEN clk_core AND clk_ring

# The two clocks are asynchronous. Every path between them is a handshake request or acknowledge into
# a two-stage synchronizer, an in-reset flag into one, or a payload that is held stable while its
# handshake runs. Each is bounded by core_bound of data path (above), under one clk_core period, so
# the payload has settled before the receiving side takes it. Hold between unrelated edges is
# meaningless and is cut.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# SCAN PORTS

# Nothing samples the scan outputs in functional use. Each is timed against the clock of its chain
# (chains 0 to 5 on the core, chains 6 and 7 on the ring) with a nominal 0.1 ns outside, so that it
# has almost the whole period and needs no exception.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -max 0.1 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set ring_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$ring_outside -max 0.1 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs
