=====================================
Rushlight-CTB interface specification
=====================================

The bridge is seen through four groups of pins: the CHI port on the west
edge, the accelerator link on the east edge, the register port and scan on
the south edge, and the clock and reset pins. This document gives every port,
format and rule that a testbench needs to check the block from its pins. It
covers normal operation first, then errors, resets and the outcome wherever
two requests meet on one address or resource. Widths and encodings match the
package ``ctb_pkg``. The SoC's side of each rule (pacing, resets, drivers and
loads) is in the Integration notes.


Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 937.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - Whole-bridge reset, active low, asynchronous assertion
   * - ``link_rst_n``
     - in
     - 1
     - Link reset request, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode. The reset pins then drive the domain resets directly
   * - ``scan_in``
     - in
     - 40
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - Scan chain outputs, low while ``scan_mode`` is low

CHI port pins
-------------

Channels are named from the bridge's side. Inbound channels carry requests
and data to the bridge, and outbound channels carry its responses, snoops
and data.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``chi_rxreq_flitv``
     - in
     - 1
     - REQ flit valid, one cycle per flit
   * - ``chi_rxreq_flit``
     - in
     - 85
     - REQ flit
   * - ``chi_rxreq_lcrdv``
     - out
     - 1
     - REQ link credit to the fabric, one credit per cycle high
   * - ``chi_rxrsp_flitv``
     - in
     - 1
     - RSP flit valid
   * - ``chi_rxrsp_flit``
     - in
     - 43
     - RSP flit (CompAck, SnpResp)
   * - ``chi_rxrsp_lcrdv``
     - out
     - 1
     - RSP link credit
   * - ``chi_rxdat_flitv``
     - in
     - 1
     - DAT flit valid
   * - ``chi_rxdat_flit``
     - in
     - 344
     - DAT flit (write data, snoop response data)
   * - ``chi_rxdat_lcrdv``
     - out
     - 1
     - DAT link credit
   * - ``chi_txrsp_flitv``
     - out
     - 1
     - RSP flit valid
   * - ``chi_txrsp_flit``
     - out
     - 43
     - RSP flit (Comp, CompDBIDResp)
   * - ``chi_txrsp_lcrdv``
     - in
     - 1
     - RSP link credit from the fabric
   * - ``chi_txsnp_flitv``
     - out
     - 1
     - SNP flit valid
   * - ``chi_txsnp_flit``
     - out
     - 63
     - SNP flit
   * - ``chi_txsnp_lcrdv``
     - in
     - 1
     - SNP link credit
   * - ``chi_txdat_flitv``
     - out
     - 1
     - DAT flit valid
   * - ``chi_txdat_flit``
     - out
     - 344
     - DAT flit (CompData)
   * - ``chi_txdat_lcrdv``
     - in
     - 1
     - DAT link credit

Accelerator link pins
---------------------

Each of the four receive lanes (n = 0 to 3) and four transmit lanes has the
same five ports.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_fclkn``
     - in
     - 1
     - Forwarded clock of receive lane n, 1.0 GHz
   * - ``rx_validn``
     - in
     - 1
     - Beat valid, captured on the rising edge of ``rx_fclkn``
   * - ``rx_datan``
     - in
     - 64
     - Beat data
   * - ``rx_checkn``
     - in
     - 8
     - SEC-DED check bits of data and sideband
   * - ``rx_siden``
     - in
     - 8
     - Sideband bits (message slots)
   * - ``tx_fclkn``
     - out
     - 1
     - Forwarded clock of transmit lane n, ``core_clk`` inverted
   * - ``tx_validn``
     - out
     - 1
     - Beat valid, launched on the rising edge of ``core_clk``
   * - ``tx_datan``
     - out
     - 64
     - Beat data
   * - ``tx_checkn``
     - out
     - 8
     - SEC-DED check bits
   * - ``tx_siden``
     - out
     - 8
     - Sideband bits

Register port pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Access request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - Byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Access done, held high until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid and held while ``reg_ack`` is high after a read

Every CHI and lane input is registered at the edge before use, and every CHI
and lane output, ``reg_ack`` and ``reg_rdata`` are driven from flops.


Addresses
=========

Physical addresses are 40 bits. The bridge works on 128-byte lines of two
64-byte sectors.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Address bits
     - Use
   * - Line
     - [39:7]
     - Tracker match, upstream messages
   * - Sector
     - [6]
     - Sector of a CHI request
   * - Directory bank
     - [8:7]
     - One of four banks
   * - Directory set
     - [16:9]
     - One of 256 sets
   * - Directory tag
     - [39:17]
     - 23-bit tag
   * - Offset
     - [5:0]
     - Ignored

The directory has four ways per set and so reaches 512 KB.


CHI port
========

The bridge implements a subset of AMBA 5 CHI, version B, with the field
widths of this section. Field meanings are those of CHI.

Link layer
----------

Each channel has ``flitv``, ``flit`` and ``lcrdv``. A transmitter sends a flit
(``flitv`` high for one cycle) only while it holds a link credit, and each
cycle of ``lcrdv`` high grants one credit. There is no link activation
handshake and there are no credit return flits. Credits flow from the end of
reset and directory initialization on.

The bridge grants up to 8 credits on each inbound channel, the depth of its
queue, at most one a cycle. It grants none while ``core_rst_n`` is asserted or
the directory initialization runs, which takes 256 core cycles after the
synchronized release of ``core_rst_n``. REQ credits also stop after a fatal
link error. On each outbound channel the bridge counts the credits that the
fabric grants, holds at most 15, and sends a flit only against a credit.
The fabric grants its first credit on each outbound channel no earlier than
the second ``core_clk`` rising edge after the release of ``core_rst_n``,
because the bridge counts ``lcrdv`` from the third edge on and loses a credit
sampled earlier. Flits on one channel may be sent in consecutive cycles.

