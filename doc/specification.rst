===========================
Rushlight-CTB specification
===========================

Rushlight-CTB joins the SoC's CHI fabric, where the CPU cluster caches 64-byte
sectors, to an accelerator cluster whose coherence unit is a 128-byte line.
Toward the fabric the bridge is the home node of the accelerator's address
range. It takes CPU requests, snoops the CPU and keeps a sector directory of
what the CPU holds. Toward the accelerator it is one caching agent that reads,
writes and answers snoops on whole lines over a four-lane source-synchronous
link. The SoC carries two bridges, one per accelerator cluster.

The block is one flat level, ``rushlight_ctb``, in ASAP7 at a core clock of
937.5 MHz. It has about 99,000 placed cells (81,400 synthesized), four
``fakeram_256x128`` directory SRAMs and eight ``fakeregfile_64x64`` line-buffer
SRAMs. Everything seen at the ports and registers is specified in the
Interface specification, and what the SoC must provide is in the Integration
notes. This document explains how the block works and how it is built.


Operation
=========

The CPU side is one caching agent, the CPU cluster, with one node ID. The
directory holds that agent's state per sector, and only that agent is
snooped. Other requesters may read and write without caching.

Reads
-----

A CPU read of one sector allocates a tracker entry and a line of the line
buffer, and one 128-byte READ goes upstream. The entry index is the upstream
tag. When the READ_DATA frame returns, its four beats are written into the
line, the requested sector leaves as two CompData flits, and the CPU's CompAck
ends that sector. A read of the other sector that finds the entry still live
joins it and costs no second upstream read, as long as the outstanding READ
grants what the new request needs. A shared read serves only ReadShared, while
a unique read serves both kinds. A paired read therefore moves one line
upstream for two sectors.

For example, the CPU sends ReadShared for sector 0 of a line and, a few cycles
later, ReadShared for sector 1. The first allocates entry 9 and sends READ
SHARED with tag 9. The second joins entry 9. When READ_DATA for tag 9 arrives,
both sectors are returned with DBIDs that name entry 9 and their own sector,
and entry 9 is released after both CompAcks.

Writes
------

A WriteBackFull from the CPU, or a WriteNoSnpFull from any requester, gets a
DBID that names its entry and sector, and its data lands in the entry's line.
The line goes upstream as one WRITE with a sector mask. A write to the other
sector that arrives before that WRITE is launched merges into it, also while
the WRITE waits for a write credit, so a pair of sector
writes costs one upstream write. Upstream writes are posted. The entry
and its line are released when the WRITE is launched, against write credits
that the accelerator grants.

Snoops
------

An upstream SNOOP takes one of eight snoop table entries and looks up the
directory. When the line hits, two sector snoops go to the CPU, sector 0 first.
Their responses merge into one upstream SNOOP_RESP, or into SNOOP_RESP_DATA
with the line and a mask of the sectors that returned data. A directory miss
is answered at once. Snoop data lands in a two-line snoop data buffer in
flops, apart from the line buffer, and a snoop whose directory state allows
dirty data holds a buffer line before its sector snoops go out. Snoop data
therefore never waits for a line behind CPU write data, which would deadlock
when every line holds a write.

Directory and evictions
-----------------------

The directory has four banks of 256 sets by four ways, each way covering one
128-byte line, so it reaches 512 KB of the accelerator's range. An allocation
into a full set writes the new tag at once and moves the victim into an
eight-entry eviction table, whose addresses stay in the tracker's match CAM.
The victim's two sectors get SnpCleanInvalid. If either sector may be dirty, a
snoop data buffer line is held first and the dirty data goes upstream as a
masked WRITE. A clean victim needs no buffer line, so a read stream beyond the
directory's reach keeps its rate.

Non-snooping accesses
---------------------

ReadNoSnp and WriteNoSnpFull never change the directory and never snoop the
CPU, but they pass through the tracker and are ordered against other requests
and snoops to the same line like any other request. A ReadNoSnp pairs with a
ReadNoSnp of the other sector, and a WriteNoSnpFull with a WriteNoSnpFull,
from any requester and by the rules that CPU requests follow, so a stream of
paired non-snooping requests keeps the line rate. They never pair with a caching
request.

Special cases
-------------

