Synthesis: inferred clock gates and the tracker size
====================================================

The design stood at about 80,500 synthesized and 94,000 placed cells against the specification's
estimate of 52,000 placed cells. Synthesis now turns register enables into clock gates of the LVT
ICGx1 cell, at least 8 bits to an enable and at most 32 behind one gate. That cell is no longer
barred from synthesis, while every other clock gate still is. The gates come out of synthesis with
SE tied low, and the scan swap joins every SE to ``scan_en``, so the chains shift through them. The
floorplan check now also fails a clock gate whose test enable is not on the ``scan_en`` tree. Before
the tree is built, the inferred gates are sized by load (ICGx2 above 8 flops, ICGx3 above 16).

All four synthesis runs below read the same copy of the RTL (run synth-4 is the same script with
gating off):

=======  ===========================  ======  =========  ===========  ========  ===================
run      setting                      cells   registers  area um2     gates     AO32x1 (LVT)
=======  ===========================  ======  =========  ===========  ========  ===================
synth-4  no inferred gating           82,182  23,906     20,384.3     224       9,292
synth-5  8 to 32 bits a gate          80,224  23,906     20,117.6     306       8,683
synth-6  4 to 32 bits a gate          80,358  23,906     20,108.7     315       8,913
synth-7  as synth-5, 24 entries       72,212  22,866     19,173.8     282       7,493
=======  ===========================  ======  =========  ===========  ========  ===================

Gating saves 1,958 cells (2.4%) and 267 um2 (1.3%), far less than the 10,500 AO32 cells suggested.
Synthesis reports::

  Note: [SEQ-011] module rushlight_ctb: 82 clock gates for 2068 bits, of which 0 keep a multiplexer;
  no gate for 56 bits in small sets and 0 with a late or untimed enable

A trace of the synth-5 netlist shows why. Of its 23,906 registers, 16,631 already sit behind the
RTL's own clock gates, and only 4,771 are written as enable registers, of which 2,068 have enables
shared by 8 bits or more. Of the 4,968 AO32 cells that drive a flop's D pin, 1,887 hold the flop's own
value (an enable) and 3,081 choose between two sources (the line-buffer reader queues, the directory
queues and the receive output words, all behind RTL gates already). The other 3,700 AO32 cells are
logic. Lowering the threshold to 4 bits (synth-6) gated 55 more bits and cost cells, so synth-5's
setting stands. The equivalence proof of the placed netlist passes with the gates read as enables
(``clock_gates: as_enables``, with the synthesis hints)::

  Verdict: EQUIVALENT (exit 0): ... clock_gates: as_enables (a library clock gate may stand for the
  enable of its flip-flops); boxes, compared at their pins alone: 12

``TRACKER_ENTRIES`` stays at 32. Each entry costs about 1,000 synthesized cells and 130 registers
(synth-7 against synth-5), two and a half times the plan's 400, so even 24 entries leave about 72,000
synthesized cells, far above 52,000. With the 128-cycle upstream round trip, 24 entries would carry
one line every 128 / 24 = 5.3 core cycles, a third under the read throughput goal of one line every
four cycles. Function ranks above size in the requirements, so the size estimate is missed and the
design stays within the specification's ceiling of 104,000 placed cells.

Not checked here: the simulator's shift test through the inferred gates, and power.
