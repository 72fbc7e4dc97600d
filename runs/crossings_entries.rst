Crossing entries against the placed netlist
===========================================

The crossing entries of the sign-off configuration were run alone (``--only crossings``) on the netlist of
the placed and clock-tree design of run cts-7, with a design description written for the run outside the
repository. The first run (xing-1) passed 5 of 8 items:

* the Gray pointer, done, ready and overflow synchronizers were refused because the second stage of each
  ``ctb_sync`` in the read half is cleared by the lane's ``ready`` level, a synchronous reset that the
  scheme allows only when the entry names it;
* ``u_core_reset_sync.sync_second`` matched no crossing, in both the functional and the shift entry.

The synchronizer entry now lists ``g_rx_lane*.u_rx_lane.ready`` under ``gated_by``, and the core reset
synchronizer's output is no longer named. The second run (xing-2) passed 7 of 8 items and failed the
functional reset entry::

  fail reset/core_rst_n: core_rst_n to g_tx_lane[0].u_tx_lane.tx_valid: stage 1 of 2
  (g_tx_lane[0].u_tx_lane.tx_valid) must feed one flip-flop of its own clock and nothing else, and feeds
  tx_valid0, ... and 2876 more

The raw reset pins reach every register with a synchronous reset: ``ctb_reset_sync`` clears both of its
flops asynchronously, so a falling pin passes through the second flop's clear to the domain reset at once,
and from there to the data pins of the domain's registers. Sign-off's reset scheme allows a raw reset to
reach synchronizer chains only. Clearing only the first flop asynchronously would let the domain reset
fall one clock edge later and pass the check; the registers, which have synchronous resets, are reset one
edge later than now. That is a change to the RTL and is not made here.

=======  ===========  ==================================================================
run      items        failing
=======  ===========  ==================================================================
xing-1   5 of 8       synchronizers (ready gating), reset and shift entries (unmatched name)
xing-2   7 of 8       reset: raw resets reach 2,879 registers through the reset synchronizers
=======  ===========  ==================================================================

The FIFO storage (7,680 crossings from the entry words into the output register) and the register port's command and read
data were all taken by the qualified entries. The shift mode was not searched, as it only shifts the
chains.
