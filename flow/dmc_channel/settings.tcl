# Channel partition settings that the floorplan check reads as well

set utilization 0.53
set aspect 1.5
set signal_layers Metal2-Metal5
set supply_pin_layer TopMetal1
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