Lane errors, link resets, a fatal link error and the three resets are
specified in the Interface specification. The general approach is that the
link recovers by itself from every error it can detect on the receive side. An
uncorrectable data beat poisons the line it belongs to. An uncorrectable
header, a lane FIFO overflow or ``link_rst_n`` starts a link reset, which is a
handshake with the accelerator followed by a replay of unanswered reads and
snoops. The accelerator reports an uncorrectable error on a transmit lane with
LINK_ERROR, which the bridge treats as fatal until ``core_rst_n``.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Unit
     - Modules
     - Job
   * - CHI link layer
     - ``ctb_chi_link``
     - Flit registers at the west edge, link credits for six channels,
       inbound flit queues
   * - Request pipeline
     - ``ctb_request_pipe``, ``ctb_chi_out``, ``ctb_upstream_out`` in
       ``ctb_coherence``
     - Decodes CPU requests, allocates the tracker, sends directory
       operations and upstream requests, builds outbound CHI responses and
       upstream messages
   * - Transaction tracker
     - ``ctb_tracker``, ``ctb_match_stage``, ``ctb_evict_table`` in
       ``ctb_coherence``
     - ``TRACKER_ENTRIES`` entries with the line address in a CAM, per-sector
       requester and pair state, and the eight-entry eviction table in the
       same CAM
   * - Sector directory
     - ``ctb_directory``
     - Four bank pipelines, each with its own operation queue, tag compare,
       pseudo-LRU victim, parity and initialization walk
   * - Snoop unit
     - ``ctb_snoop_unit`` in ``ctb_coherence``
     - Eight-entry snoop table, two-line snoop data buffer, sector snoop
       dispatch, response merge
   * - Line buffer
     - ``ctb_line_buffer``
     - 32 lines in eight two-port SRAMs, free list, two write and two read
       movers
   * - Receive lanes
     - ``ctb_rx_lane``, ``ctb_rx_link``, ``ctb_link_ctrl``
     - Capture flops, eight-deep asynchronous FIFO, alignment, SEC-DED
       decode, frame parse, link reset control
   * - Transmit lanes
     - ``ctb_tx_link``, ``ctb_tx_lane``
     - Frame build, SEC-DED encode, launch flops, forwarded clock
   * - Registers
     - ``ctb_regs``
     - Register port handshake, configuration, status and error counters

The read data path runs from the receive lanes into the line buffer (receive
writer), out of it through the CHI read mover and onto the CHI DAT channel.
The write data path runs from CHI DAT into the line buffer (CHI write mover)
and out through the transmit mover to the transmit lanes. Snoop data bypasses
the line buffer through the snoop data buffer. The control path runs from the
CHI REQ queue through the request pipeline, where the tracker CAM is matched
and updated, to the directory banks and the transmit message queue, and from
the receive frame parser to the snoop table and the tracker.

Line-buffer lines come from a free list of 32, apart from the tracker entries.
An upstream read takes its line when it is sent and a CPU write takes one
when its DBID is granted, so at most 32 reads are outstanding upstream at any
``TRACKER_ENTRIES``. A ReadUnique sends its READ before its directory
allocation has succeeded, and the allocation may be retried while other
entries close or pin its set. Those entries may need a line to end, so a read
without that answer never takes the last free line.


Size
====

The first plan estimated 56,000 synthesized cells for these units, expected
layout to add 6,000 to 10,000 more, and put the block at about 52,000 placed
cells, with ``TRACKER_ENTRIES`` to be set within 24 to 48 to come nearest that
figure. The block as built is far larger. With 33 tracker entries, synthesis
gives 81,448 standard cells (24,075 of them registers) in 12,952 um2, and the
routed block holds 99,186 cells besides taps and fill, in 16,515 um2 (run
route-6). The planned size is therefore about 81,400 synthesized and 99,200
placed cells, within the specification's ceiling of 104,000 placed cells. The
fix of the READ after a link reset (commit 5651736) moved the released block
to 81,552 synthesized and 99,598 placed cells (run signoff-7); the tables
below are those of route-6. Release 1.1 keeps the synthesis and takes the
layout's additions from 18,047 to 10,985 cells, mostly hold and setup repair
buffers, for 92,537 placed cells in 16,042 um2 (build int5).

Synthesis is flat, so the cells are counted by unit in a second run of the
same synthesis (run synth-11, ``make unit-size``). It optimizes the whole
design as the plain run does and then groups the cells into the modules that
they came from, so that every cell name begins with its module's path. It
gives one cell more than the plain run and the same area. About 9,600 cells
(12%) end up outside every unit, logic that optimization merged across unit
borders. Each of these is counted with the unit whose registers, SRAMs
and ports it feeds most, and the table gives that share apart.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 12 13 13

   * - Unit
     - Plan flops
     - Plan cells
     - Registers
     - Cells
     - Of which by connection
     - Area (um2)
   * - CHI link layer
     - 2,000
     - 6,000
     - 3,873
     - 12,011
     - 4,644
     - 1,928.9
   * - Request pipeline
     - 1,000
     - 4,500
     - 715
     - 8,087
     - 2,712
     - 989.0
   * - Transaction tracker
     - 4,300
     - 15,000
     - 4,733
     - 20,574
     - 2,167
     - 2,948.7
   * - Sector directory
     - 1,400
     - 5,500
     - 1,286
     - 8,410
     - 242
     - 1,188.9
   * - Snoop unit
     - 2,900
     - 6,000
     - 2,784
     - 5,358
     - 426
     - 1,045.5
   * - Line buffer
     - 1,200
     - 5,000
     - 1,942
     - 5,638
     - 1,214
     - 956.3
   * - Receive lanes
     - 3,500
     - 9,000
     - 5,424
     - 12,624
     - 386
     - 2,319.5
   * - Transmit lanes
     - 700
     - 3,500
     - 2,906
     - 6,973
     - 343
     - 1,332.6
   * - Registers
     - 400
     - 1,500
     - 406
     - 1,765
     - 37
     - 240.4
   * - Reset synchronizers
     -
     -
     - 6
     - 9
     - 0
     - 2.1
   * - Total
     - 17,500
     - 56,000
     - 24,075
     - 81,449
     - 12,171
     - 12,952.0