Flit formats
------------

Fields are listed from the most significant. In the tables, "ignored" means
the bridge does not look at the field, and outbound values are those the
bridge drives. QoS is ignored inbound and driven as 0 outbound.

.. list-table:: REQ flit, 85 bits, inbound
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Use
   * - QoS
     - [84:81]
     - Ignored
   * - TgtID
     - [80:74]
     - Ignored
   * - SrcID
     - [73:67]
     - Requester, compared with ``cpu_nid``, returned as TgtID
   * - TxnID
     - [66:59]
     - Returned in the response
   * - Opcode
     - [58:53]
     - See the request table
   * - Size
     - [52:50]
     - Ignored. Every request is taken as 64 bytes
   * - Addr
     - [49:10]
     - Address, bits [5:0] ignored
   * - NS
     - [9]
     - Ignored
   * - AllowRetry
     - [8]
     - Ignored. The bridge never retries
   * - Order
     - [7:6]
     - Ignored
   * - MemAttr
     - [5:2]
     - Ignored
   * - SnpAttr
     - [1]
     - Ignored
   * - ExpCompAck
     - [0]
     - Ignored. CompAck is expected by opcode

.. list-table:: RSP flit, 43 bits, both directions
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Use
   * - QoS
     - [42:39]
     - Ignored inbound, 0 outbound
   * - TgtID
     - [38:32]
     - The request's SrcID outbound, ignored inbound
   * - SrcID
     - [31:25]
     - ``home_nid`` outbound, ignored inbound
   * - TxnID
     - [24:17]
     - The request's TxnID outbound. Inbound, a DBID (CompAck) or a snoop
       TxnID (SnpResp)
   * - Opcode
     - [16:13]
     - Comp (0x4), CompDBIDResp (0x5) outbound. CompAck (0x2), SnpResp (0x1)
       inbound
   * - RespErr
     - [12:11]
     - OK (0b00), or NDERR (0b11) for an unsupported request
   * - Resp
     - [10:8]
     - See the request table. In an inbound SnpResp, the CPU's state after
       the snoop
   * - DBID
     - [7:0]
     - See transaction IDs. Ignored inbound

.. list-table:: SNP flit, 63 bits, outbound
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Use
   * - QoS
     - [62:59]
     - 0
   * - SrcID
     - [58:52]
     - ``home_nid``
   * - TxnID
     - [51:44]
     - Snoop TxnID, see transaction IDs
   * - Opcode
     - [43:39]
     - SnpShared (0x01), SnpUnique (0x07), SnpCleanInvalid (0x09)
   * - Addr
     - [38:2]
     - Address bits [39:3] of the sector, with bits [5:3] zero
   * - NS
     - [1]
     - 0
   * - RetToSrc
     - [0]
     - 0

The SNP channel has no TgtID. The fabric routes every snoop to ``cpu_nid``.

.. list-table:: DAT flit, 344 bits, both directions
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Use
   * - QoS
     - [343:340]
     - Ignored inbound, 0 outbound
   * - TgtID
     - [339:333]
     - The request's SrcID outbound, ignored inbound
   * - SrcID
     - [332:326]
     - ``home_nid`` outbound, ignored inbound
   * - TxnID
     - [325:318]
     - The request's TxnID outbound. Inbound, a DBID (write data) or a
       snoop TxnID (SnpRespData)
   * - HomeNID
     - [317:311]
     - ``home_nid`` outbound, ignored inbound
   * - Opcode
     - [310:307]
     - CompData (0x4) outbound. SnpRespData (0x1), CopyBackWrData (0x2),
       NonCopyBackWrData (0x3) inbound
   * - RespErr
     - [306:305]
     - OK, or DERR (0b10) for poisoned data. Ignored inbound
   * - Resp
     - [304:302]
     - See the request table and snoop responses
   * - DBID
     - [301:294]
     - The same DBID as the entry's response. Ignored inbound
   * - DataID
     - [293:292]
     - 0 for bytes [31:0] of the sector, 2 for bytes [63:32]
   * - BE
     - [291:260]
     - All ones outbound. Inbound, the bytes written
   * - Data
     - [259:4]
     - 32 bytes, byte 0 in bits [11:4]
   * - Poison
     - [3:0]
     - All ones with DERR, else zero. Ignored inbound

Node IDs
--------

``home_nid`` (NODE_IDS[6:0]) is the bridge's own node ID, used as SrcID of
every outbound flit and as HomeNID of CompData. ``cpu_nid`` (NODE_IDS[14:8])
is the one caching agent. Any other SrcID is a non-caching requester.

Requests and responses
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 26 30 16

   * - Request (opcode)
     - From
     - Upstream
     - Response
     - CompAck
   * - ReadShared (0x01)
     - ``cpu_nid``
     - READ SHARED, or READ UNIQUE when the directory holds the other sector
       U
     - CompData, Resp SC (0b001)
     - Expected
   * - ReadUnique (0x07)
     - ``cpu_nid``
     - READ UNIQUE
     - CompData, Resp UC (0b010)
     - Expected
   * - CleanUnique (0x0B)
     - ``cpu_nid``
     - READ UNIQUE
     - Comp, Resp UC, once READ_DATA has arrived
     - Expected
   * - ReadNoSnp (0x04)
     - Any
     - As ReadShared
     - CompData, Resp I (0b000)
     - Not expected
   * - WriteBackFull (0x1B)
     - ``cpu_nid``
     - WRITE of the sector, unless its data has Resp I or SC
     - CompDBIDResp, Resp I
     - Not expected
   * - WriteNoSnpFull (0x1D)
     - Any
     - WRITE of the sector
     - CompDBIDResp, Resp I
     - Not expected
   * - Evict (0x0D)
     - ``cpu_nid``
     - None
     - Comp, Resp I
     - Not expected
   * - Anything else
     - Any
     - None
     - Comp, Resp I, RespErr NDERR
     - Not expected

