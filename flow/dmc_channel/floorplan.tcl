# Channel partition floorplan
source [file join [file dirname [info script]] setup.tcl]

# Scan flops first, so that the core is sized with them
scan_swap scan_en

# Outline of the RTL freeze (f43f55c): the core that the synthesized cells
# and the SRAMs filled to 53%, 1.5 times as tall as wide, held from then on
set margin_x 10.08
set margin_y 11.34
set site_width 0.48
set row_height 3.78
set core_width 1061.76
set core_height 1591.38
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
lassign [cell_area_um2] std_area macro_area
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $std_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Write-buffer SRAMs in two columns, pins facing the logic between them.
# Turned R90 the pin edge lies east, turned R270 west.
set wide [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set narrow [instances_of RM_IHPSG13_2P_256x16_c2_bm_bist]
if {[llength $wide] != 2 || [llength $narrow] != 1} {
  error "floorplan: expected two 256x32 and one 256x16 SRAM, found [llength $wide] and [llength $narrow]"
}
lassign [macro_size [lindex $wide 0]] wide_length column_width
lassign [macro_size [lindex $narrow 0]] narrow_length -
set stack_gap 7.56
set west_height [expr {$wide_length + $stack_gap + $narrow_length}]
if {$west_height > $core_height - 2 * $row_height} {
  error "floorplan: west SRAM column of $west_height um does not fit a core of $core_height um"
}
set west_x $margin_x
set east_x [expr {$margin_x + $core_width - $column_width}]
set west_y [expr {$margin_y + [snap [expr {($core_height - $west_height) / 2}] $row_height]}]
set east_y [expr {$margin_y + [snap [expr {($core_height - $wide_length) / 2}] $row_height]}]

place_macro -macro_name [[lindex $wide 0] getName] -orientation R90 -exact \
  -location [list $west_x [expr {$west_y + $narrow_length + $stack_gap}]]
place_macro -macro_name [[lindex $narrow 0] getName] -orientation R90 -exact \
  -location [list $west_x $west_y]
place_macro -macro_name [[lindex $wide 1] getName] -orientation R270 -exact \
  -location [list $east_x $east_y]
foreach inst [concat $wide $narrow] {
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [[$inst getMaster] getName] at [inst_origin $inst] [$inst getOrient], pins [macro_pin_edge $inst]"
}
if {[macro_pin_edge [lindex $wide 0]] ne "east" || [macro_pin_edge [lindex $narrow 0]] ne "east" \
    || [macro_pin_edge [lindex $wide 1]] ne "west"} {
  error "floorplan: SRAM pins do not face the logic column"
}

# Rows clear of the macros, with room for pin access on the pin edge,
# and none in the gap between the stacked SRAMs
cut_rows -halo_width_x 7.68 -halo_width_y 3.78
odb::dbBlockage_create [ord::get_db_block] \
  [dbu_of $west_x] [dbu_of [expr {$west_y + $narrow_length}]] \
  [dbu_of [expr {$west_x + $column_width + 7.68}]] [dbu_of [expr {$west_y + $narrow_length + $stack_gap}]]

# Pins: host interfaces on the north edge, ring in at the west end and out
# at the east end, DFI on the south edge, all over the logic column
set logic_west [expr {$west_x + $column_width + 20}]
set logic_east [expr {$east_x - 20}]
set ring_span 30
set_io_pin_constraint -pin_names [port_names {ring_in_*}] \
  -region top:$logic_west-[expr {$logic_west + $ring_span}]
set_io_pin_constraint -pin_names [port_names {ring_out_*}] \
  -region top:[expr {$logic_east - $ring_span}]-$logic_east
set_io_pin_constraint -pin_names [port_names {req_* wdat_* wack_* rret_* scan_* ring_clk ctl_rst_n ring_rst_n}] \
  -region top:[expr {$logic_west + $ring_span}]-[expr {$logic_east - $ring_span}]
set_io_pin_constraint -pin_names [port_names {dfi_*}] \
  -region bottom:$logic_west-$logic_east
place_pin -pin_name ctl_clk -layer Metal4 -force_to_die_boundary \
  -location [list [snap [expr {$die_width / 2}] 0.48] [expr {$die_height - 0.36}]]
# Pins at least six tracks apart on each layer, so that the top reaches
# them without crowding the strip under the channel
place_pins -ver_layers {Metal2 Metal4} -hor_layers {Metal3} -min_distance 6 -min_distance_in_tracks

source [file join [file dirname [info script]] pdn.tcl]
save_stage floorplan