The SRAMs add 7,491 um2 of macro area. The request pipeline row holds the
coherence core's own registers, and the cells that optimization left between
the core's modules are counted like those between units.

Registers are 38% over the plan, while cells per register stay near its
figure (3.4 against 3.2), so most of the difference is state that the plan
did not count. The transmit link buffers eight 256-bit beats (2,048
registers), the inbound CHI DAT queue holds 2,442 registers, the two
line-buffer readers 1,545, and each receive lane keeps 509 registers for
capture, holding queue, output words and pointers beside its 640 FIFO bits.
The tracker costs more per entry than planned. Each entry's own logic is
about 390 cells and 124 registers, and with its share of the compare and
select logic an entry adds about 1,000 synthesized cells and 130 registers
(runs synth-7 and synth-5, 24 against 32 entries on the same RTL), not 400.

``TRACKER_ENTRIES`` is 33 because the read rate needs it (see Throughput),
and no value in the accepted range comes near 52,000 placed cells. At 24
entries synthesis gave about 72,200 cells on an earlier RTL (run synth-7),
and the read rate would fall to one line every 5.3 cycles.

Layout adds 17,738 cells from synthesis to the routed block. Hold buffers
(7,991) and setup repair buffers (6,617) are most of that, where the plan
counted hold buffers at the SRAM inputs only and no setup repair. The run
record Cell growth from synthesis to routing breaks the growth down by kind
and finds the causes.

Accelerator link
================

Each direction has four lanes. A beat on one lane carries 64 data bits and 8
sideband bits, protected together by an (80,72) SEC-DED code in 8 check bits,
so headers are protected as well as data. Every transfer is a frame of four
consecutive beats on all four lanes. A frame carries up to one 128-byte line
in its data bits and two 64-bit message slots in its sideband bits. A data
message (READ_DATA, WRITE, SNOOP_RESP_DATA) uses slot 0 and the frame's data
is its line. Control messages go two to a frame.

The receive lanes are clocked by the accelerator's forwarded clocks at
1.0 GHz, and the core reads one beat a cycle at 937.5 MHz without
backpressure. The accelerator therefore paces its sender to the ``tx_fclk``
that it receives from the bridge, at most one frame per four ``tx_fclk``
cycles. Its frames then arrive at the core's read rate and locked to
``core_clk``, and each lane FIFO absorbs only phase, synchronizer latency and
lane skew. The plan counted that as five of the FIFO's eight entries, but the
write side sees a slot free only after the read pointer's round trip through
both two-flop synchronizers, five to seven beats at one beat a nanosecond,
and a 16-beat run of back-to-back frames adds one more. The lane unit bench
measured a peak demand of nine slots at the full paced rate over 40 random
phase sets. Each lane therefore keeps the 8-entry asynchronous FIFO and puts
a 2-entry holding queue on ``rx_fclk`` in front of it, one entry in use and
one spare. A beat is dropped, as an overflow, only when both are full.

The bridge never has more reads outstanding upstream than it has lines, and
the accelerator keeps at most eight snoops outstanding, the size of the snoop
table. Writes are limited by the accelerator's write credits.


Throughput
==========

One 128-byte line every four core cycles in each direction is
128 B x 937.5 MHz / 4 = 30.0 GB/s.

At one line every four cycles, 32 entries would cover a round trip of
32 x 4 = 128 core cycles (136.5 ns) exactly. An entry is allocated again only
at the edge after its release, and the accelerator sends frames on a grid of
four ``tx_fclk`` cycles, so a loop that takes even one cycle longer than 128
costs a whole line slot. With 32 entries the workload measured 4.121 cycles
per line, one lost slot in 33, and after the bridge's own loop was shortened
the slowest entry loop still took 129 cycles (4.029). ``TRACKER_ENTRIES`` is
therefore 33, which covers loops of up to 132 cycles, within the 24 to 48
that the requirements accept. The round trip is
counted from the allocation of a tracker entry to its release after the last
CompAck. It is made of the bridge's own latency, the accelerator's pin-to-pin
latency and the CPU's CompAck latency. In the testbench the accelerator model
captures the first beat of a READ_DATA frame at the receive pins about 92
``tx_fclk`` cycles (98.4 ns) after the last beat of the frame that carried the
READ. That is 86 core cycles until the model decides to answer and a 4-cycle
pipe to its sender, plus about one and a half cycles to start the frame on
``rx_fclk0`` and capture its first beat. The CPU model returns CompAck 4
cycles after the last CompData flit. The 86 cycles are a bench setting, chosen
to make the round trip of a read on an idle bridge 129 cycles, the nearest to
the requirement's 128 that is not below it, because the accelerator starts its
frames on a grid of four ``tx_fclk`` cycles, and 85 cycles give 127. The
bench prints the round trip it measures, and the read figure counts only if
that round trip is 128 cycles or more. It
checks the read rate in two windows whenever the round trip is 132 cycles or
less, the loop that 33 entries cover.

