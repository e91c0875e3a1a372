# Channel ECO 1: the nets that the patch and its repair changed are routed
# again, and no other. Fillers go back before detailed routing.
set eco_dir [file dirname [info script]]
set start_stage repair
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join $eco_dir .. .. flow dmc_channel setup.tcl]
source [file join $eco_dir .. .. flow dmc_channel schedule.tcl]
source [file join $eco_dir eco_common.tcl]
set_propagated_clock [all_clocks]

set in [open [stage_path release snapshot]]
set release [read $in]
close $in

# Nets whose pins changed or whose cells moved or changed size against the
# released layout lose their wires. Each is also taken off one pin and put
# back, so that the incremental global router, which follows the edits of
# its own session, routes it again.
global_route -start_incremental
set touched [touched_nets $release]
set unwired 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
puts "route: [llength $touched] nets touched, $unwired wires removed"
set out [open [report_file route_nets.txt] w]
foreach net $touched {
  puts $out [$net getName]
}
close $out
global_route -end_incremental

filler_placement $filler_cells
global_connect
set record [report_file cells_route.txt]
file delete $record
detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1

# Antennas that the router's own cure left, as the released routing stage
# repairs them, with every older cell locked
for {set round 0} {$round < 3 && [check_antennas -report_file [report_file route_antenna_$round.rpt]] > 0} {incr round} {
  set before [layout_snapshot]
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  set diodes [changed_cells $before]
  note_cells $record added $diodes "antenna repair after rerouting"
  place_only $diodes
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
}
check_antennas -report_file [report_file route_antenna.rpt]

# Every signal net with a driver and a load must have a wire
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "route: [llength $open_nets] nets without a wire, such as [lrange $open_nets 0 4]"
}

# Extraction drops the router's patches, so the stage is saved first
save_stage route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path route spef]

foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path route spef]
}
report_schedule $schedule [report_file route_schedule.rpt]
report_stage_timing route
