# Turns output ports of a netlist's top module into plain wires
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> header]} {
  puts stderr "no module header in $source"
  exit 1
}
set list [string range $text {*}$header]

foreach port $ports {
  if {![regsub -all "(^|,)\\s*\\\\?$port\\s*(?=,|\$)" $list {} list]} {
    puts stderr "no port $port in $source"
    exit 1
  }
  regsub {^\s*,} $list {} list
  if {![regsub -line "^(\\s*)output(\\s+\[^;\]*\\s)\\\\?$port\\s*;" $text "\\1wire\\2$port;" text]} {
    puts stderr "no output declaration of $port in $source"
    exit 1
  }
}

set text [string replace $text {*}$header $list]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
