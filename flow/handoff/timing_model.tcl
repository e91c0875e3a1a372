# Liberty view of one level at PNR_CORNER. Each corner has a session of its
# own, because with several corners loaded the fast view takes the slow
# clock-to-output.

# The model would count the clock port's driving cell into every arc, so
# the view is written without it.
set ::env(SDC_NO_DRIVING_CELL) 1
source [file join [file dirname [info script]] load.tcl]

read_signoff_constraints [env_or HANDOFF_SDC constraints/$level.func.sdc]
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
