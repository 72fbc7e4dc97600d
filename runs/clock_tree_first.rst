Clock tree: hold buffers on the scan chains
===========================================

The first clock tree (run cts-1) met the core_clk targets (316 to 339 ps of latency, 23 ps of skew)
but took the hold repair to its buffer limit: 24,423 endpoints missed hold at the fast corner, and the
repair stopped after 19,050 buffers with hold still 11 ps short.

Of the hold buffers left at the end of the next run (cts-2, with a 5 ps repair margin in place of 20 ps),
11,587 drove SI pins. The chains had been stitched by location before the tree existed, so neighbours on a
chain often sat on different leaves, and the clock derates on their unshared clock paths outweighed the
SDFH clock-to-QN delay at the fast corner (about 30 ps against an SI hold of about -5 ps, plus 10 ps of
uncertainty).

After the tree is built the chains are now reordered by leaf (``flow/scan_reorder.tcl``): every chain
keeps its flops and its clock domain, but the flops of one leaf follow each other in their placed order.
Run cts-3 moved 17,080 SI pins and needed a third of the hold buffers.

=====  ======================  ==================  ==============  ============  ===========
run    change                  hold endpoints      hold buffers    setup WNS ps  hold WNS ps
=====  ======================  ==================  ==============  ============  ===========
cts-1  first tree, margin 20   24,423              19,050 (limit)  +39.0         -11.1
cts-2  margin 5, clusters 30   12,663              19,014 (limit)  +0.4          +0.6
cts-3  chains reordered        2,619               6,612           +2.2          +5.2
cts-4  transmit leaves         2,624               6,576           +7.9          +5.2
cts-5  SLVT tree buffers       2,307               5,935           +4.0          +5.3
cts-6  receive gates ICGx5     2,143               5,758           +1.2          +5.7
cts-7  same, constraints read  not counted         4,511           +8.7          +5.6
       once per clock
=====  ======================  ==================  ==============  ============  ===========

Slacks are the flow's own, on placement parasitics at both corners. Of the 6,612 buffers of cts-3, 1,967
end at SI pins, 576 at D pins, 234 at SRAM inputs and 1,013 in logic, the rest in chains of buffers.

Clock figures of cts-3 (slow corner, as the tree builder reports them):

===========  ==============  ========  ============================
clock        latency ps      skew ps   target
===========  ==============  ========  ============================
core_clk     326.2 - 350.6   24.4      350 insertion, 80 skew
rx_fclk0     194.2 - 206.2   12.0      120 insertion, 20 spread
rx_fclk1     195.2 - 205.0   9.8       120 insertion, 20 spread
rx_fclk2     229.4 - 237.8   8.4       120 insertion, 20 spread
rx_fclk3     198.3 - 205.6   7.3       120 insertion, 20 spread
reg_clk      62.2 - 62.8     0.6       none
===========  ==============  ========  ============================

Two targets are missed. The receive lanes' insertion is about 200 ps: each lane's storage is gated by
eight ICGx1 cells, which need two buffer levels behind them for 80 flops, and the tree balances the
capture flops against those branches. core_clk's latest sink is 0.6 ps over 350 ps.

In run cts-4 each transmit lane's 81 launch flops and its forwarding inverter hang on one new leaf
buffer, driven from the parent of the inverter's old leaf. The data-to-clock offset at the transmit pins,
worked out from the output checks on placement parasitics with the 5% derates and 32 ps of uncertainty,
lies well inside the specification's 130 ps:

=====  ==========================  ==========================
lane   slow corner, early to late  fast corner, early to late
=====  ==========================  ==========================
0      +37.2 to +112.3 ps          +10.5 to +50.1 ps
1      +35.3 to +109.6 ps          +8.8 to +47.1 ps
2      +34.9 to +109.4 ps          +7.9 to +46.6 ps
3      +37.9 to +109.0 ps          +11.2 to +51.4 ps
=====  ==========================  ==========================

After run cts-4 the design holds 95,540 cells besides 6,076 taps (87,412 at placement), 1.3% of them
SLVT, and 60.6% of the core. The specification's ceiling is 104,000 placed cells, and routing repair is
still to come. None of these figures is extracted, and the skew spread of the four forwarded clocks is
not measured yet.

Runs cts-5 and cts-6 are on a later RTL (79,665 synthesized cells, 23,875 registers), on which the same
settings as cts-4 gave core_clk 335 to 359 ps and the receive lanes 219 to 263 ps. Tree buffers in SLVT
(cts-5) brought core_clk back under 350 ps. Sizing the receive lanes' 52 clock gates up from ICGx1 to
ICGx5 before the tree is built (cts-6) took the buffer levels behind them out and the lanes' insertion
down by about 50 ps, still over the 120 ps target:

=====  =============  ========  =================  =================  ===========
run    core_clk ps    skew ps   receive lanes ps   lane spread ps     cells
=====  =============  ========  =================  =================  ===========
cts-5  276.3 - 300.8  24.5      182.3 - 217.2      8.6 to 31.9        not counted
cts-6  272.3 - 291.5  19.1      123.9 - 175.0      6.6 to 12.0        96,858
cts-7  267.8 - 284.7  16.8      116.8 - 172.6      7.8 to 15.5        95,107
=====  =============  ========  =================  =================  ===========

The spread above counts every sink of a lane's tree; the target names the capture flops, which are not
reported apart yet. After cts-6, 3.0% of the cells are SLVT, after cts-7 4.6%.

Run cts-7 followed the rewrite of the constraints that asks for each clock's mean arrival once instead
of once per port group; the placement was redone with them and the tree built again. Its worst setup
paths at the slow corner, on placement parasitics with the tree propagated:

=========  =================================================================  ========
group      worst endpoint                                                     slack ps
=========  =================================================================  ========
core_clk   ``u_directory.g_bank[1].u_bank.u_sram.u_macro/wd_in[83]``          +8.9
tx_fclk0   ``tx_data0[54]``                                                   +39.6
rx_fclk3   ``g_rx_lane[3].u_rx_lane.capture_valid``                           +193.6
reg_clk    ``u_regs.u_port.command[32]``                                      +4945.6
=========  =================================================================  ========
