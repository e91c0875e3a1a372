# Top: libraries, design and constraints
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set design trowel_dmc
set pnr_dir [env_or PNR_DIR build/trowel_dmc/pnr]
set netlist [env_or SYNTH_TOP_NETLIST build/trowel_dmc/synth/trowel_dmc.v]
set sdc_file [env_or TOP_SDC_FUNC constraints/trowel_dmc.func.sdc]
set channel_dir [env_or CHANNEL_ABSTRACT build/dmc_channel/abstract]

# Libraries, the channel by its view of this corner
foreach lib [concat [cell_libs $corner] [sram_libs $corner] [list $channel_dir/dmc_channel_$corner.lib]] {
  read_liberty $lib
}

# Design, from the netlist or from the stage before
if {[info exists start_stage]} {
  read_db [stage_path $start_stage odb]
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [sram_lefs] {
    read_lef $lef
  }
  read_lef $channel_dir/dmc_channel.lef
  read_verilog $netlist
  link_design $design
}

# The flow leaves scan_en free, so that shift paths get hold repair too
set ::env(SDC_SCAN_EN_FREE) 1
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_dont_use $dont_use

if {[info exists start_stage]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}
