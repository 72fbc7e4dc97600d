# Sign-off configuration of rushlight_ctb, one flat level
include = "signoff/rushlight_ctb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rushlight_ctb.v"
def = "build/flow/rushlight_ctb_final.def"
gds = "build/flow/rushlight_ctb_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rushlight_ctb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rushlight_ctb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Lane FIFOs: Gray pointers both ways, the write half's reset-done flag, the read half's ready level and
# the overflow toggle, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["g_rx_lane*.u_rx_lane.write_gray", "g_rx_lane*.u_rx_lane.read_gray", "g_rx_lane*.u_rx_lane.write_done", "g_rx_lane*.u_rx_lane.ready", "g_rx_lane*.u_rx_lane.overflow_toggle"]
gated_by = ["g_rx_lane*.u_rx_lane.ready"]
reason = "lane FIFO pointers in Gray code and single-bit levels, each through ctb_sync; the read half's synchronizers are cleared until the lane is ready"

# Lane FIFO storage, read on core_clk only at entries that the synchronized write pointer has passed
[[crossing]]
scheme = "qualified"
from = ["g_rx_lane*.u_rx_lane.g_entry*.entry_word"]
reason = "FIFO words written on rx_fclk and held until the synchronized read pointer frees them"

# Register port: request and done levels through synchronizers, command and read data held meanwhile
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request", "u_regs.done"]
reason = "four-phase handshake levels, each through ctb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.command", "u_regs.done_rdata"]
reason = "held stable while the request or done level that qualifies them crosses"

# Resets: the pins, and the lane resets that the receive lanes synchronize on rx_fclk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "reg_rst_n", "u_link_ctrl.lane_reset_n"]
modes = ["func"]
reason = "asserted at once, released through ctb_reset_sync in the receiving domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "reg_rst_n", "u_link_ctrl.lane_reset_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds the resets steady while it shifts"

# Scan inserted by layout: chains stitched after global placement, tails gated by scan_mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