A caching opcode (ReadShared, ReadUnique, CleanUnique, WriteBackFull, Evict)
from a SrcID other than ``cpu_nid`` counts as anything else. An unsupported
request changes no state, gets DBID 0, and is counted in PROTOCOL_ERRORS.

CompData is two DAT flits, DataID 0 then 2. A read sector is done when its
CompAck arrives, and a ReadNoSnp sector when its last CompData flit is sent.
Write data comes as CopyBackWrData (WriteBackFull) or NonCopyBackWrData
(WriteNoSnpFull), two flits with DataID 0 and 2 in either order. Flits of
different transactions may interleave. CopyBackWrData with Resp I or SC
carries no dirty data (for example after a snoop took it), and that sector is
not written upstream. CopyBackWrData with Resp UD_PD (0b110) or UC is
written. Full writes are expected with every BE bit set. A byte whose BE bit
is clear is not written into the line buffer, and the upstream WRITE then
carries whatever that byte of the line held before.

ReadNoSnp and WriteNoSnpFull never change the directory and never snoop the
CPU. A ReadNoSnp reads the directory only to choose the kind of its READ.
Software must not use them on a sector that the CPU caches or has a request
on. They take a tracker entry and are ordered against other requests and
snoops to the same line like any request. A ReadNoSnp joins only an entry made
by a ReadNoSnp, and a WriteNoSnpFull merges only into one made by a
WriteNoSnpFull.

CleanUnique discards the line that its READ returns. If a snoop took the CPU's
shared copy while the CleanUnique was outstanding, the CPU ends in I while the
directory records U, which is imprecise but safe.

Poison and RespErr on inbound write data and snoop data are not carried
upstream.

Transaction IDs
---------------

The bridge's DBID names the tracker entry and the sector, so the two sectors
of one entry never share a DBID or a CompAck TxnID.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - ID
     - Bit 7
     - Bits [6:0]
   * - DBID, and the TxnID of CompAck and write data
     - 0
     - {entry[5:0], sector}
   * - Snoop TxnID, in SNP, SnpResp and SnpRespData
     - 1
     - {2'b00, evict, index[2:0], sector}

For a snoop TxnID, ``evict`` is 1 for a back-invalidation of a directory
victim and 0 for an upstream snoop, and ``index`` is the eviction table or
snoop table index. The snoop table is indexed by the SNOOP's snoop ID, so the
sector snoops of an upstream snoop carry that ID. For example, sector 1 of
tracker entry 9 has DBID 0x13, and the sector 0 snoop of snoop table entry 3
has TxnID 0x86.

Snoops to the CPU
-----------------

Every upstream SNOOP that hits the directory becomes exactly two sector
snoops, sector 0 first, whether or not the CPU holds both sectors. A SNOOP of
kind SHARED becomes SnpShared, UNIQUE becomes SnpUnique, and CLEAN_INVALID
becomes SnpCleanInvalid. A directory victim gets SnpCleanInvalid on both
sectors. RetToSrc is always 0.

The CPU answers each sector snoop with SnpResp or with SnpRespData (two flits,
DataID 0 and 2 in either order), using the snoop's TxnID. A sector answered
with SnpRespData is in the mask of the merged upstream response or eviction
write, whatever its Resp. After SnpShared the CPU keeps the sector shared when
Resp[1:0] is not I (0b00). After SnpUnique or SnpCleanInvalid the sector is
invalid.

The bridge does not track shared dirty copies. A CPU that holds a snooped
sector dirty must therefore answer with SnpRespData and pass the dirty data,
never with SnpResp SD, which keeps it dirty. A SnpResp SD is recorded as S,
and the dirty data would then never reach the accelerator.

Directory states
----------------

The directory keeps a 3-bit state per sector of the CPU's copy: I (0), S (1,
the CPU may hold SC) and U (2, the CPU may hold UC or UD, so it may be dirty).
A way is valid while either sector is not I. The state changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event on a sector
     - State after
   * - ReadShared completes
     - S
   * - ReadUnique or CleanUnique completes
     - U
   * - CopyBackWrData of a WriteBackFull arrives
     - I
   * - Evict is accepted
     - I
   * - SnpShared answered with Resp[1:0] not I
     - S
   * - SnpShared answered with Resp[1:0] I, SnpUnique, SnpCleanInvalid
     - I
   * - ReadNoSnp, WriteNoSnpFull
     - No change

A sector written back stays in the directory from the CompDBIDResp until its
CopyBackWrData arrives, because the CPU keeps its copy and answers snoops
until it receives the CompDBIDResp.

Each way carries an even parity bit over its tag and states. A way with a
parity error is treated as invalid for that operation and is counted in
PARITY_ERRORS.


Accelerator link
================

Lanes and beats
---------------

A beat on one lane is 64 data bits, 8 sideband bits and 8 check bits, with
the valid high. The bridge captures receive beats on the rising edge of the
lane's ``rx_fclk``. It launches transmit beats on the rising edge of
``core_clk``, and since ``tx_fclk`` is ``core_clk`` inverted, the accelerator
captures them on the rising edge of ``tx_fclk``, in the middle of the eye.
Beats with the valid low are ignored.

SEC-DED code
------------

Each beat is protected by an (80,72) SEC-DED code. The protected word is
``word[71:0] = {side[7:0], data[63:0]}``, and ``check`` is the XOR of the
columns of all set bits of the word. The column of word bit i is an 8-bit
value chosen as follows.

* For i = 0 to 55, the i-th value of weight 3 (three bits set), counting the
  56 such values in increasing numeric order from 0x07.
* For i = 56 to 71, the (i - 56)-th value of weight 5, counting in increasing
  numeric order from 0x1F.

