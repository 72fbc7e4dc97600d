# Rushlight-CTB sign-off settings that every release's configuration takes: modes, macros, crossings,
# inserted scan, unread inputs and clock offsets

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
from = ["u_regs.u_port.command"]
reason = "held stable while the request level that qualifies it crosses"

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

# Inbound CHI fields that the bridge does not use, as the interface specification lists them
[[allow]]
what = "unread_input"
names = ["chi_rxreq_flit[0]", "chi_rxreq_flit[1]", "chi_rxreq_flit[2]", "chi_rxreq_flit[3]", "chi_rxreq_flit[4]", "chi_rxreq_flit[5]", "chi_rxreq_flit[6]", "chi_rxreq_flit[7]", "chi_rxreq_flit[8]", "chi_rxreq_flit[9]", "chi_rxreq_flit[50]", "chi_rxreq_flit[51]", "chi_rxreq_flit[52]"]
reason = "REQ fields that the interface specification lists as ignored inbound: ExpCompAck, SnpAttr, MemAttr, Order, AllowRetry, NS and Size, since every request is taken as one 64-byte sector and CompAck is expected by opcode"

[[allow]]
what = "unread_input"
names = ["chi_rxreq_flit[10]", "chi_rxreq_flit[11]", "chi_rxreq_flit[12]", "chi_rxreq_flit[13]", "chi_rxreq_flit[14]", "chi_rxreq_flit[15]"]
reason = "REQ address bits [5:0], the byte offset inside a 64-byte sector, which the bridge ignores"

[[allow]]
what = "unread_input"
names = ["chi_rxreq_flit[74]", "chi_rxreq_flit[75]", "chi_rxreq_flit[76]", "chi_rxreq_flit[77]", "chi_rxreq_flit[78]", "chi_rxreq_flit[79]", "chi_rxreq_flit[80]", "chi_rxreq_flit[81]", "chi_rxreq_flit[82]", "chi_rxreq_flit[83]", "chi_rxreq_flit[84]"]
reason = "REQ TgtID and QoS, ignored inbound: the port serves one home node and has no QoS classes"

[[allow]]
what = "unread_input"
names = ["chi_rxrsp_flit[0]", "chi_rxrsp_flit[1]", "chi_rxrsp_flit[2]", "chi_rxrsp_flit[3]", "chi_rxrsp_flit[4]", "chi_rxrsp_flit[5]", "chi_rxrsp_flit[6]", "chi_rxrsp_flit[7]", "chi_rxrsp_flit[10]", "chi_rxrsp_flit[11]", "chi_rxrsp_flit[12]", "chi_rxrsp_flit[25]", "chi_rxrsp_flit[26]", "chi_rxrsp_flit[27]", "chi_rxrsp_flit[28]", "chi_rxrsp_flit[29]", "chi_rxrsp_flit[30]", "chi_rxrsp_flit[31]", "chi_rxrsp_flit[32]", "chi_rxrsp_flit[33]", "chi_rxrsp_flit[34]", "chi_rxrsp_flit[35]", "chi_rxrsp_flit[36]", "chi_rxrsp_flit[37]", "chi_rxrsp_flit[38]", "chi_rxrsp_flit[39]", "chi_rxrsp_flit[40]", "chi_rxrsp_flit[41]", "chi_rxrsp_flit[42]"]
reason = "RSP DBID, SrcID, TgtID and QoS, which the interface specification lists as ignored inbound, and RespErr and Resp bit 2 (PassDirty), which no inbound CompAck or dataless SnpResp of the subset carries"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flit[0]", "chi_rxdat_flit[1]", "chi_rxdat_flit[2]", "chi_rxdat_flit[3]", "chi_rxdat_flit[305]", "chi_rxdat_flit[306]"]
reason = "inbound Poison and RespErr, which the interface specification says are not carried upstream"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flit[292]", "chi_rxdat_flit[294]", "chi_rxdat_flit[295]", "chi_rxdat_flit[296]", "chi_rxdat_flit[297]", "chi_rxdat_flit[298]", "chi_rxdat_flit[299]", "chi_rxdat_flit[300]", "chi_rxdat_flit[301]"]
reason = "inbound DataID bit 0, always 0 on the 256-bit data channel, and DBID, since data is matched by TxnID"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flit[311]", "chi_rxdat_flit[312]", "chi_rxdat_flit[313]", "chi_rxdat_flit[314]", "chi_rxdat_flit[315]", "chi_rxdat_flit[316]", "chi_rxdat_flit[317]", "chi_rxdat_flit[326]", "chi_rxdat_flit[327]", "chi_rxdat_flit[328]", "chi_rxdat_flit[329]", "chi_rxdat_flit[330]", "chi_rxdat_flit[331]", "chi_rxdat_flit[332]", "chi_rxdat_flit[333]", "chi_rxdat_flit[334]", "chi_rxdat_flit[335]", "chi_rxdat_flit[336]", "chi_rxdat_flit[337]", "chi_rxdat_flit[338]", "chi_rxdat_flit[339]", "chi_rxdat_flit[340]", "chi_rxdat_flit[341]", "chi_rxdat_flit[342]", "chi_rxdat_flit[343]"]
reason = "inbound HomeNID, SrcID, TgtID and QoS, ignored inbound"

# Receive capture flops are clocked apart from the rest of their lane's registers: each lane's pin
# drives a delay buffer and one leaf buffer for its 81 capture flops, so that the forwarded clock
# reaches them within the specification's 120 ps with 20 ps of spread, while the FIFO storage behind
# its clock gates arrives about 20 ps later. Their input paths are timed against their own clock
# arrival.
[[timing.offset]]
name = ["g_rx_lane*.u_rx_lane.capture_*"]
reason = "receive capture flops on a leaf of their own next to the lane's rx_fclk pin, for the specification's forwarded-clock insertion and capture spread targets"