With the sender paced to ``tx_fclk``, the read figure is exactly 4.0 cycles
per line in steady state with no margin, so the receive path must never drop
a cycle. Reads and writes are measured in separate phases of the workload run
because a 128-cycle round trip keeps all the entries busy with reads. Both
phases use CPU requests to both sectors of each line, since only paired
sectors move a line per upstream message.

The line buffer is matched to this rate. A line is four 256-bit beats. Beat b
of line L is stored in macro group (b mod 2) at word 2L + b/2, where group 0
is macros 0 to 3 and group 1 is macros 4 to 7. The two writers (receive
frames and CHI write data) and the two readers (CHI read data and transmit
frames) each move one beat a cycle and use opposite groups in each cycle. The
receive writer always gets its group, and each of the other movers has a
one-beat skid register for the cycle in which it must wait.

Each directory bank is held two cycles per operation, so the four banks offer
two operations a cycle. Full rate in both directions at once needs one
operation a cycle (one for each line read and one for each line written or
snooped, at one line per four cycles each way, plus evictions), which is half
of that. A paired read is one operation.


Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``core_clk``
     - South-west corner pin, where the fabric clock spine ends
     - 1.0667 ns
     - All logic not listed below, and the SRAMs
   * - ``rx_fclk0`` to ``rx_fclk3``
     - East edge, in the middle of its lane's pins
     - 1.0 ns
     - The lane's capture flops, FIFO storage and write pointer
   * - ``tx_fclk0`` to ``tx_fclk3``
     - ``core_clk`` inverted at each transmit lane
     - 1.0667 ns
     - Output port only
   * - ``reg_clk``
     - South edge
     - 10 ns
     - Register port handshake

The four ``rx_fclk`` are mesochronous with each other and asynchronous to
``core_clk``. ``reg_clk`` is asynchronous to everything. In scan shift every
clock pin runs at 100 MHz.

Each transmit lane's launch flops and its forwarding inverter hang on one leaf
of the ``core_clk`` tree, so data and clock leave the leaf together. The data
then passes the flop's clock-to-output and an inverter, and the clock only the
forwarding inverter, so the clock passes four BUFx2 delay buffers after the
inverter to make up the difference. Every transmit pin, data and clock, leaves
through a BUFx6f port buffer. Timing repair keeps these buffers and the
inverter as they are, because the delay is sized for them. The rising edge of
``tx_fclk`` then falls in the middle of the data eye, half a period after the
launch edge. A launch flop's scan link leaves through a buffer beside the
flop, because the next flop on its chain can sit far away on another leaf,
and that wire would slow the flop's data at the pin.

A buffer between the ``core_clk`` pin and the tree's root keeps the mean
arrival at the block's registers where release 1.0 had it (279.4 ps at SS),
since the SoC balances its clock against that mean and the port budgets
count from it. The tree that the tree builder made on the 1.1 placement
reached the registers 13 ps sooner without it.

Each receive lane's clock pin drives three branches. The lane's ten clock
gates, one for each FIFO entry and each holding-queue entry, hang on one
buffer, and each gate drives its flops through buffers of at most 20 flops.
The 81 capture flops hang on one leaf buffer behind a BUFx2 delay buffer. The
capture flops write straight into the FIFO storage behind the gates, so the
delay brings their clock to about 20 ps ahead of the storage at FF, which
their clock-to-output and wires nearly cover, so the FIFO entries take few
hold buffers. The holding queue behind its multiplexer still takes about 230
of them. The
lane's other registers
(pointers, synchronizers and control) stay on the tree that the tree builder
made.

The clock targets are those of the requirements.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target, at SS with 5% OCV
     - Limit
   * - ``core_clk`` insertion from the corner pin
     - 350 ps or less
   * - ``core_clk`` skew
     - 80 ps or less
   * - ``rx_fclk`` insertion, per lane
     - 120 ps or less
   * - ``rx_fclk`` spread at the lane's capture flops
     - 20 ps or less
   * - Data-to-clock skew at the pins, per transmit lane
     - within 130 ps either way
   * - Spread of the four ``tx_fclk`` pins
     - 100 ps or less
   * - Bit-to-bit skew of a Gray pointer bus
     - 500 ps or less

