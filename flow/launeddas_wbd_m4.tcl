# DESIGN
set modes 4
set rtl_defines {LAUNEDDAS_WBD_M4}
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/m4"}]

# CLOCK GRADE
# The derivative is built and signed off at 120 MHz only
set core_period_ns 8.333
set grades {120 8.333}

# SCAN
# Counted on the four-mode netlist (check-floorplan); six core chains of at most 521 flops
set domain_scan_flops {core 3124 ring 653}
set max_chain_length 521

# FLOORPLAN
# Derived once by the floorplan stage with DERIVE_OUTLINE=1 from the four-mode scan netlist (run
# floorplan-m4-01) and held here. At the rows' rounding the core comes out 51.94% full.
if {[info exists ::env(DERIVE_OUTLINE)]} {
    set derive_outline 1
}
set die_box {0.00 0.00 2130.72 1065.36}
set core_box {10.08 7.56 2120.64 1054.62}
set core_rows 277
set macro_origins {
    u_proj_basis_a/u_macro  {10.08 933.66}
    u_proj_basis_b/u_macro  {10.08 9.74}
    u_history_a/u_macro     {672.96 861.84}
    u_history_b/u_macro     {672.96 9.00}
    u_resyn_basis_a/u_macro {1524.00 933.66}
    u_resyn_basis_b/u_macro {1524.00 9.74}
}
set pin_slots {
    west  {0.36 522.90 0.00 0.84}
    east  {2130.36 524.16 0.00 0.84}
    north {628.80 1065.00 0.96 0.00}
    south {631.20 0.36 0.96 0.00}
}

# SPARE CELLS
# The bands are wider and taller than the base's. A 4 x 4 grid in every band keeps each row point
# within about 180 um of a group, where the base's centre grid of 4 x 3 measured 203.3 um.
set spare_grid {west {4 4} centre {4 4} east {4 4}}

# CLOCK TREE
# The extracted macro branches of this outline come out about 0.1 ns earlier than the placement
# estimate at the clock tree stage, so the register tree can stop one delay buffer sooner. At 0.12 ns
# route-m4-04 took three buffers and ended 0.07 to 0.11 ns early on the plan with 2.804 ns insertion.
set cts_short_allowed 0.16