The first columns are 0x07, 0x0B, 0x0D, 0x0E, 0x13, column 55 is 0xE0,
column 56 is 0x1F and column 71 is 0x73. The package functions
``secded_column`` and ``secded_check`` compute the same.

The receiver computes the syndrome, which is ``check`` of the received word
XOR the received check bits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Syndrome
     - Meaning
   * - 0
     - Good
   * - Equal to the column of word bit i
     - Bit i flipped, corrected
   * - Weight 1
     - A check bit flipped, data good (corrected)
   * - Anything else
     - Uncorrectable

Since every column has odd weight, any two flipped bits give a nonzero syndrome
of even weight and are detected.

As an example, take lane 0 of beat 0 of the READ_DATA frame in the worked
example below, with data 0x0706_0504_0302_0100 and sideband 0x58. The word has
15 bits set, and their columns XOR to the check byte 0x54::

   bit   column       bit   column       bit   column
    8    0001_1010     40   1000_1100     57   0010_1111
   17    0011_0010     42   1001_0010     58   0011_0111
   24    0100_1010     49   1011_0000     67   0110_0111
   25    0100_1100     50   1100_0001     68   0110_1011
   34    0111_0000     56   0001_1111     70   0110_1110

   XOR of all 15 columns = 0101_0100 = 0x54

If bit 9 of that word is flipped in transit, the syndrome is 0001_1100, the
column of bit 9, and the bit is corrected. If bits 9 and 70 are both flipped,
the syndrome is 0111_0010, of even weight, and the beat is uncorrectable.

Frames
------

Every transfer is a frame of four beats on all four lanes in consecutive
cycles, with the valid high throughout. A sender never idles inside a frame,
and the valid is low between frames. Frames may follow each other without a
gap.

The data bits of a frame carry one 128-byte line. Beat b on lane l carries
line bits [256b + 64l +: 64], so beat b is the 256-bit chunk b of the line,
sector 0 travels in beats 0 and 1 and sector 1 in beats 2 and 3.

The sideband bits carry two 64-bit message slots. Slot 0 is in beats 0 and 1
and slot 1 in beats 2 and 3. Bit k of a slot travels in beat 2 x slot +
k / 32, on lane (k mod 32) / 8, as sideband bit k mod 8. Bits [31:0] of a slot
therefore travel in the slot's first beat.

A data frame carries a data message (READ_DATA, WRITE or SNOOP_RESP_DATA) in
slot 0, and its data bits are that message's line. Slot 1 of a data frame is
always empty, in both directions. A control frame carries up to two other
messages, one in each slot, with its data bits zero when sent and ignored when
received. The alignment frame is the one exception, described under
alignment.

Slot format
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Use
   * - spare
     - [63:60]
     - Zero
   * - credits
     - [59:55]
     - Write credits (WRITE_ACK, ALIGN)
   * - line_high
     - [54:32]
     - Line address bits [32:10], the directory tag
   * - reserved
     - [31:25]
     - Zero
   * - poison
     - [24]
     - READ_DATA: the accelerator's copy is poisoned
   * - mask
     - [23:22]
     - Sectors carried (WRITE, SNOOP_RESP_DATA), sector 0 in bit 22
   * - line_low
     - [21:12]
     - Line address bits [9:0], bank and set
   * - id
     - [11:6]
     - Tracker entry (READ, READ_DATA) or snoop ID (SNOOP, SNOOP_RESP,
       SNOOP_RESP_DATA)
   * - kind
     - [5:4]
     - SHARED (0), UNIQUE (1), CLEAN_INVALID (2)
   * - msg_type
     - [3:0]
     - Message type, 0 for an empty slot

Fields that a message does not use are sent as zero and ignored on receipt,
among them the id field of WRITE. The kind, id, bank and set travel in the
slot's first beat, which lets the bridge start a snoop's directory read a
cycle early.

Without contention, the first sector snoop of a SNOOP is on the SNP channel at
most 7 core cycles after the SNOOP leaves the lane FIFOs. At the ports this is
counted from the beat that completes the slot (beat 1 for slot 0, beat 3 for
slot 1). On each lane that beat is written into the FIFO at the ``rx_fclk``
rising edge after the one that captured it, and the count starts at the
third ``core_clk`` rising edge after the write, the first at which the beat can
leave the FIFO. The lanes are read together, so the count starts at the latest
of the four lanes' edges and ends at the ``core_clk`` edge at which
``chi_txsnp_flitv`` is first sampled high.

.. list-table:: Messages from the bridge
   :header-rows: 1
   :widths: 20 8 72

   * - Message
     - Type
     - Fields
   * - READ
     - 0x1
     - id = tracker entry, kind = SHARED or UNIQUE, line
   * - WRITE
     - 0x2
     - line, mask = sectors written. Data frame
   * - SNOOP_RESP
     - 0x3
     - id = snoop ID, kind = the bridge's remaining state, line, mask = 0
   * - SNOOP_RESP_DATA
     - 0x4
     - As SNOOP_RESP, with mask = sectors that carry data. Data frame
   * - LINK_RESET
     - 0x5
     - Both slots of every frame during a link reset, data zero

.. list-table:: Messages to the bridge
   :header-rows: 1
   :widths: 20 8 72

   * - Message
     - Type
     - Fields
   * - READ_DATA
     - 0x8
     - id = tracker entry of the READ, kind = the state granted, poison, line
       (not checked). Data frame
   * - WRITE_ACK
     - 0x9
     - credits = write credits returned, normally 1
   * - SNOOP
     - 0xA
     - id = snoop ID, 0 to 7, kind = SHARED, UNIQUE or CLEAN_INVALID, line
   * - ALIGN
     - 0xB
     - credits = write credits the bridge may hold. Alignment frame
   * - LINK_ERROR
     - 0xC
     - None

