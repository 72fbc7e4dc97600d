First routed design
===================

The flow now runs on to a routed, filled and merged layout: global route with repair, detailed route,
fill cells, a scripted ECO on the routed database (``flow/eco.tcl``), the final database and DEF, and
the GDS merged by KLayout with the empty fakeregfile and fakeram cells allowed. Synthesis run synth-8
read the RTL as it stood at the start; the clock tree and routing runs restarted from the stage that
changed.

Receive lanes. The tree builder balanced each lane's 81 capture flops against the gated FIFO storage,
which sat behind an ICG and two buffer levels, so the capture flops came out at 145 to 185 ps. After the
tree is built, the capture flops of each lane now hang on one BUFx16f driven straight from the lane's
clock pin, every lane clock gate drives its flops without the buffers that the builder put behind it
(464 buffers removed), and the lane's tree buffers join its fence, out of which legalizing had pushed
them (one capture buffer had landed 50 um from its flops).

Global route. With the platform's 25% reserve on every layer, 93 edges stayed over capacity, all with
free tracks, at a dense patch of tracker logic and on M6, whose power straps share the edges. Reserves
of 0.10 on M4, M5 and M7 and none on M6 (``flow/grt_setup.tcl``) left no overflow. The detailed router
then finished in 26 s with no violation.

========  =============================  ==========  ==========  ===========
run       stage                          setup ps    hold ps     overflow
========  =============================  ==========  ==========  ===========
cts-9     clock tree, placement RC       +23.0       +5.3        -
grt-1     global route, stock reserves   +38.0       +7.7        93 edges
grt-2     global route, own reserves     +29.7       +8.1        0
eco-1     routed, extracted, both        +29.7       +5.5        0 violations
========  =============================  ==========  ==========  ===========

The ECO found setup met and hold at +0.7 ps on the extracted wires, under the flow's 5 ps margin, and
added 528 hold buffers, rerouting 1,319 nets. Cells (taps and fill left out): 80,118 synthesized, 87,499
placed, 97,708 after the tree, 99,027 after global route, 99,555 routed; 62% utilization.

Targets on the final DEF, with openroad's extraction and the platform's rules (``make reports``):

=================================  ==============  ==============  ==========
target                             SS              FF              limit
=================================  ==============  ==============  ==========
tx data-to-clock skew, all lanes   +59.7 to +98.0  +27.3 to +43.3  +/-130
tx_fclk pin spread                 4.3             3.8             100
rx capture insertion (worst lane)  62.8            36.0            120
rx capture spread (worst lane)     3.1             3.4             20
core_clk insertion                 330.6           201.2           350
core_clk skew                      84.2 (miss)     46.1            80
Gray pointer bit skew (worst)      94.7            44.6            500
SLVT share %                       3.7             3.7             32
=================================  ==============  ==============  ==========

Failed or unchecked: core_clk skew misses by 4.2 ps at SS, not yet diagnosed. The flow's own drop
analysis reads 4.7% on VDD and 4.5% on VSS against the specification's 3%. Hold buffers are 8,812
after the tree, mostly on shift paths (SI pins), which costs size. Sign-off checks were not run on
this layout, and the report script has not yet been seen to fail on a damaged input.
