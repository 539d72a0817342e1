source flow/setup.tcl
load_stage floorplan
set out_dir [stage_dir pdn]
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# TopMetal1 straps run over the whole block and are its supply pins; the chip's TopMetal2 crosses them
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 runs parallel to the rails, so its straps lie halfway between two rails: a strap over a rail
# blocks that rail's via stacks to TopMetal1
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset [expr {$row_height / 2.0 - $metal5_width / 2.0}] -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] \
    -starts_with POWER
add_pdn_stripe -grid core -layer $top_supply_layer -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset $topmetal1_offset -spacing [expr {$topmetal1_pitch / 2.0 - $topmetal1_width}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_supply_layer]
add_pdn_connect -grid core -layers [list Metal5 $top_supply_layer]

# SRAM GRIDS
# The SRAM supplies are Metal4 pins running north-south, the periphery supply (VDD!) within 38.8 um of
# the pin edge and the array supply (VDDARRAY!) beyond it. The offset puts a power strap across each
# in either orientation.
foreach master $macro_masters {
    define_pdn_grid -name $master -macro -cells $master -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $sram_metal5_offset \
        -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] -starts_with POWER
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers [list Metal5 $top_supply_layer]
}

pdngen

# CHECKS
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -error_file $out_dir/$net.rpt
}
check_supplies

# TOPMETAL1 STRAPS
# Their positions are where sign-off places the chip's supply feeds
set dbu [$block getDbUnitsPerMicron]
set report [open $out_dir/topmetal1_straps.rpt w]
puts $report "net x_um width_um y1_um y2_um"
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $top_supply_layer && [$box getDY] > [$box getDX]} {
                puts $report [format "%s %.3f %.3f %.3f %.3f" $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box getDX]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
}
close $report

write_stage pdn
