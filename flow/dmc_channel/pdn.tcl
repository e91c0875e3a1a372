# Channel power grid: rails on Metal1, straps and supply pins on TopMetal1

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The TopMetal1 pitch puts at least one strap of each supply
# across every SRAM supply band in R90 and R270, also the 47 um VDD! band.
# Metal5 carries no straps: they would run parallel to the rails and to the
# turned SRAM pins, joining neither, and they block the stacked vias from
# the rails of the other supply.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 37.8 -offset 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their Metal4 supply pins run east to west once turned, so the
# TopMetal1 straps reach them through stacked vias
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file power_grid_$net.rpt]
}
