===============================
Rushlight-CTB integration notes
===============================

The SoC carries two Rushlight-CTB bridges, one per accelerator cluster. Each
sits between the CHI fabric on its west edge and its accelerator cluster on
its east edge, and is configured through the register port on its south edge.
The bridge relies on a few rules that it cannot enforce itself. They are
collected here together with the pin sides, drivers, loads and power feed
that the SoC must provide. Formats and protocol details are in the Interface
specification.


The accelerator
===============

Pacing
------

The accelerator's sender paces itself to the ``tx_fclk`` it receives from the
bridge. It sends at most one frame per four ``tx_fclk`` cycles, counted over
any window, and never idles inside a frame. Its own clock runs at 1.0 GHz, so
between frames it leaves short gaps, on average about one of its cycles in
every sixteen. This keeps its frames at the core's read rate, locked to
``core_clk``. The bridge's receive path has no backpressure, and a sender that
runs faster overflows a lane FIFO, which costs a link reset.

Messages
--------

* Slot 1 of a data frame is always empty.
* At most eight snoops are outstanding to the bridge, with snoop IDs 0 to 7,
  and an ID is used again only after its response has arrived. At most one
  snoop per line is outstanding.
* A READ is answered with READ_DATA granting the kind asked for, and a READ
  may come for a line the bridge already holds. The granted kind becomes the
  bridge's state. A WRITE leaves the bridge's state unchanged, and only a
  snoop response lowers it.
* A READ that arrives while the accelerator's own snoop to the bridge for that
  line is outstanding is held until the snoop's response has arrived. The
  bridge does not hold such reads back itself.
* A WRITE that arrives while a snoop to the same line is outstanding carries
  newer data, and the accelerator applies it before it completes the snoop.
* Write credits are returned with WRITE_ACK as each WRITE is accepted, without
  waiting for any snoop response. A credit that waited for a snoop response
  could deadlock against a snoop that waits for that WRITE.
* An uncorrectable error on a transmit lane is reported with LINK_ERROR, and
  the frame that carried it is dropped. The bridge then stops taking new
  requests until ``core_rst_n``, so the error is never silent. An error in a
  LINK_RESET frame needs no report.

Link reset
----------

When the accelerator sees LINK_RESET it resets its link layer and keeps its
coherence state. It cancels every read it has not answered, because the
bridge sends all of them again, and it then serves only those replays. It
keeps its snoops. It sends alignment frames for as long as LINK_RESET frames
arrive, each restating in ALIGN the total write credits the bridge may hold.
Once they stop, which it sees as a frame of another kind or a cycle with the
valid low, it sends every snoop it has no response to again, with the same
snoop ID.


The CHI partner
===============

The CPU cluster is the one caching agent and has node ID ``cpu_nid``. The
fabric routes every snoop from the bridge to it. The CPU sends CompAck for
ReadShared, ReadUnique and CleanUnique. Non-caching requesters use only
ReadNoSnp and WriteNoSnpFull, and software keeps them off lines that the CPU
caches. Full writes carry every byte enable. The CPU passes dirty data in
its answer to SnpShared (SnpRespData) and never keeps a snooped sector in the
shared dirty state, which the bridge does not track.

NODE_IDS is written before traffic starts. Its reset values give the bridge
node ID 0x10 and the CPU node ID 0x01.


Resets
======

``core_rst_n`` resets the whole bridge. The CHI link partner and the
accelerator's link and coherence state for this bridge must be reset with it,
because an old response after a core reset would land in a new tracker entry
of the same index. ``link_rst_n`` restarts the link only and may be used at
any time. ``reg_rst_n`` resets the register port's own side and can follow
the configuration network's reset. The three are asserted asynchronously and
need no relation to each other.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 50 12 20

   * - Edge
     - Pins
     - Count
     - Layers
   * - West
     - CHI port, ordered by channel
     - 934
     - M4, M6
   * - East, north half
     - Receive lanes 0 to 3, each in its pin order with ``rx_fclkn`` in the
       middle of its group
     - 328
     - M4, M6
   * - East, south half
     - Transmit lanes 0 to 3, each with ``tx_fclkn`` in the middle of its
       group
     - 328
     - M4, M6
   * - South
     - ``core_clk`` at the south-west corner, then ``core_rst_n``,
       ``link_rst_n``, ``reg_clk``, ``reg_rst_n``, the register port and
       scan
     - 154
     - M5
   * - North
     - None. The directory SRAMs sit against this edge
     - 0
     -

``core_clk`` enters at the south-west corner, where the fabric clock spine
ends. Each lane's wires between the bridge and the accelerator are routed as
a group of matched length with its own forwarded clock, since the lane
timing is given at the bridge's pins.

Drivers, loads and timing at the pins
-------------------------------------

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to drive 10 fF. Budgets outside the block are those of the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget at the pins
   * - CHI, both directions
     - 450 ps of the ``core_clk`` period outside the block
   * - Receive lanes
     - Data valid from 200 ps before to 200 ps after each rising edge of the
       lane's ``rx_fclkn``
   * - Transmit lanes
     - Data valid at least 350 ps before and after each rising edge of the
       lane's ``tx_fclkn``
   * - Register port and scan
     - 4.5 ns of the 10 ns period, in and out

The transmit budget assumes a ``core_clk`` duty cycle within 48% to 52% at the
pin, because ``tx_fclk`` rises on the falling edge of ``core_clk``.


Power
=====

The block takes its supplies on M9 pins over its whole area. Inside, an M8
and M9 mesh feeds M5 and M6 straps and the M1 and M2 rails, and the SRAMs
join the grid through M5 straps across their M4 supply stripes. M7, M8 and M9
straps run every 10.8 um for each net, and each M9 strap is a supply pin, 23
for VDD and 23 for VSS. The SoC's grid must connect to every supply pin along
its length, since the block's analysis feeds each net over all of them.

The requirements give the block 3% static IR drop per rail, measured from its
M9 pins to the cells at TT. The drop in the SoC grid down to those pins adds
to it, so the chip's IR budget is shared between the levels. The block holds
its own 3%, and the SoC grid must deliver the supply to the block's pins within
whatever remains of the chip budget after those 3%. For the block's analysis
the SRAMs are taken at 2.6 mW for each ``fakeram_256x128`` and 1.4 mW for each
``fakeregfile_64x64``, 21.6 mW in all, which are estimates. On the workload's
activity the block draws about 103 mW at TT, and its own drop is 2.86% (VDD)
and 2.59% (VSS) (run exp-1), so little of the 3% is left for the grid above it.


Common reference
================

The bridge and its accelerator must share two references.

* Frequency. The accelerator counts its pacing in ``tx_fclk`` cycles, so
  ``core_clk`` is the rate reference of both directions. The receive
  ``rx_fclk`` may come from any source, since the lane FIFOs absorb only phase,
  but the sender must not pace itself by its own clock.
* Supply. The lanes are single-ended full-swing signals with no level
  shifters, so the accelerator's lane drivers and receivers must be on the
  same supply and ground as the bridge (0.7 V nominal).
