# Constraints of one mode with every value resolved, for integration

source [file join [file dirname [info script]] load.tcl]

set mode [env_or HANDOFF_MODE func]
set sdc [env_or HANDOFF_SDC constraints/$level.$mode.sdc]
read_signoff_constraints $sdc

set out_file $out_dir/$level.$mode.sdc
write_sdc -digits 4 $out_file.body

set in [open $out_file.body]
set body [read $in]
close $in
file delete $out_file.body
if {[regexp -line {^\s*source\s} $body]} {
  error "$out_file still sources a file"
}

set out [open $out_file w]
puts $out "# $level $mode mode: $sdc read on the routed final.odb at the $corner corner with [file tail $spef_file], then write_sdc -digits 4; commit $commit"
puts -nonewline $out $body
close $out
