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
sdc = ["constraints/trowel_dmc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trowel_dmc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Budgets in shift, where the functional ports face the same tester clock
[[timing.port]]
name = ["axi0_*", "axi1_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["dfi0_*", "dfi1_*", "dfi2_*", "dfi3_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# In func the scan outputs are bounded by set_max_delay alone.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan flops and the top's own chains are added in the layout. The RTL declares the ports, ties
# scan_out[31:24] low and passes bits 23:0 through the channels.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["ctl_rst_n", "fab_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, at the top and in each channel"

[[crossing]]
scheme = "other"
from = ["ctl_rst_n", "fab_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every clear directly and holds it while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_ctl_link.a_request", "u_fab_ctl_link.a_acknowledge", "u_fab_ctl_link.b_request", "u_fab_ctl_link.b_acknowledge"]
reason = "reset request and acknowledge between fab_clk and ctl_clk, each seen through two flops of the other side, so that both ends of every crossing are clear before either restarts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_reset_link.a_request", "u_ring_node.u_reset_link.a_acknowledge", "u_ring_node.u_reset_link.b_request", "u_ring_node.u_reset_link.b_acknowledge"]
reason = "reset request and acknowledge of the top ring node between ring_clk and fab_clk, each seen through two flops of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["g_cross*.u_ar_fifo.wr_gray", "g_cross*.u_ar_fifo.rd_gray", "g_cross*.u_aw_fifo.wr_gray", "g_cross*.u_aw_fifo.rd_gray", "g_cross*.u_w_fifo.wr_gray", "g_cross*.u_w_fifo.rd_gray"]
reason = "Gray-coded pointers of the AR, AW and W crossings of both ports"

[[crossing]]
scheme = "synchroniser"
from = ["g_cross*.u_read_commit.src_gray", "g_cross*.u_write_commit.src_gray"]
reason = "Gray-coded read commit and write acknowledge counts from ctl_clk into fab_clk"

[[crossing]]
scheme = "qualified"
from = ["g_cross*.u_ar_fifo.g_entry*.entry_data", "g_cross*.u_aw_fifo.g_entry*.entry_data", "g_cross*.u_w_fifo.g_entry*.entry_data"]
reason = "FIFO words, read only below the write pointer that crossed in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_toggle", "u_ring_node.ack_toggle"]
reason = "toggle request and acknowledge of the top ring node's handshake between ring_clk and fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_write", "u_ring_node.frame_addr", "u_ring_node.frame_data"]
reason = "a ring frame held still while the request toggle crosses into fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.rdata_hold", "u_ring_node.error_hold"]
reason = "read data and error held still while the acknowledge toggle crosses into ring_clk"

# The channel is a hardened level with its own bench and its own mutant check, so the top's
# mutants are drawn from the top's own modules. Keeping dmc_channel keeps its units with it.
[[mutants.keep]]
module = "dmc_channel"
reason = "hardened partition; its mutants, those of its units included, are judged by the channel bench at its own level"

# In func mode scan_en is held at 0, so the scan inputs that pass straight to the channels'
# ring_clk chains carry nothing that a flop captures.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_ch*.scan_in"]
modes = ["func"]
reason = "scan inputs are unused in func mode, where scan_en holds every chain out of the data path"

[[allow]]
what = "unread_input"
names = ["axi0_wlast", "axi1_wlast"]
reason = "each port counts W beats from AWLEN, so WLAST carries nothing that the port needs"
