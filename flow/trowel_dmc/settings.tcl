# Top settings that the floorplan check reads as well

set aspect 0.5
set signal_layers Metal2-TopMetal1
set supply_pin_layer TopMetal2
set scan_in_ports {}
set scan_out_ports {}
foreach bit {24 25 26 27 28 29 30 31} {
  lappend scan_in_ports "scan_in\[$bit\]"
  lappend scan_out_ports "scan_out\[$bit\]"
}
