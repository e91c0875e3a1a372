# Hold-buffer area against the standard-cell area of one level, from its DEF.
# Run in openroad with HOLD_LEVEL and HOLD_DEF, and HOLD_LEFS for the
# channel's abstract at the top. HOLD_PENDING names the file for a pending row.

set level $::env(HOLD_LEVEL)
set def_file $::env(HOLD_DEF)
set kit_ref [file join [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}] ihp-sg13g2 libs.ref]
set pending_file [expr {[info exists ::env(HOLD_PENDING)] ? $::env(HOLD_PENDING) : ""}]
set limit 0.10
array set key {dmc_channel hold_buffers_channel trowel_dmc hold_buffers_top}

if {![file readable $def_file]} {
  puts "ERROR: $def_file does not exist"
  exit 2
}

# Views
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
if {[info exists ::env(HOLD_LEFS)]} {
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
}
read_def $def_file

# The hold repair names every buffer it inserts hold<N>; a later resize keeps the name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area == 0.0} {
  puts "ERROR: no standard cells in $def_file"
  exit 2
}

set share [expr {$hold_area / $cell_area}]
set detail [format "%d hold buffers, %.0f um2 of %.0f um2 of standard cells (%.2f%%), limit %.0f%%, by master {%s}" \
  $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $limit}] $masters]
set row ""
if {$share < $limit} {
  puts "PASS hold_area $level: $detail"
} else {
  puts "FAIL hold_area $level: $detail"
  set row [format "%-24s hold buffers %.1f%% of standard-cell area in %s, limit %.0f%%" \
    $key($level) [expr {100 * $share}] [file tail $def_file] [expr {100 * $limit}]]
  puts "rows for the pending list:\n$row"
}
if {$pending_file ne ""} {
  set out [open $pending_file w]
  if {$row ne ""} {
    puts $out $row
  }
  close $out
}
exit [expr {$share >= $limit}]
