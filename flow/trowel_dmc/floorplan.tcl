# Top floorplan
source [file join [file dirname [info script]] setup.tcl]

# Scan flops first, as at the channel
scan_swap scan_en

# The four channels and the keep-out, a fifth of the die width, share the
# width, so the channels and their gaps take the other four fifths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_ch$index]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_ch$index"
  }
  lappend channels $inst
}
lassign [macro_size [lindex $channels 0]] channel_width channel_height
set channel_gap 40.32
set margin_x 20.16
set margin_y 18.90
set site_width 0.48
set row_height 3.78
# Outline of the RTL freeze (f43f55c), when the row of four channels and
# their gaps took four fifths of the width, held from then on
set die_width 5662.08
set die_height 2827.44
if {2 * $margin_x + 4 * $channel_width + 4 * $channel_gap > $die_width * 4.0 / 5.0} {
  error "floorplan: four channels of $channel_width um do not fit four fifths of the die"
}
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "floorplan: channel %.2f x %.2f um, die %.2f x %.2f um" \
  $channel_width $channel_height $die_width $die_height]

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

# Keep-out for the PHY's PLL and ESD clamps, centred on the south edge
set keep_width [expr {$die_width / 5.0}]
set keep_height [expr {$die_height / 4.0}]
set keep_x0 [expr {($die_width - $keep_width) / 2.0}]
set keep_x1 [expr {$keep_x0 + $keep_width}]
set keep_y1 $keep_height
odb::dbBlockage_create $block [dbu_of $keep_x0] 0 [dbu_of $keep_x1] [dbu_of $keep_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu_of $keep_x0] 0 [dbu_of $keep_x1] [dbu_of $keep_y1]
}

# Channels in a row on the south edge, two each side of the keep-out
set channel_x [list $margin_x \
  [expr {$margin_x + $channel_width + $channel_gap}] \
  [expr {$keep_x1 + $channel_gap}] \
  [expr {$keep_x1 + 2 * $channel_gap + $channel_width}]]
if {[lindex $channel_x 1] + $channel_width + $channel_gap > $keep_x0 + 0.01} {
  error "floorplan: u_ch1 reaches into the keep-out"
}
# The channels stand three rows above the core's south edge: the two rows
# left below them after the halo hold the DFI port buffers
set channel_y [expr {$margin_y + 3 * $row_height}]
foreach inst $channels x $channel_x {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [snap $x $site_width] $channel_y]
  $inst setPlacementStatus FIRM
}

# Reorder SRAMs in one column above the keep-out. Each pair faces a shared
# pin channel: the lower one is mirrored so that its pins point up.
set robs {}
foreach inst [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  if {[string match *rob* [$inst getName]]} {
    lappend robs $inst
  }
}
if {[llength $robs] != 8} {
  error "floorplan: expected eight reorder SRAMs, found [llength $robs]"
}
lassign [macro_size [lindex $robs 0]] sram_width sram_height
set pin_channel 60.48
set pair_gap 22.68
set rob_x [snap [expr {($die_width - $sram_width) / 2.0}] $site_width]
set rob_y [expr {$margin_y + [snap [expr {$keep_y1 + 30.0 - $margin_y}] $row_height]}]
set pin_channels {}
set pair_gaps {}
foreach {lower upper} $robs {
  place_macro -macro_name [$lower getName] -orientation MX -exact -location [list $rob_x $rob_y]
  set rob_y [expr {$rob_y + $sram_height}]
  lappend pin_channels [list $rob_y [expr {$rob_y + $pin_channel}]]
  set rob_y [expr {$rob_y + $pin_channel}]
  place_macro -macro_name [$upper getName] -orientation R0 -exact -location [list $rob_x $rob_y]
  set rob_y [expr {$rob_y + $sram_height}]
  lappend pair_gaps [list $rob_y [expr {$rob_y + $pair_gap}]]
  set rob_y [expr {$rob_y + $pair_gap}]
}
set pair_gaps [lrange $pair_gaps 0 end-1]
foreach inst $robs {
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at [inst_origin $inst] [$inst getOrient], pins [macro_pin_edge $inst]"
}
foreach inst $channels {
  puts "channel [$inst getName] at [inst_origin $inst] [$inst getOrient]"
}

