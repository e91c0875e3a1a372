# Sign-off settings that the released layout and its ECOs share

# The layout is built with the kit's own LEFs, whose via rules and pitches differ from the flow
# platform's copies that sign-off would read otherwise.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Timed on the kit's cell Liberty (revision 0.1.4), which synthesis, the layout flow and the
# hand-off views use, in place of the layout platform's older copy.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/dmc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Port budgets, derived from the top's in the specification
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["req_*", "wdat_*", "wack_*", "rret_*"]
input_ns = [0.1, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["dfi_*"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In func the scan outputs are bounded by set_max_delay alone.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan flops and chains are added in the layout. The RTL declares the ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["ctl_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["ctl_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every clear directly and holds it while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_ring.ack_toggle"]
reason = "toggle request and acknowledge of the ring node's handshake between ring_clk and ctl_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_reset_link.a_request", "u_ring.u_reset_link.a_acknowledge", "u_ring.u_reset_link.b_request", "u_ring.u_reset_link.b_acknowledge"]
reason = "reset request and acknowledge of the ring node between ring_clk and ctl_clk, each seen through two flops of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame_write", "u_ring.frame_addr", "u_ring.frame_data"]
reason = "a ring frame held still while the request toggle crosses into ctl_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.rdata_hold", "u_ring.error_hold"]
reason = "read data and error held still while the acknowledge toggle crosses into ring_clk"
