Placement: core_clk scan chains over 700 flops
==============================================

The first placement of the full RTL (run place-1) stopped when the chains were stitched after global
placement::

  core_clk has 19417 scan flops, more than 27 chains of 700

The top has 32 scan ports. Chains 0 to 3 take the receive lanes' rx_fclk flops and chain 4 the reg_clk
flops, which leaves 27 chains for core_clk, and 27 chains of 700 hold 18,900 flops. The count follows
from the RTL (23,171 registers in the latest synthesis), not from the flow.

The stitch now warns and balances the core_clk flops over the 27 chains, and the floorplan check fails
each chain over 700, so the miss stays visible. Run place-2 placed the design with chains of 720 flops;
after later RTL changes (run place-3) they hold 736 to 745. Either 40 scan ports (35 core_clk chains of
at most 662) or fewer core_clk registers would meet the target.

==========  ===================  =====================  ===============  ============
run         core_clk scan flops  core_clk chains        longest chain    target
==========  ===================  =====================  ===============  ============
place-1     19,417               not stitched           -                700
place-2     19,417               27                     720              700
place-3     20,106               27                     745              700
==========  ===================  =====================  ===============  ============

Run place-2 met timing at placement with ideal clocks at the slow corner: worst setup slack +17.2 ps
(a transmit data pin), +19.4 ps on core_clk, no negative slack, hold -1.75 ps before the tree.