A received slot with any other type is ignored. The kind of a SNOOP_RESP is
SHARED when the CPU still holds a sector shared after the snoop, and
CLEAN_INVALID when it holds nothing. The bridge never answers UNIQUE, because
every snoop removes its ownership.

Worked example
--------------

The accelerator returns the line at address 0x3A_5F00_1280 for tracker entry
5 with kind UNIQUE. The line address is 0x74BE_0025, so line_low is 0x025
(bank 1, set 0x09) and line_high is 0x1D_2F80. Slot 0 holds READ_DATA
(0x001D_2F80_0002_5158), and slot 1 is empty. The line's byte i is i.

.. list-table:: READ_DATA frame
   :header-rows: 1
   :widths: 8 8 34 14 12 24

   * - Beat
     - Lane
     - Data
     - Sideband
     - Check
     - Carries
   * - 0
     - 0
     - 0x0706_0504_0302_0100
     - 0x58
     - 0x54
     - Slot 0 bits [7:0]
   * - 0
     - 1
     - 0x0F0E_0D0C_0B0A_0908
     - 0x51
     - 0xC7
     - Slot 0 bits [15:8]
   * - 0
     - 2
     - 0x1716_1514_1312_1110
     - 0x02
     - 0xAD
     - Slot 0 bits [23:16]
   * - 0
     - 3
     - 0x1F1E_1D1C_1B1A_1918
     - 0x00
     - 0x5F
     - Slot 0 bits [31:24]
   * - 1
     - 0
     - 0x2726_2524_2322_2120
     - 0x80
     - 0xB5
     - Slot 0 bits [39:32]
   * - 1
     - 1
     - 0x2F2E_2D2C_2B2A_2928
     - 0x2F
     - 0x3B
     - Slot 0 bits [47:40]
   * - 1
     - 2
     - 0x3736_3534_3332_3130
     - 0x1D
     - 0x09
     - Slot 0 bits [55:48]
   * - 1
     - 3
     - 0x3F3E_3D3C_3B3A_3938
     - 0x00
     - 0xAF
     - Slot 0 bits [63:56]
   * - 2
     - 0 to 3
     - Line bytes 64 to 95
     - 0x00
     - 0x99, 0x36, 0x5F, 0xF0
     - Sector 1, slot 1 empty
   * - 3
     - 0 to 3
     - Line bytes 96 to 127
     - 0x00
     - 0x69, 0xC6, 0xAF, 0x00
     - Sector 1, slot 1 empty

The next frame is a control frame that returns one write credit in slot 0
(WRITE_ACK, credits 1, slot value 0x0080_0000_0000_0009) and snoops line
0x74BE_1886 (address 0x3A_5F0C_4300, bank 2, set 0x21) as unique with snoop
ID 3 in slot 1 (SNOOP, slot value 0x001D_2F86_0008_60DA). Its data bits are
zero.

.. list-table:: Control frame with a SNOOP in slot 1
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Beat
     - Lane 0 side / check
     - Lane 1 side / check
     - Lane 2 side / check
     - Lane 3 side / check
   * - 0
     - 0x09 / 0x3C
     - 0x00 / 0x00
     - 0x00 / 0x00
     - 0x00 / 0x00
   * - 1
     - 0x00 / 0x00
     - 0x00 / 0x00
     - 0x80 / 0x73
     - 0x00 / 0x00
   * - 2
     - 0xDA / 0x4C
     - 0x60 / 0x03
     - 0x08 / 0x67
     - 0x00 / 0x00
   * - 3
     - 0x86 / 0x70
     - 0x2F / 0x52
     - 0x1D / 0x09
     - 0x00 / 0x00

In beat 2 the bridge has the SNOOP's type, kind, id, bank and set, and in
beat 3 the rest of its line.

Upstream messages
-----------------

A READ asks for the line in the kind given by the request table. The READ's
id is the tracker entry, and the matching READ_DATA returns that id. A READ
may be sent for a line the bridge already holds. The accelerator grants the
kind asked for, and the kind granted becomes the bridge's state for the line.

A WRITE carries the line with a mask of the sectors written. It never changes
the bridge's ownership of the line. Only a snoop removes it. A SNOOP_RESP or
SNOOP_RESP_DATA states what the bridge keeps after the snoop.

Write credits
-------------

The bridge sends a WRITE, from a CPU write or an eviction, only while it holds
a write credit. Its count is loaded from ALIGN, grows by the credits field of
each WRITE_ACK and drops by one for each WRITE sent. The accelerator returns
credits without waiting for any snoop response.

After a core or link reset the bridge sends no WRITE or SNOOP_RESP_DATA until
the ALIGN of the first aligned frame has loaded the count. This also holds for
a WRITE that was waiting when the reset started, which then takes its credit
from the new count, and waits for a WRITE_ACK if that count is 0.

Alignment
---------

The alignment frame carries ALIGN in slot 0 with slot 1 empty. Its beat 0
carries ``ALIGN_PATTERN`` (0xA5C3_0F96_5A3C_F069) in the data bits of every
lane, and its other data bits are zero.

While the link is aligning, the bridge looks at the head of each lane FIFO.
It first discards every head until all four lanes are receiving and two
cycles have passed with the pattern at no head. This keeps a lane that came
out of reset just after a pattern beat from waiting at a later frame's
pattern than the others. A lane whose head beat then carries exactly
``ALIGN_PATTERN`` with its check bits waits there, and any other lane
discards its head. A pattern beat with a bit in error is not taken, and the
next alignment frame serves. When all four heads show the pattern within two
cycles of the first, the lanes are aligned, and from then on the bridge reads
the four lanes together, four beats to a frame, starting with the alignment
frame. If they do not, the lanes are reset and the search starts again. This
restart is not counted in LINK_RESETS, because LINK_RESET frames go out all
the while. The four lanes must therefore deliver the beats of one frame
within about one core cycle of each other.