The crossings are the four lane FIFOs and the register port. A lane FIFO
passes Gray pointers through two-flop synchronizers, and the core reads its
storage as data qualified by the synchronized pointer. The register port
passes request and acknowledge through synchronizers, and address and data are
held stable while they cross. The read data has no reset, so
a core reset leaves it unchanged while the acknowledge crosses. Every crossing
has a ``set_max_delay -ignore_clock_latency`` bound and a false hold path. The
lane bound is 500 ps, which also holds the Gray pointer skew, and the register
bound is one core period.

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its domain (``ctb_reset_sync``). These synchronizer flops are
the only flops with an asynchronous reset, because ASAP7 scan flops have none.
All other logic resets synchronously from them. A lane FIFO's two halves reset
together, and since the write half resets on ``rx_fclk``, the lane reset is a
handshake. The read half stays in reset until the write half's reset-done flag
returns through a synchronizer, so a lane whose ``rx_fclk`` is stopped stays
down and no stale pointer is ever read. From release 1.3 the write half also
holds its done flag low until the read half's acknowledge (``reset_seen``)
comes back on ``rx_fclk`` through a two-flop synchronizer, and both stages of
the write half's reset synchronizer (``ctb_lane_reset_sync``) are cleared
asynchronously. A lane reset asserted while ``rx_fclk`` is stopped therefore
puts the write half in reset at its first clock edge, and the done flag rises
only after that reset has been seen since the lane reset was last asserted.
The read half starts its count of settling cycles again in every
``core_clk`` cycle in which the link controller holds ``lane_reset_n`` low,
so an acknowledge of an earlier reset never survives into the next one, even
when the second reset comes before the read half has left the first. The
lane reset then works for any restart phase and any ratio of the two
clocks. The write half's reset is asserted asynchronously to ``rx_fclk``.
Static timing follows no path through the clear of the second stage, so the
first edge after the assertion may leave the write half's registers in any
state. This is harmless, because the next edge resets every one of them
before the done flag can rise. In releases 1.1 and 1.2 the flag was low for one ``rx_fclk`` period
after a restart, which ``core_clk`` missed in about one phase in 16 (design
review row F11). What each reset does alone is
specified in the Interface specification.


Test
====

The block has full scan and clock gating. Clock gates are the kit's ICG cells
behind ``ctb_clock_gate``, with ``scan_en`` on the test enable. The reset
synchronizer flops are off the chains, and in ``scan_mode`` the raw reset pins
drive the domain resets directly. From release 1.3 this includes the
asynchronously cleared second stage of each lane's write reset synchronizer,
while the two flops of each lane's acknowledge synchronizer are on that lane's
receive chain. Chains are stitched per clock domain so that
no chain crosses clocks. Of the 40 chains, one holds each receive lane's
``rx_fclk`` flops, one the ``reg_clk`` flops, and the other 35 the
``core_clk`` flops, balanced at no more than 700 flops each. They hold up to
24,500 flops. The first plan had 32 chains for an estimated 14,500 flops on
``core_clk``, but synthesis kept about 20,000 there, so 27 chains would have
run over 700. The routed design has 575 or 576 flops on each ``core_clk``
chain and 893 on each receive lane's chain, which sets the shift length.
Scan inputs and outputs have a buffer at the pin, and scan outputs are gated
by ``scan_mode``, so they stay low in functional mode.


Floorplan
=========

Die size
--------

The core is a 1.6:1 rectangle, long east-west, at 52% starting utilization,
counted as synthesized cell area plus macro area over the core area. The
macro area is fixed by the kit's abstracts.

.. list-table::
   :header-rows: 1
   :widths: 28 20 10 16 26

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Placement
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,618
     - North edge, upright, two facing pairs
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 8
     - 1,873
     - South edge, one row of four facing pairs
   * - Total
     -
     - 12
     - 7,491
     -

The first estimate of cell area is 8,000 um2 (56,000 cells at about
0.14 um2 each). Both figures are pre-synthesis estimates, and the first
synthesis replaces the cell area. The core area is then
(8,000 + 7,491) / 0.52 = 29,790 um2. With a width of 1.6 times the height,
the height is sqrt(29,790 / 1.6) = 136.5 um and the width 218.3 um. Rounded
to whole rows (0.27 um) and sites (0.054 um), the core is 218.2 by 136.4 um
(505 rows), at 52.1% utilization. The die adds a margin of four rows
(1.08 um) on every side for pin access, so it is 220.3 by 138.5 um, a ratio of
1.59.

Synthesis replaced the estimate with 12,952 um2 of standard cells (see Size),
so the core became (12,952 + 7,491) / 0.52 = 39,313 um2. Rounded to rows and
sites, the floorplan made it 250.72 by 156.33 um (579 rows) at 52.2%, in a die
of 254.80 by 160.75 um. The coordinates in Placement and Channels below are
those of the first cut and have not been worked out again for this core.

The READ fix gave 12,960 um2 of cells, and release 1.0 came out with a core
of 250.78 by 156.60 um (580 rows, 39,271.5 um2, 52.1%) from (2.052, 2.160),
in a die of 254.846 by 160.779 um. From release 1.1 on, that outline is fixed
in the flow's settings (``DIE_AREA`` and ``CORE_AREA``) instead of being
derived from the synthesized area, so that the block keeps its place and its
pins in the chip while the layout changes. The 52% derivation above is how
the outline was reached. ``make check-pins`` holds the outline and every pin
of each new layout to the integration notes' tables of release 1.0.

Placement
---------

The floorplan follows the data flow from west to east.

* The west band, 25 um deep, holds the CHI link layer next to its 934 pins,
  which are placed on M4 and M6 in channel order. The edge gives each pin
  about 290 nm per layer.
* The four directory SRAMs sit at the north edge, west of centre, upright and
  flush with the core edge, in two facing pairs (MY and R0). The SRAM pins
  are on one long side on M4, so each pair shares one channel between its pin
  sides.
