include = "signoff/esw83.limits.toml"
design = "design83.json"
patience = 4

# core_clk and axi_clk come from one source with rising edges aligned, and the constraints time them together.
related_clocks = [["core_clk", "axi_clk"]]

[vars]
build = "build/esw"
stage = "final"

[files]
synth = "$build/synth/esw.v"
def = "$build/$stage/esw.def"
gds = "$build/$stage/esw.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/esw_func.sdc"]
vars = { SPEED_GRADE = "83" }

[[mode]]
name = "shift"
sdc = ["constraints/esw_shift.sdc"]

# MACROS
# The SRAMs' typical view as the flow reads it: the address and mask pins' 0.04 ns slew limit is the first point of
# the tables and no cell drives it over a macro's pin field, so those pins are held to the library's default of
# 0.5 ns (scripts/macro_views.py). Their setup and hold are constants, so figures through them stay estimates.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lib = { typical = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lib = { typical = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# BENCHES
# Strict priority at a stalled host output and a busy MAC, each frame once per target, low queues after long high traffic.
[[extra_bench]]
top = "esw_priority_tb"
files = ["tb/esw_model_pkg.sv", "tb/esw_rmii_phy.sv", "tb/esw_host_bfm.sv", "tb/esw_axi_master.sv", "tb/esw_phy_sideband.sv", "tests/cases/esw_priority_tb.sv"]
plusargs = ["+seed=1"]

# A core reset cuts a frame to MAC 0 and core_clk stops a few edges after it: no MAC starts a frame with none queued.
[[extra_bench]]
top = "esw_clock_stop_tb"
files = ["tb/esw_model_pkg.sv", "tb/esw_host_bfm.sv", "tb/esw_axi_master.sv", "tb/esw_phy_sideband.sv", "tests/cases/esw_clock_stop_tb.sv"]
plusargs = ["+seed=1"]

