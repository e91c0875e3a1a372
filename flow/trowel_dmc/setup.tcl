# Top: libraries, design and constraints
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set design trowel_dmc
set pnr_dir [env_or PNR_DIR build/trowel_dmc/pnr]
set netlist [env_or SYNTH_TOP_NETLIST build/trowel_dmc/synth/trowel_dmc.v]
set sdc_file [env_or TOP_SDC_FUNC constraints/trowel_dmc.func.sdc]
set channel_dir [env_or CHANNEL_ABSTRACT build/dmc_channel/abstract]

# Libraries, the channel by its view of each corner. Stages that repair
# hold load the slow and the fast corner together (pnr_corners); every
# other session loads one.
if {[info exists pnr_corners]} {
  define_corners {*}$pnr_corners
  foreach lib_corner $pnr_corners {
    foreach lib [concat [cell_libs $lib_corner] [sram_libs $lib_corner] [list $channel_dir/dmc_channel_$lib_corner.lib]] {
      read_liberty -corner $lib_corner $lib
    }
  }
} else {
  foreach lib [concat [cell_libs $corner] [sram_libs $corner] [list $channel_dir/dmc_channel_$corner.lib]] {
    read_liberty $lib
  }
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

# The flow leaves scan_en free, so that shift paths get hold repair too.
# Its setup is left out here: the enable settles long before a capture, and
# sign-off holds it constant in both modes, but the crossing bound from
# ctl_clk into fab_clk would have repair rebuild its buffer tree.
set ::env(SDC_SCAN_EN_FREE) 1
proc read_constraints {} {
  read_sdc $::sdc_file
  set_false_path -setup -from [get_ports scan_en]
}
read_constraints

source $platform_dir/setRC.tcl
use_kit_via_resistance
set_dont_use $dont_use

if {[info exists start_stage]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}