* The eight line-buffer SRAMs sit at the south edge, east of centre, in one
  row of four facing pairs flush with the core edge, between the CHI side and
  the transmit lanes.
* The east band, 25 um deep, holds receive lanes 0 to 3 in the north half and
  transmit lanes 0 to 3 in the south half, each in its pin order with its
  clock pin in the middle of its group. Each receive lane's capture flops and
  FIFO sit in a fenced region at its pins.
* The request pipeline, tracker and snoop unit fill the centre, between the
  directory above and the line buffer below. The tracker match loop is kept
  in a region of about 40 by 40 um so that the 32-way address fan-out fits in
  a cycle.
* West of the line buffer, the south edge carries ``core_clk`` at the
  south-west corner, then the resets, ``reg_clk``, the register port and
  scan.

The directory SRAMs take 84 of the 136.4 um of core height, which leaves a
52 um band below them for the centre logic. The four of them with their two
channels and a 2 um gap between the pairs span about 89 um, from the edge of
the west band to about x = 114 um. The line-buffer row spans about 101 um
and ends at the east band, at about x = 193 um. The two overlap in x by about
20 um, with 24 um between them in y.

Channels
--------

The channel inside each directory pair holds that pair's bank pipelines and
the hold buffers on the SRAM inputs. Each directory SRAM has 138 inputs apart
from its clock, and each input needs about four hold buffers at FF, so a pair
needs about 1,100 buffers (about 100 um2) and two bank pipelines of about 350
flops each (about 200 um2 of flops and as much logic). A 10 um channel over
the 84 um height gives 840 um2, about 60% filled.

A line-buffer SRAM has 142 inputs apart from its clocks, so a pair needs about
1,140 hold buffers, about 100 um2. A 7 um channel over the 28 um height gives
196 um2, about half filled, which leaves room for the input and output flops
of the movers. Between pairs, the pinless backs of the SRAMs are kept 2 um
apart.

The SRAM clock pins hang on the register tree, not on a separate macro tree,
which keeps their arrival near the flops that launch into them and cuts the
hold buffering. Each SRAM gets a buffer of its own at leaf level, driven from
the parent of the nearest leaf that no clock gate sits above, so that neither
a gated clock nor the SRAM's pin load reaches a register leaf.

Routing and power grid
----------------------

The macros block M1 to M4, so M5 to M7 signal wires and the ``core_clk`` trunk
cross over them. Signal routing is on M2 to M7. The power grid is M1 and M2
rails, M5 and M6 straps at a coarse pitch, and an M8 and M9 mesh with the
block's supply pins on M9. M7 straps carry the via stacks from M6 to M8, and
M7, M8 and M9 run at the M6 pitch of 10.8 um, which the line-buffer SRAM row
needs to stay within the 3% drop. The SRAMs have their supply on M4 stripes
and join the grid by M5 straps across them.


Timing budget
=============

Core stage
----------

At SS (0.63 V, 100 C) with 5% OCV, one ``core_clk`` stage has about 960 ps of
clock-to-output, logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - ``core_clk`` period
     - 1,067
   * - Setup uncertainty, 3% of the period
     - 32
   * - Flop setup at SS
     - 25
   * - Local skew and clock OCV on the unshared part of the tree
     - 50
   * - Left for clock-to-output, logic and wire, derated
     - 960

The RTL registers every unit boundary and every CHI and lane port has its own
flop at the edge. At the CHI port the fabric takes 450 ps of the period, which
leaves about 560 ps from an input pin to its flop and 585 ps from an output
flop to its pin. The register port has 4.5 ns of its 10 ns period outside the
block and needs no budget inside.

SRAM stages
-----------

The SRAMs have typical-corner views only, with 218 ps from clock to output.
We derate that by 10%, to 240 ps, for both SS and FF, and every figure that
rests on it is an estimate. A directory bank compares tags on the SRAM output
in the read cycle and writes on the next edge, so the compare stage has
960 - 240 = 720 ps for four 23-bit tag compares, parity, victim choice and the
result flops. The SRAM inputs need 50 ps of setup, 25 ps more than a flop, so
paths into the SRAMs have 935 ps. The SRAM inputs also need 50 ps of hold,
which at FF is about 55 ps of added delay on each of the 1,688 inputs.

Receive lanes
-------------

Data is valid at the pins from 200 ps before to 200 ps after each rising edge
of the lane's ``rx_fclk``. With a clock insertion c to the capture flops and a
data delay d from the pins, setup needs d - c at most 200 - 30 - setup, and
hold needs c - d at most 200 - 10 - hold. With 25 ps of setup and 10 ps of
hold, d - c must lie between -180 and +145 ps. The capture flops therefore sit
at the pins on a short local tree (120 ps insertion at most), and the data
wires are kept about as long as the clock path.

The storage that the capture flops write is behind two cells more, a clock
gate and its buffer. A capture-to-storage path meets hold without padding
while the storage is clocked after the capture flops by less than the path's
delay (a clock-to-output of about 35 ps at FF and its wire) less 10 ps of
uncertainty, 5 to 7 ps of hold time and the 5 ps margin. In scan shift the lane's input budget counts from
a storage register, and the capture flops must be clocked early enough for
the input paths (about 20 ps at FF) to meet hold. One BUFx2 in front of the
capture leaf serves both. A second was not tried, since it would add about
30 ps at SS and leave the capture insertion at the 120 ps limit.

