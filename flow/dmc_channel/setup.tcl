# Channel partition: libraries, design and constraints
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set design dmc_channel
set pnr_dir [env_or PNR_DIR build/dmc_channel/pnr]
set netlist [env_or SYNTH_CHANNEL_NETLIST build/dmc_channel/synth/dmc_channel.v]
set sdc_file [env_or CHANNEL_SDC_FUNC constraints/dmc_channel.func.sdc]

# Libraries. Stages that repair hold load the slow and the fast corner
# together (pnr_corners); every other session loads one.
if {[info exists pnr_corners]} {
  define_corners {*}$pnr_corners
  foreach lib_corner $pnr_corners {
    foreach lib [concat [cell_libs $lib_corner] [sram_libs $lib_corner]] {
      read_liberty -corner $lib_corner $lib
    }
  }
} else {
  foreach lib [concat [cell_libs $corner] [sram_libs $corner]] {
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
  read_verilog $netlist
  link_design $design
}

# The flow leaves scan_en free, so that shift paths get hold repair too.
# Views for the top are timed as sign-off times them.
if {![info exists signoff_constraints]} {
  set ::env(SDC_SCAN_EN_FREE) 1
}
read_sdc $sdc_file

source $platform_dir/setRC.tcl
use_kit_via_resistance
set_dont_use $dont_use

if {[info exists start_stage]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}
