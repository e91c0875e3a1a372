# Channel Liberty view of one corner, on parasitics extracted at that corner's RC
set start_stage final
set signoff_constraints 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set abstract_dir [env_or ABSTRACT_DIR build/dmc_channel/abstract]
file mkdir $abstract_dir

# Sign-off takes maximum RC at slow and minimum RC at fast as the kit's
# nominal pattern rules with 12% more or less capacitance. The same scale
# goes into the SPEF header here, so the view sees what sign-off times.
set rules [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
extract_parasitics -ext_model_file $rules
set nominal $abstract_dir/extracted_$corner.spef
write_spef $nominal

set in [open $nominal]
set scaled_spef $abstract_dir/dmc_channel_$corner.spef
set out [open $scaled_spef w]
set units 0
while {[gets $in line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    set line "*C_UNIT $scale PF"
    incr units
  }
  puts $out $line
}
close $in
close $out
file delete $nominal
if {$units != 1} {
  error "$nominal: expected one *C_UNIT 1 PF line, found $units"
}

set_propagated_clock [all_clocks]
read_spef $scaled_spef
write_timing_model -library_name dmc_channel_$corner $abstract_dir/dmc_channel_$corner.lib