# Rows clear of the macros and of the keep-out
cut_rows -halo_width_x 4.8 -halo_width_y 3.78
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu_of $keep_y1] && [$box xMax] > [dbu_of $keep_x0] && [$box xMin] < [dbu_of $keep_x1]} {
    odb::dbRow_destroy $row
    incr cut
  }
}
puts "floorplan: $cut row pieces removed over the keep-out"

# Rows for the DFI port buffers below each channel, which cutting around
# the channels removes with the rest. They reach the rows in the gaps
# between the channels, whose rails join them to the grid.
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
foreach inst $channels {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - [dbu_of 4.8])}]
  set x1 [expr {min([$core xMax], [$box xMax] + [dbu_of 4.8])}]
  set sites [expr {($x1 - $x0) / [dbu_of $site_width]}]
  foreach row {0 1} orient {R0 MX} {
    odb::dbRow_create $block ROW_DFI_[$inst getName]_$row $site $x0 \
      [dbu_of [expr {$margin_y + $row * $row_height}]] $orient HORIZONTAL $sites [dbu_of $site_width]
  }
}

# Cells stay out of the gaps between pairs and out of each pin channel but
# for two rows at either SRAM, which are fenced off for the tie cells of the
# SRAM pins. Walled in by SRAMs, cells in a channel are reached only along it
# on Metal3 and Metal5, and logic that the placer put there sent more wires
# through the channel mouths than they hold. The gaps are left to routes
# across the column.
set column_x0 [expr {$rob_x - 4.8}]
set column_x1 [expr {$rob_x + $sram_width + 4.8}]
foreach gap $pair_gaps {
  lassign $gap y0 y1
  odb::dbBlockage_create $block [dbu_of $column_x0] [dbu_of $y0] [dbu_of $column_x1] [dbu_of $y1]
}
set tie_band [expr {3.78 + 2 * $row_height}]
set tie_region [odb::dbRegion_create $block sram_ties]
$tie_region setRegionType EXCLUSIVE
foreach channel $pin_channels {
  lassign $channel y0 y1
  odb::dbBox_create $tie_region [dbu_of $rob_x] [dbu_of $y0] [dbu_of [expr {$rob_x + $sram_width}]] [dbu_of [expr {$y0 + $tie_band}]]
  odb::dbBox_create $tie_region [dbu_of $rob_x] [dbu_of [expr {$y1 - $tie_band}]] [dbu_of [expr {$rob_x + $sram_width}]] [dbu_of $y1]
  odb::dbBlockage_create $block [dbu_of $column_x0] [dbu_of [expr {$y0 + $tie_band}]] \
    [dbu_of $column_x1] [dbu_of [expr {$y1 - $tie_band}]]
}
odb::dbGroup_create $tie_region sram_ties

# Pins. DFI ports sit straight below the channel pin that they feed.
foreach index {0 1 2 3} {
  set inst [lindex $channels $index]
  foreach port [port_names dfi${index}_*] {
    set pin_name [string map [list dfi${index}_ dfi_] $port]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "floorplan: u_ch$index has no pin $pin_name"
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name $port -layer $layer \
      -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] 0.36]
  }
}
# The DFI nets stay straight wires from channel pin to port, but for the
# port buffers that placement puts in the rows below: their hold is fixed
# inside the channels, and a repair buffer elsewhere would pull the wire
# around the channel
set_dont_touch [get_nets -quiet {dfi0_* dfi1_* dfi2_* dfi3_*}]

set centre [expr {$die_width / 2.0}]
set north_span [expr {$die_width / 4.0}]
set_io_pin_constraint -pin_names [port_names {axi0_*}] \
  -region top:[expr {$centre - $north_span}]-[expr {$centre - 20}]
set_io_pin_constraint -pin_names [port_names {axi1_*}] \
  -region top:[expr {$centre + 20}]-[expr {$centre + $north_span}]
set_io_pin_constraint -pin_names [port_names {ctl_clk fab_clk ctl_rst_n fab_rst_n}] \
  -region top:[expr {$centre - 20}]-[expr {$centre + 20}]
set_io_pin_constraint -pin_names [port_names {ring_in_* ring_out_* scan_* ring_clk ring_rst_n}] \
  -region left:[expr {$margin_y + $channel_height + 20}]-[expr {$die_height - $margin_y}]
place_pins -ver_layers {Metal2 Metal4} -hor_layers {Metal3 Metal5} -min_distance 2 -min_distance_in_tracks

source [file join [file dirname [info script]] pdn.tcl]
save_stage floorplan