Transmit lanes
--------------

Data leaves on a ``core_clk`` rising edge and ``tx_fclk`` rises half a period
later, 533 ps. The accelerator needs 350 ps either side of that edge, which
leaves 183 ps of margin each way. The requirement's 130 ps data-to-clock skew
at the pins leaves 53 ps of that, which covers the 32 ps of setup uncertainty
and 21 ps of duty-cycle error on ``core_clk`` (2% of the period).

Without a matched delay the data is late at the pins by the launch flop's
clock-to-output and its output inverter, about 75 ps at SS and 35 ps at FF
in the middle of a lane, and the lane's data wires spread its pins by about
60 ps at SS and 30 ps at FF. A BUFx2 in the forwarded clock adds about 17 ps
at SS and 10 ps at FF. The delay scales by about 0.6 from SS to FF and the
lateness by less than 0.5, so no count centres both corners. Four buffers
leave the middle of each lane about 6 ps late at SS and 4 ps early at FF.

Snoop latency
-------------

An upstream snoop must send its first sector snoop at most 7 core cycles
after leaving the FIFO, without contention. The SNOOP message carries its
kind, bank and set in the first beat of its slot, so the directory read starts
before the whole address is in. Counted from the cycle in which the slot's
first beat leaves the lane FIFOs, the path is:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - First beat of the slot leaves the lane FIFOs
   * - 1
     - First beat decoded, giving kind, bank and set. Second beat leaves the
       FIFOs
   * - 2
     - Second beat decoded, slot complete
   * - 3
     - Frame parse into the snoop table, with the directory read already
       started from the bank and set
   * - 4
     - Tag compare on the SRAM output and tracker match
   * - 5
     - SNP flit built
   * - 6
     - SNP flit at the pins

The limit is counted from the ``core_clk`` edge at which the beat that
completes the slot (the second beat above) can first leave the lane FIFOs, to
the edge at which ``chi_txsnp_flitv`` is first sampled high. Without
contention a beat is written into its lane FIFO at the ``rx_fclk`` rising edge
after the one that captured it. Its write pointer then passes both
synchronizer flops, and the count starts at the third ``core_clk`` rising edge
after that write, the first at which the beat can leave the FIFO. The four
lanes are read together, at the latest of their four edges. Counted this way
the table gives 6 cycles, from the edge that starts cycle 1 to the edge that
ends cycle 6.

A lane FIFO gives up one beat a cycle, while ``rx_fclk`` writes one every
nanosecond, a little faster. When the latest lane writes the completing beat
in the same ``core_clk`` cycle as an earlier beat of the frame, both become
visible at the same edge, the completing beat leaves one edge later, and the
count is 7, exactly the limit. This holds because a lane whose output queue
is empty gives up its oldest visible entry straight from the FIFO storage,
without a cycle in that queue. The snoop run gives 7 cycles at 4 of its 46
frame phases and 6 at the rest, and a worst of 7 in both of the project's
simulators.

The tracker match and the tracker update complete in one core cycle, so a
request and a snoop to the same line in consecutive cycles see each other.


Verification plan
=================

This specification and a transaction-level reference model in SystemVerilog
come before the RTL. The reference model holds the accelerator's memory image,
the CPU's sector states and the ordering rules of the Interface
specification, and it is the scoreboard of the self-checking top-level
testbench. The testbench is written from this specification by someone other
than the author of the RTL it checks.

The testbench models the CHI fabric (the CPU cluster as requester and snooped
cache, a non-caching requester and link credits), the accelerator (four
forwarded clocks at 1.0 GHz with different phases, a sender paced to
``tx_fclk``, its own line memory and snoops, following the accelerator rules
of the Integration notes) and the register port. It runs the design at its
set ``TRACKER_ENTRIES``. The values 24 and 48 are elaborated and given a short
simulation outside sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - workload
     - Read, write and mixed phases over an address footprint beyond 512 KB,
       each measured over a steady window of at least 256 lines. Prints
       ``FIGURE read_cycles_per_line``, ``FIGURE write_cycles_per_line``, the
       mixed figure and the measured round trip, and gives the activity for
       power analysis
   * - snoop
     - Upstream snoops to lines held shared, held dirty and not held, with
       merged responses and sector masks. Prints ``FIGURE
       snoop_latency_cycles``, the worst over snoops without contention at
       frame phases spread over the ``core_clk`` period
   * - races
     - A ReadUnique meeting a shared read, a request and a snoop to one line
       in the same cycle and in consecutive cycles, a snoop against a read
       entry before and after its data, merged writes with both sectors' data
       interleaved in reverse order, a ReadShared while the other sector is
       unique, a one-sector write while the other sector is dirty, a
       WriteBackFull meeting a live snoop to its line, and a write-back
       partner arriving while the first sector's WRITE waits for a write
       credit
   * - evict
     - Evictions of clean and dirty victims, snoops and requests to lines
       under eviction, a snoop whose lookup waits behind the allocation that
       evicts its line, sets with every way pinned, and no victim among lines
       whose read or write-back entry has no directory answer yet
   * - dirty_full
     - A dirty snoop while every line holds a CPU write, and CHI credit
       backpressure on every channel
   * - reset_core
     - ``core_rst_n`` alone in mid-traffic, with an access in the first cycle
       after it ends, and register reads that meet a core reset at phases
       over the ``reg_clk`` period
   * - reset_link
     - ``link_rst_n`` alone in mid-traffic with every kind of message in
       flight and its replay, WriteBackFulls sent during a link reset on one
       write credit, and a lane reset with its ``rx_fclk`` stopped, then
       restarted
   * - reset_reg
     - ``reg_rst_n`` alone during a register access, with an access in the
       first cycle after it ends
   * - lane_errors
     - Corrected beats on every lane, poisoned data, an uncorrectable header
       and a FIFO overflow from an over-rate sender, each ending in the
       specified counter values and, for the last two, a link reset with
       replay
   * - link_error
     - LINK_ERROR from the accelerator in mid-traffic