The ALIGN message of the first aligned frame loads the write credit count.
ALIGN messages after that one are ignored until the next link reset, because
the accelerator may still be repeating alignment frames while the bridge
already sends WRITEs against the first count. The credits field may be 0,
and the bridge then sends no WRITE until a WRITE_ACK returns credits. The
pattern is recognized by its bits alone, so a data beat equal to the pattern
beat seen during alignment would be taken for it.

Link reset and replay
---------------------

A link reset is a handshake that restarts the link without losing coherence
state. It is started by ``link_rst_n``, by an uncorrectable header beat or by
an overflow of any lane FIFO. The link also comes up through the same
sequence after ``core_rst_n``. A new trigger during a link reset starts it
again from the lane reset, and the link stays in reset while ``link_rst_n`` is
asserted.

1. The bridge finishes the frame it is sending, then sends any WRITE or
   SNOOP_RESP_DATA that its frame builder has already taken, and from then on
   sends only frames with LINK_RESET in both slots and zero data, back to
   back with the valid held high. Messages sent before the first LINK_RESET
   frame are delivered, and the accelerator has therefore seen every response
   sent before the reset.
2. The bridge resets both halves of every lane FIFO and discards everything
   received until alignment. Received messages of a frame in progress are
   lost, apart from those already delivered.
3. The accelerator, on seeing LINK_RESET, resets its link layer but not its
   coherence state. It cancels every read it has not answered, keeps its
   snoops, and sends alignment frames for as long as LINK_RESET frames
   arrive. Its ALIGN restates the total write credits the bridge may hold.
4. When the lanes are aligned the bridge stops sending LINK_RESET. It sends
   READ again for every tracker entry whose READ_DATA has not arrived, in any
   order, and the entry and its line stay as they were.
5. The accelerator sees the end of the LINK_RESET frames as a frame of
   another kind or a cycle with the valid low. It then stops sending
   alignment frames and sends SNOOP again for every snoop it has no response
   to, with the same snoop ID.

A lane whose ``rx_fclk`` is stopped stays in reset until the clock returns,
and the link stays down meanwhile. From release 1.3 the lane comes out of
reset after any clock restart, whatever its phase, so no second
``link_rst_n`` is needed. In releases 1.0 to 1.2 a restart after the lane
reset had ended could leave the link waiting for that lane until the next
reset, in about one phase in 16.

The bridge keeps its live snoops across the reset. A snoop whose response has
not been sent when the reset starts is marked as awaiting replay, and its
response is held until the replayed SNOOP with the same ID arrives. A SNOOP
that is still in the receive pipeline when the reset starts, and so arrives
while the link is down, is marked in the same way. A replayed
SNOOP that matches a live entry only clears that mark. A replayed SNOOP whose
ID is not live is a new snoop (its first copy was lost on the receive side).

For example, the bridge has READ for entries 4 and 7 outstanding and has
received SNOOP 2, whose CPU snoops are still out, when an uncorrectable header
arrives. READ_DATA for entry 4 is in flight and is lost. After alignment the
bridge sends READ for entries 4 and 7 again, and the accelerator, which
cancelled both, answers each once. The accelerator sends SNOOP 2 again, the
bridge clears its mark, and the single SNOOP_RESP for ID 2 follows once the
CPU has answered.

Link errors
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event on a receive beat
     - Outcome
   * - Corrected error on any lane
     - Data used as corrected, ERR_CORRECTED counts, and LANE_ERRORS sets
       the bit of each lane that was corrected
   * - Uncorrectable beat 2 or 3 of a READ_DATA frame
     - The line is poisoned, ERR_UNCORRECTABLE counts, no link reset
   * - Any other uncorrectable beat
     - A header error. ERR_UNCORRECTABLE and LINK_RESETS count and a link
       reset starts. A READ_DATA frame whose beat 0 or 1 fails is dropped
       whole and its READ is sent again after the reset
   * - Beat arriving while the lane FIFO (8 entries) and its 2-entry
       holding queue are both full
     - The beat is dropped, FIFO_OVERFLOWS and LINK_RESETS count, link reset
   * - LINK_ERROR received
     - Fatal, see below

An uncorrectable beat, poisoned or not, also sets the LANE_ERRORS bit of
each lane whose word was uncorrectable. These outcomes apply while the link
is up. Beats discarded during a link reset or alignment are neither checked
nor counted.

A poisoned line, whether poisoned by the accelerator (READ_DATA poison bit) or
by an uncorrectable data beat, is returned on CHI as CompData with RespErr
DERR and all poison bits set, for both sectors.

LINK_ERROR means the accelerator saw an uncorrectable error on a transmit
lane. It does not start a link reset. The bridge sets STATUS bit 2 and stops
granting REQ credits. Requests already accepted complete if they can, and RSP
and DAT credits and snoops continue. A request that the fabric sends
afterwards against a REQ credit granted earlier is accepted and completes like
the others. The state lasts until ``core_rst_n``.


Register port
=============

An access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
bridge performs the access in the core domain and raises ``reg_ack`` (with
``reg_rdata`` for a read), the master drops ``reg_req``, and the bridge drops
``reg_ack``. The master holds address and data stable while ``reg_req`` is
high and raises it again only after ``reg_ack`` has fallen. The access takes
a few ``reg_clk`` cycles and its latency is not fixed. ``reg_rdata`` is zero
after a write.

