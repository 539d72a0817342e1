# DESIGN
# The four-mode derivative launeddas_wbd_m4 runs the same stages, with the numbers that differ held in
# flow/launeddas_wbd_m4.tcl, which is read at the end of this file.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "launeddas_wbd"}]
set modes 3
set rtl_defines {}
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set rtl_files [expr {[info exists ::env(RTL)] ? $::env(RTL) : [lsort [glob -nocomplain rtl/*.sv]]}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# SRAM views come from the kit, since the platform's copies give A_DOUT a maximum load of 6.4e-14 pF
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set site CoreSite
set manufacturing_grid 0.005

# Liberty suffixes by corner; the SRAM views are characterised at -55 C for the fast corner
set corners {slow fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
set report_corner slow
set derate 0.05

# CLOCK GRADE
# The base is built for the 133 MHz grade, clk_core at 7.5 ns, and the same database is signed off at
# 120 MHz as well. The derivative is built at 120 MHz (flow/launeddas_wbd_m4.tcl). The period reaches
# the constraints through CORE_PERIOD_NS (end of this file), and synthesis maps for it.
set core_period_ns 7.5

# Grades signed off on the database, by name in MHz with the clk_core period in ns, each with its own
# hand-off constraints
set grades {120 8.333 133 7.5}

# SYNTHESIS
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Register copies that share D, clock and reset with another register, by flattened name. opt_merge
# would fold each back into one, so they are kept, and synthesis stops unless every bit of them survives:
# the bank bit of tag1, and the rounding shift of each mode's lanes
set keep_registers {u_slice_input/tag1_bank* u_projection/rounding_shift*}

# ABC's default script gives slow logic on this kit, so map for delay with sizing and buffering
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Fill, decap, antenna, delay, tri-state, latch and clock-gate cells stay out of the logic, and every
# flop is mapped to sg13g2_dfrbp_1 so that scan replacement gives sg13g2_sdfrbp_1. The pad library
# is never read.
set synth_dont_use {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf*
}

# SCAN
set scan_cell sg13g2_sdfrbp_1
set scan_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1}
set scan_chains 8
set scan_enable_port scan_en
set scan_enable_clock clk_core
set domain_clock_muxes {core u_core_clock_mux/u_mux ring u_ring_clock_mux/u_mux}

# Domain of each chain by port index. No chain crosses a domain, so each domain is balanced on its own.
set scan_chain_domains {core core core core core core ring ring}
set chain_balance 0.10

# Scan flops per domain as the specification counts them. Synthesis merges registers that share D,
# clock and reset, and such a merge shows as a short count.
set domain_scan_flops {core 2495 ring 536}
set max_chain_length 416

# FLOORPLAN
# The outline, rows, macro origins and pin slots of release 1.0 are held as numbers, so that logic added
# in a later build moves no macro, strap or pin. Starting utilization is then a result, which must stay
# within the tolerance of the target.
set utilization 0.52
set utilization_tolerance 0.005
set aspect_ratio 2.0
set core_margin 10.0
set die_box {0 0 2077.92 1038.96}
set core_box {10.08 22.68 2067.84 1013.04}
set core_rows 262
set row_height 3.78
set site_width 0.48
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5
set top_supply_layer TopMetal1

# Global routing capacity kept back per layer; crowding Metal2 slows detailed routing most
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Macro columns from west to east, north macro first; north R0 and south MX put the pin edge inward
set macro_columns {
    west   {u_proj_basis_a/u_macro  u_proj_basis_b/u_macro}
    centre {u_history_a/u_macro     u_history_b/u_macro}
    east   {u_resyn_basis_a/u_macro u_resyn_basis_b/u_macro}
}
set north_orientation R0
set south_orientation MX
set macro_origins {
    u_proj_basis_a/u_macro  {10.08 892.08}
    u_proj_basis_b/u_macro  {10.08 24.86}
    u_history_a/u_macro     {646.56 820.26}
    u_history_b/u_macro     {646.56 24.12}
    u_resyn_basis_a/u_macro {1471.20 892.08}
    u_resyn_basis_b/u_macro {1471.20 24.86}
}
set min_macro_gap 40.0
set macro_halo 5.0
set pin_channel 10.0

# Pin groups by edge, in order along the edge
set pin_groups {
    west  {slice_data* slice_valid slice_bunch_start clk_core rst_core_n slice_turn_start slice_set*}
    east  {kick_data* kick_valid kick_bunch_start kick_turn_start}
    north {ring_in_data* ring_in_frame clk_ring rst_ring_n ring_node_id* ring_out_frame ring_out_data*}
    south {scan_in* clk_scan scan_mode scan_en scan_out*}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Centre of each edge's first pin and the step to the next, in um
set pin_slots {
    west  {0.36 505.26 0.0 0.84}
    east  {2077.56 521.22 0.0 0.84}
    north {618.72 1038.60 0.96 0.0}
    south {612.00 0.36 0.96 0.0}
}
set pin_length 0.72
set pin_width 0.2

# POWER GRID
set rail_width 0.44
set metal5_width 1.2
set metal5_pitch 37.8
set sram_metal5_offset 9.1
set metal5_min_free 0.85
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set power_net VDD
set ground_net VSS

# SPARE CELLS
set spare_prefix spare_

# One group, with the tie cells of the SYNTHESIS section, in placement order over rows of at most
# spare_row_width um
set spare_cells {
    sg13g2_sdfrbp_1 1
    sg13g2_mux2_1   1
    sg13g2_xor2_1   1
    sg13g2_buf_4    1
    sg13g2_a21oi_1  1
    sg13g2_o21ai_1  1
    sg13g2_and2_1   1
    sg13g2_or2_1    1
    sg13g2_nand2_1  2
    sg13g2_nor2_1   2
    sg13g2_inv_1    2
}
set spare_row_width 28.0
set spare_high_pins {RESET_B}

# Groups as columns x rows over each macro column's band, and over the cells of the dense modules
set spare_grid {west {3 4} centre {4 3} east {3 4}}
set spare_dense_modules {u_ring_node u_config_sync}
set spare_dense_grid {3 3}
set spare_distance_limit 205.0

# PLACEMENT
set place_density 0.60
set timing_driven 1
set routability_driven 0

# The kit's default limit of 2.51 ns lets repair strings 1x buffers on loads of 30 to 60 fF, which then
# lie on the worst paths. Every net is held to 0.6 ns in the flow, so repair picks stronger cells.
set max_transition 0.6
set place_setup_margin 0.3
set output_buffer_distance 100.0

# LEVEL
if {$design ne "launeddas_wbd"} {
    source flow/$design.tcl
}

# The grade's period for synthesis and for every session that reads the constraints. A caller may set
# CORE_PERIOD_NS itself to time a database at the other grade.
set clock_period_ps [expr {round($core_period_ns * 1000.0)}]
if {![info exists ::env(CORE_PERIOD_NS)]} {
    set ::env(CORE_PERIOD_NS) $core_period_ns
}