The races and evict runs also replay the stimulus of every counterexample the
protocol models found, listed below, and check the specified outcome.

Outside the testbench, short scripts cover a scan shift simulation through
every chain and a four-state simulation in which no control output is unknown
after reset.

The clock targets are measured on the routed layout with extracted
parasitics, at SS and at FF, by a target report that gives one row for each
lane, FIFO pointer and clock. A transmit pin's data-to-clock skew is taken
from the setup and hold checks of its pin window, with the clock uncertainty
left out, and the report names the earliest and the latest pin of each lane.
A floorplan check holds the placed design to the floorplan and scan targets.
Both scripts are also run on deliberate bad inputs, on each of which they
must fail with a given message.

The coherence and link protocols were model-checked in Murphi before the RTL
of the coherence core was written. The message model covers one line of two
sectors with the CPU cluster, a non-caching requester, the bridge and the
accelerator's home, with link resets and a link error at any point and every
message in flight. A message that a state does not expect is an error. The
pipeline model covers the tracker, the eviction table and one directory bank
cycle by cycle, with only the stalls and bypasses described here. Both check
ownership (never two writers), data (every read returns the latest write),
order and deadlock. ``make model`` runs them outside CI, and ``make
model-plan`` runs 17 variants, each of which puts back one rule of the first
plan and must fail.

Protocol model findings
-----------------------

Both models pass with the rules of this specification, except that the
pipeline model keeps an earlier victim rule (see below). The
figures are from one ``make model`` run with four threads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Time
     - Result
   * - Message model
     - 3,245,981
     - 44 s to 53 s
     - No error
   * - Pipeline model
     - 148,021
     - 27 s to 30 s
     - No error

Each protocol rule of the design review that the models cover (rows P1 to
P6, R2, R3 and R5) makes a model fail when it is put back, and so do the two
new cases below. To write the models we had to decide the following, and the
Interface specification states each rule.

* The models let a read to a line with a live upstream snoop go upstream at
  once, and the accelerator holds a READ that arrives while its own snoop to
  the bridge for that line is outstanding, until the snoop's response
  arrives. The design is stricter: every request to such a line waits in
  the request pipeline until the snoop's response has been sent, as the
  Interface specification states, so the READ follows the response.
* WriteBackFull and WriteNoSnpFull wait while an upstream snoop to their line
  is live, until its response is sent (new case M1). A sector leaves the
  directory when its CopyBackWrData arrives, not when the CompDBIDResp is
  sent, because the CPU keeps its copy and answers snoops until then.
* A snoop whose directory lookup misses is matched against the eviction table
  again in its compare cycle, and waits if its line has just become a victim
  (new case M2).
* ReadNoSnp and WriteNoSnpFull never join or merge with a caching request, and
  ReadNoSnp chooses a unique READ when the directory holds the other sector U.
* Evict takes no tracker entry but waits while its line matches the CAM.
* CleanUnique discards the returned line. A CPU that loses its shared copy to
  a snoop meanwhile ends in I while the directory records U.
* The match stage sees the tracker and eviction table as they were at the
  start of the cycle, so an entry written in one cycle is matched from the
  next.

The models leave out the following. The message model has one line and one
snoop outstanding, so it shows no effect between lines, and it has no CHI link
credits, SD state, silent drop of a clean copy or poison. It sends SnpShared
only to sectors held U and SnpUnique only to held sectors, where the bridge
snoops both sectors of a line that hits. The pipeline model has one bank and
one set of two ways, two tracker entries and no data, so the case of all ways
pinned is not reachable in it. Its entries pin a way only from their directory
result, so it has no entry that closes its set before its first answer, and it
has not been run on the present rule. It has no line-buffer lines and no
priority among directory operations either, so the hangs of design review rows
W1 and W12 lie outside it. The
snoop data buffer against CPU write data (review row R4) is in neither model
and is left to the dirty_full run, and the rule that no sector joins an entry
while a snoop waits on it has no failing variant of its own.