Registers are 32 bits wide at byte addresses that are multiples of 4. An
address that is not in the map, including one not a multiple of 4, reads as
zero and ignores writes. Bits not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 16 36

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x4354_4202
     - Identification, [7:0] register map revision
   * - 0x0004
     - NODE_IDS
     - RW
     - 0x0000_0110
     - [6:0] ``home_nid``, [14:8] ``cpu_nid``
   * - 0x0008
     - STATUS
     - RO
     - 0x0000_0000
     - [0] link up, [1] directory initialized, [2] fatal link error
   * - 0x000C
     - TRACKER
     - RO
     - ``TRACKER_ENTRIES``
     - Number of tracker entries
   * - 0x0010
     - ERR_CORRECTED
     - RO, write clears
     - 0
     - Receive beats with a corrected lane
   * - 0x0014
     - ERR_UNCORRECTABLE
     - RO, write clears
     - 0
     - Receive beats with an uncorrectable lane
   * - 0x0018
     - LINK_RESETS
     - RO, write clears
     - 0
     - Link resets started
   * - 0x001C
     - FIFO_OVERFLOWS
     - RO, write clears
     - 0
     - Lane FIFO overflows
   * - 0x0020
     - PROTOCOL_ERRORS
     - RO, write clears
     - 0
     - Unsupported CHI requests
   * - 0x0024
     - PARITY_ERRORS
     - RO, write clears
     - 0
     - Directory parity errors
   * - 0x0028
     - SCRATCH
     - RW
     - 0
     - Scratch
   * - 0x002C
     - LANE_ERRORS
     - RO, write 1 clears
     - 0
     - [3:0] corrected error on receive lane 0 to 3, [7:4] uncorrectable
       error on receive lane 0 to 3. From release 1.2

The counters count core-domain events, at most one a cycle, and saturate at
0xFFFF_FFFF. A beat here means the four lane words read together, so a beat
with errors on several lanes counts once. LINK_RESETS counts every start and
restart of a link reset, but not the bring-up after ``core_rst_n``. A write of
any data clears a counter, and an event in the clearing cycle is counted after
the clear, so none is lost. Software changes NODE_IDS only while the CHI port
is idle.

LANE_ERRORS tells which receive lane fails, so that software can retrain it or
map it out. It sees the beats that ERR_CORRECTED and ERR_UNCORRECTABLE count,
lane by lane. Bit N is set by a beat whose lane N word had a corrected error,
and bit 4+N by a beat whose lane N word was uncorrectable, so a beat with
errors on several lanes sets each of their bits. A bit stays set until
software writes a 1 to it. A write clears the bits whose write data is 1 and
leaves the others, and a bit that is set in the cycle of its clear stays set,
so no event is lost. Like every register, LANE_ERRORS is cleared by
``core_rst_n`` and kept through ``link_rst_n`` and ``reg_rst_n``.

The low byte of ID is the revision of the register map. It is 0x01 in releases
1.0 and 1.1 and 0x02 from release 1.2, which adds LANE_ERRORS, so software
reads ID before it uses LANE_ERRORS. In releases 1.0 and 1.1, 0x002C is
unmapped, reads as zero and ignores writes.


Resets
======

Each reset pin may be asserted at any time, asynchronously to every clock.
A two-flop synchronizer in the pin's domain clears its first flop at once, so
the domain reset falls at the next clock edge of the domain, and the
registers, which have synchronous resets, clear at the edge after. Under
``core_rst_n``, from that second edge on and until two edges after the pin is
released, no port accepts a transfer. The bridge then grants no CHI credit,
sends no CHI flit or transmit valid, raises no ``reg_ack`` and ignores lane
valids. Outputs launched at the first edge may still carry a transfer. The
CHI partner and the accelerator, reset with the bridge, ignore it, while a
``reg_ack`` raised there completes an access that the core finished before the
reset, with the read data from before the reset. Under ``reg_rst_n`` this holds
for the register port alone. Under ``link_rst_n`` the CHI port works on and
the transmit lanes send LINK_RESET frames back to back (see Link reset and
replay).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - Resets
     - Keeps, and what follows
   * - ``core_rst_n``
     - The whole bridge, including the tracker, directory, snoop and
       eviction tables, line buffer, both halves of every lane FIFO, link
       state and every register
     - The CHI partner and the accelerator are reset with it. After release
       the directory is cleared by a 256-cycle walk, then CHI credits start,
       and the link comes up through alignment. A register access pending
       when the pin falls gets its ``reg_ack`` either at the first
       ``reg_clk`` edge after it, with the values from before the reset, or
       after release, with the reset values. A write acknowledged at that first edge may be performed
       again after release, so the register then holds either the written
       value or its reset value
   * - ``link_rst_n``
     - The link, meaning both halves of every lane FIFO, alignment and
       transmit framing
     - All coherence state and registers. The link reset and replay follow,
       and the link stays in reset while the pin is asserted
   * - ``reg_rst_n``
     - The ``reg_clk`` side of the register port
     - Every register value. A pending access is dropped (the core side
       finishes it and discards the result). ``reg_ack`` stays low during and
       after the reset until a new ``reg_req``

Note that a write pending when ``reg_rst_n`` is asserted may or may not take
effect. A ``reg_req`` that is high in the first ``reg_clk`` cycle after the
synchronized release of ``reg_rst_n`` starts a new access. In ``scan_mode``
the reset pins drive the domain resets directly.


Where requests meet
===================

The tracker matches every request and snoop against the lines of its live
entries and eviction entries. The match and the tracker update complete in
one core cycle, so a request and a snoop to one line in consecutive cycles see
each other. When both arrive in the same cycle, the snoop is taken first and
the request is replayed. A waiting request is replayed until it can proceed,
and the order in which waiting requests to different lines proceed is free.

