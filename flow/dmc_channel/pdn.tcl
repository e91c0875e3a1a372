# Channel power grid: rails on Metal1, straps on Metal5 and TopMetal1, supply pins on TopMetal1

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 runs along the rows. Its straps lie between two rails, in pairs
# one row apart that repeat every 20 rows, and join every TopMetal1 strap of
# their net where they cross. A strap laid over a rail would take the
# rail's stacks to TopMetal1: the generator joins the two by one via array
# along the whole overlap, which closes Metal2 to Metal4 across the channel,
# or, held to a few cuts, by a single stack for 900 um of rail. The
# TopMetal1 pitch puts at least one strap of each supply across every SRAM
# supply band in R90 and R270, also the 47 um VDD! band.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 2.18 -pitch 75.6 -offset 39.69 \
  -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 37.8 -offset 6.0
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps stop short of the SRAMs. Over an SRAM a strap would
# stand in the way of the TopMetal1 stacks to the other net's pins below
# it, so blockages keep the straps off while the core grid is built.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set strap_blocks {}
foreach inst [instances_of {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}] {
  set box [$inst getBBox]
  lappend strap_blocks [odb::dbObstruction_create $block $metal5 \
    [expr {[$box xMin] - [dbu_of 2.0]}] [$box yMin] [expr {[$box xMax] + [dbu_of 2.0]}] [$box yMax]]
}
pdngen
foreach blockage $strap_blocks {
  odb::dbObstruction_destroy $blockage
}

# SRAMs: their Metal4 supply pins run east to west once turned, so the
# TopMetal1 straps reach them through stacked vias. The macro grids go in a
# second pass over the finished core grid: built together, the generator
# cuts the Metal5 straps at each SRAM's grid and then cannot repair the
# channels along them between the SRAM columns (PDN-0179).
pdngen -reset
define_pdn_grid -name core_straps -existing
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file power_grid_$net.rpt]
}