# Frames queued for every MAC abort request windows; a core reset then falls while they wait, and windows opened in
# the reset end in SLEEP with no abort.
[[extra_bench]]
top = "esw_pending_reset_tb"
files = ["tb/esw_model_pkg.sv", "tb/esw_host_bfm.sv", "tb/esw_axi_master.sv", "tb/esw_phy_sideband.sv", "tests/cases/esw_pending_reset_tb.sv"]
plusargs = ["+seed=1"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched in the layout; functional mode holds the scan enable and test mode low"

# POWER
[power]
# Made by scripts/power_sources.py from the final DEF: both ends of every met5 strap that spans the core,
# where the top level's ring and straps join the block.
sources.VDD = [["met5", 11.12, 2118.88], ["met5", 3178.06, 2118.88], ["met5", 11.12, 2050.88], ["met5", 3178.06, 2050.88], ["met5", 11.12, 1982.88], ["met5", 3178.06, 1982.88], ["met5", 11.12, 1914.88], ["met5", 3178.06, 1914.88], ["met5", 11.12, 1846.88], ["met5", 3178.06, 1846.88], ["met5", 11.12, 1778.88], ["met5", 3178.06, 1778.88], ["met5", 11.12, 1710.88], ["met5", 3178.06, 1710.88], ["met5", 11.12, 1642.88], ["met5", 3178.06, 1642.88], ["met5", 11.12, 1574.88], ["met5", 3178.06, 1574.88], ["met5", 11.12, 1506.88], ["met5", 3178.06, 1506.88], ["met5", 11.12, 1438.88], ["met5", 3178.06, 1438.88], ["met5", 11.12, 1370.88], ["met5", 3178.06, 1370.88], ["met5", 11.12, 1302.88], ["met5", 3178.06, 1302.88], ["met5", 11.12, 1234.88], ["met5", 3178.06, 1234.88], ["met5", 11.12, 1166.88], ["met5", 3178.06, 1166.88], ["met5", 11.12, 1098.88], ["met5", 3178.06, 1098.88], ["met5", 11.12, 1030.88], ["met5", 3178.06, 1030.88], ["met5", 11.12, 962.88], ["met5", 3178.06, 962.88], ["met5", 11.12, 894.88], ["met5", 3178.06, 894.88], ["met5", 11.12, 826.88], ["met5", 3178.06, 826.88], ["met5", 11.12, 758.88], ["met5", 3178.06, 758.88], ["met5", 11.12, 690.88], ["met5", 3178.06, 690.88], ["met5", 11.12, 622.88], ["met5", 3178.06, 622.88], ["met5", 11.12, 554.88], ["met5", 3178.06, 554.88], ["met5", 11.12, 486.88], ["met5", 3178.06, 486.88], ["met5", 11.12, 418.88], ["met5", 3178.06, 418.88], ["met5", 11.12, 350.88], ["met5", 3178.06, 350.88], ["met5", 11.12, 282.88], ["met5", 3178.06, 282.88], ["met5", 11.12, 214.88], ["met5", 3178.06, 214.88], ["met5", 11.12, 146.88], ["met5", 3178.06, 146.88], ["met5", 11.12, 78.88], ["met5", 3178.06, 78.88]]
sources.VSS = [["met5", 11.12, 2084.88], ["met5", 3178.06, 2084.88], ["met5", 11.12, 2016.88], ["met5", 3178.06, 2016.88], ["met5", 11.12, 1948.88], ["met5", 3178.06, 1948.88], ["met5", 11.12, 1880.88], ["met5", 3178.06, 1880.88], ["met5", 11.12, 1812.88], ["met5", 3178.06, 1812.88], ["met5", 11.12, 1744.88], ["met5", 3178.06, 1744.88], ["met5", 11.12, 1676.88], ["met5", 3178.06, 1676.88], ["met5", 11.12, 1608.88], ["met5", 3178.06, 1608.88], ["met5", 11.12, 1540.88], ["met5", 3178.06, 1540.88], ["met5", 11.12, 1472.88], ["met5", 3178.06, 1472.88], ["met5", 11.12, 1404.88], ["met5", 3178.06, 1404.88], ["met5", 11.12, 1336.88], ["met5", 3178.06, 1336.88], ["met5", 11.12, 1268.88], ["met5", 3178.06, 1268.88], ["met5", 11.12, 1200.88], ["met5", 3178.06, 1200.88], ["met5", 11.12, 1132.88], ["met5", 3178.06, 1132.88], ["met5", 11.12, 1064.88], ["met5", 3178.06, 1064.88], ["met5", 11.12, 996.88], ["met5", 3178.06, 996.88], ["met5", 11.12, 928.88], ["met5", 3178.06, 928.88], ["met5", 11.12, 860.88], ["met5", 3178.06, 860.88], ["met5", 11.12, 792.88], ["met5", 3178.06, 792.88], ["met5", 11.12, 724.88], ["met5", 3178.06, 724.88], ["met5", 11.12, 656.88], ["met5", 3178.06, 656.88], ["met5", 11.12, 588.88], ["met5", 3178.06, 588.88], ["met5", 11.12, 520.88], ["met5", 3178.06, 520.88], ["met5", 11.12, 452.88], ["met5", 3178.06, 452.88], ["met5", 11.12, 384.88], ["met5", 3178.06, 384.88], ["met5", 11.12, 316.88], ["met5", 3178.06, 316.88], ["met5", 11.12, 248.88], ["met5", 3178.06, 248.88], ["met5", 11.12, 180.88], ["met5", 3178.06, 180.88], ["met5", 11.12, 112.88], ["met5", 3178.06, 112.88], ["met5", 11.12, 44.88], ["met5", 3178.06, 44.88]]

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
to = ["u_sleep_wake.supervisor[*].u_supervisor.line_sync.stage", "u_sleep_wake.filter[*].u_filter.wake_sync.stage"]
reason = "PHY sideband and wake pins are asynchronous levels, sampled by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sleep_wake.supervisor[*].u_supervisor.sleeping"]
to = ["u_phy_sleep_sync.stage"]
reason = "each supervisor's SLEEP state, an aon_clk register level, read by admission in the core clock"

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