Requests against a live entry
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - New request
     - Outcome
   * - CPU read of the other sector, the entry's READ is UNIQUE
     - Joins the entry
   * - ReadShared of the other sector, the entry's READ is SHARED
     - Joins the entry
   * - ReadUnique or CleanUnique of the other sector, the entry's READ is
       SHARED
     - Waits until the entry is released
   * - CPU read while a snoop waits on the entry
     - Waits until the entry is released
   * - WriteBackFull of the other sector, the entry's WRITE from a
       WriteBackFull not yet launched
     - Merges into the entry, one WRITE with both sectors
   * - ReadNoSnp of the other sector, the entry made by a ReadNoSnp
     - Joins the entry
   * - WriteNoSnpFull of the other sector, the entry's WRITE from a
       WriteNoSnpFull not yet launched
     - Merges into the entry, one WRITE with both sectors
   * - Any other request to the line
     - Waits until the entry is released
   * - Evict
     - Takes no entry, waits until the line has no live entry
   * - Any request to a line under eviction
     - Waits until the eviction completes
   * - Any request to a line with a live upstream snoop
     - Waits until that snoop's response has been sent upstream

CPU requests join or merge only into an entry made by a CPU request, and
ReadNoSnp and WriteNoSnpFull, from any requester, only into an entry made by
the same opcode. A request of any kind to a line with a live upstream snoop
waits until the snoop's response has been sent upstream, so a READ for that
line always follows the snoop's response on the transmit lanes. The
accelerator still holds a READ that arrives while its own snoop for that line
is outstanding, until the snoop's response arrives.

For a merged write, both sectors' data flits may arrive in any order,
interleaved, and the WRITE is launched when all sectors in the entry have
their data and a write credit is held. A lone sector goes upstream with a one-
sector mask. A partner that arrives before the first WRITE is launched merges
into it, also while that WRITE waits for a write credit. The entry requests
its WRITE in the cycle after it sees a credit, and a partner that arrives in
that cycle waits and is tried again, so it goes as a second WRITE only if the
first one was launched.

Snoops against a live entry
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Entry matched by an upstream SNOOP
     - Outcome
   * - Read entry whose READ_DATA has not arrived
     - The snoop passes and is served at once
   * - Read entry whose READ_DATA has arrived
     - The snoop waits for the CompAck of each sector already served. No
       further sector joins the entry while it waits
   * - Write entry
     - The snoop waits until the entry's WRITE is launched
   * - Eviction entry
     - The snoop waits until the eviction completes, for a dirty victim until
       its WRITE is launched

A snoop that passes a read is ordered before that read. The CPU answers its
sector snoops from the state it had before the read, and the READ_DATA that
follows re-grants the line. Whether a line whose only directory state comes
from the passed read is a directory hit, and so whether sector snoops are
sent for it, is free. The CPU answers I for a sector whose read has no data
yet.

A snoop that waits for a write or an eviction is answered after the WRITE is
launched, so the accelerator always receives the WRITE before the response.
The directory entry of an evicted line is gone by then, so such a snoop is
answered as a miss. A snoop whose directory lookup misses is matched against
the eviction table once more in its compare cycle, and if its line has become
a victim meanwhile, it waits for that eviction too.

A snoop that meets a WriteBackFull which the bridge has not yet accepted is
served from the CPU's state. The CPU answers with its dirty data
(SnpRespData), and the CopyBackWrData that follows carries Resp I or SC, so no
upstream write is made for it.

Directory victims and evictions
-------------------------------

An allocation into a full set picks its victim among the ways whose line has
no live tracker entry or eviction entry. A tracker entry pins the way named by
its first directory answer. Until that answer its line may be in any way of
the set, so the entry leaves only the invalid ways of its set free to other
allocations. Invalid ways are taken first, then the pseudo-LRU choice among
the unpinned ways. If all four ways are pinned, or no way is invalid while
another entry of the set waits for its first answer, the allocation is
retried later from outside the bank queue, so it does not block other
operations on that bank. A write-back gets its first answer once its data is
in, and a WriteNoSnpFull entry gets none, so it holds its set in this way
until its WRITE is launched.

A closed set always opens again after a bounded wait. A read's first try goes
ahead of other directory operations, because its READ waits for the result,
but a retried allocation takes its turn with the rest, so every entry gets its
first answer. A write needs a line-buffer line, its data and a write credit,
and a ReadUnique whose allocation is being retried never holds the last free
line (see Shared resources).

A request that takes its tracker entry in the cycle in which its line is
chosen as a victim is overtaken by that eviction. A read then sends its READ,
and a write its CompDBIDResp, only after the eviction completes.

An eviction takes one of eight eviction entries and keeps the victim's line in
the match CAM. It sends SnpCleanInvalid to both sectors. If either sector is U
it holds a snoop data buffer line before the snoops go out, and the sectors
returned with data go upstream as a masked WRITE. The eviction completes when
that WRITE is launched, or when both responses are in if no data came back.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Who wins
   * - Tracker match, same cycle
     - The snoop. The request is replayed the next cycle
   * - Snoop data buffer (2 lines)
     - Held by an upstream snoop or eviction before its sector snoops when
       either sector is U. A snoop or eviction that finds both lines held
       waits, in an order that is free. CPU write data never uses it
   * - Line buffer macro group
     - The receive writer always wins. The CHI write mover and the two read
       movers wait one cycle when they need the same group, in an order that
       is free. The receive path never stalls
   * - Line buffer lines (32)
     - Taken by an upstream READ when it is sent and by a CPU write when its
       DBID is granted. A request that finds none waits. A ReadUnique or
       CleanUnique sends its READ before its allocation has succeeded, and
       until then it never takes the last free line, which is left to
       writes and to reads that have their directory answer
   * - Write credits
     - CPU writes and eviction writes launch in an order that is free, one
       credit each
   * - Directory bank queue (4 per bank)
     - When the request side and the snoop and eviction side both need the
       last free slot, the snoop and eviction side wins
   * - Transmit frames
     - The order between control messages and data messages is free, except
       that a snoop's response follows any WRITE it waited for
   * - Outbound CHI channels
     - The order of flits of different transactions is free. The two
       CompData flits of a sector go DataID 0 first, and flits of other
       transactions may come between them
