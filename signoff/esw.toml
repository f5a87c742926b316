include = "signoff/esw.limits.toml"
design = "design.json"
patience = 4

# core_clk and axi_clk come from one source with rising edges aligned, and the constraints time them together.
related_clocks = [["core_clk", "axi_clk"]]

[vars]
stage = "final"

[files]
synth = "build/esw/synth/esw.v"
def = "build/esw/$stage/esw.def"
gds = "build/esw/$stage/esw.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/esw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esw_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched in the layout; functional mode holds the scan enable and test mode low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "rmii_rst_n", "aon_rst_n"]
to = ["u_core_reset_sync.stage", "u_axi_reset_sync.stage", "u_rmii_reset_sync.stage", "u_aon_reset_sync.stage"]
modes = ["func"]
reason = "each domain's reset pin is synchronized in that domain, for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["phy_lps_rx", "phy_sleep", "phy_wake", "wake_in"]
to = ["u_sleep_wake.supervisor[*].u_supervisor.line_sync.stage", "u_sleep_wake.filter[*].u_filter.wake_sync.stage", "u_phy_sleep_sync.stage"]
reason = "PHY sideband and wake pins are asynchronous levels, sampled by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["gen_mac[*].u_rx_fifo.read_gray", "gen_mac[*].u_rx_fifo.write_gray", "gen_mac[*].u_tx_fifo.read_gray", "gen_mac[*].u_tx_fifo.write_gray"]
reason = "MAC FIFO pointers in a reflected Gray code, one bit changing per step and at the wrap"

[[crossing]]
scheme = "synchroniser"
from = ["gen_mac[*].u_rx_fifo.read_state", "gen_mac[*].u_rx_fifo.write_state", "gen_mac[*].u_tx_fifo.read_state", "gen_mac[*].u_tx_fifo.write_state"]
reason = "flush request and acknowledge of the two-sided FIFO reset, four-phase levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon_bridge.event_acknowledge", "u_aon_bridge.event_request", "u_aon_bridge.link_reset_ack", "u_aon_bridge.link_reset_request", "u_aon_bridge.op_acknowledge", "u_aon_bridge.op_request", "u_queue_status.request", "u_queue_status.request_sync.q"]
reason = "four-phase request and acknowledge levels between the AXI and always-on clocks, and the per-port pending flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon_reset_sync.stage[1]"]
to = ["u_aon_bridge.aon_reset_status_sync.stage"]
reason = "the always-on domain's reset state, read as a status level in the AXI clock"

[[crossing]]
scheme = "qualified"
from = ["gen_mac[*].u_rx_fifo.gen_entry[*].entry_data", "gen_mac[*].u_tx_fifo.gen_entry[*].entry_data"]
reason = "FIFO words are read only after the synchronized write pointer has passed them, and are not written again until the synchronized read pointer has"

[[crossing]]
scheme = "qualified"
from = ["u_aon_bridge.op_data", "u_aon_bridge.op_write", "u_aon_bridge.op_select", "u_aon_bridge.op_read_data", "u_aon_bridge.event_data"]
reason = "held stable from before the request rises until the acknowledge falls, and taken only on the synchronized request"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and accessed whole, so the byte offset within a register is not decoded"

[[allow]]
what = "unread_input"
names = ["host_rx_keep[0]"]
reason = "keep is contiguous from byte 0 and a last word holds at least one byte, so the count comes from the highest set bit"
