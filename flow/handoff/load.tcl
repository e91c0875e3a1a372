# Libraries, routed database and SPEF of one level at one corner

source [file join [file dirname [info script]] .. common.tcl]

set level [env_or HANDOFF_LEVEL dmc_channel]
set pnr_dir [env_or HANDOFF_PNR build/$level/pnr]
set out_dir [env_or HANDOFF_DIR build/handoff/$level]
set commit [env_or HANDOFF_COMMIT unknown]
set spef_file $out_dir/${level}_$corner.spef
file mkdir $out_dir

# The top takes each channel by the channel's own hand-off view of the same corner
set libs [concat [cell_libs $corner] [sram_libs $corner]]
if {$level eq "trowel_dmc"} {
  lappend libs [file join [env_or HANDOFF_CHANNEL_VIEWS build/handoff/dmc_channel] dmc_channel_$corner.lib]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $pnr_dir/final.odb
set ::clock_tree_built 1

# Constraints as sign-off reads them, with scan_en held by case analysis
# (SDC_SCAN_EN_FREE is left unset). The parasitics come first, so that the
# port budgets count from the mean clock arrival with the wires, and are
# read again after the SDC, whose output loads are otherwise timed wrongly.
proc read_signoff_constraints {sdc} {
  read_spef $::spef_file
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::spef_file
}
