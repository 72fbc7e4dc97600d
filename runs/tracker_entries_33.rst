Read throughput and 33 tracker entries
======================================

The workload's read figure was 4.121 cycles per line against the specification's 4.0 (bench runs of
commits 750982f to 5f9b567), the same with and without directory evictions (4.124 over lines 256 to
1024, 4.120 over 1024 to 2000), so the loss was steady: one line slot in 33.

Cause. The CHI DAT channel was idle only when no data was ready (124 idle cycles in 4,200, all lost
slots), DAT credits never ran out and the line-buffer readers never collided. The read phase is bound
by the tracker. Over lines 512 to 1536 an entry went from one allocation to the next in 131.9 cycles
on average:

======================================================  ======
step                                                    cycles
======================================================  ======
allocation to READ grant (directory, result, line)      7
READ grant to READ taken by the transmit link           1
READ taken to READ_DATA parsed (link and accelerator)   105.9
READ_DATA to the two CompData grants                    2
to the last DAT flit of sector 1                        5
to the CompAck of sector 1                              8
CompAck to the next allocation of the entry             2.9
======================================================  ======

The accelerator sends frames on a four-cycle grid, so every loop over 128 cycles costs a whole line
slot.

Fixes. An entry is free in the cycle it ends, and its next use waits for its line to come back; a
request that cannot proceed is looked up again at once instead of every other cycle; CompAck skips
the RSP head register; and a read's first directory operation goes ahead of the second operation of
a joined sector, which had made 94% of READs wait a cycle at the transmit link. The slowest loop was
then 129 cycles, since an entry is allocated again only at the edge after its release. Taking the line
with the directory result saved one more cycle, but also took the idle round trip to 127 cycles, below
the 128 that the specification's figure stands on, so it was not kept.

With 32 entries, 32 x 4 = 128 cycles leaves no room for that edge. ``TRACKER_ENTRIES`` is now 33,
within the 24 to 48 that the requirements accept, and covers loops of up to 132 cycles.

==================================  ==========  =====  =====  =====  =======
RTL                                 round trip  read   write  mixed  snoop
==================================  ==========  =====  =====  =====  =======
32 entries (5f9b567)                128         4.121  4.000  8.096  7
32 entries, shorter loop            128         4.029  4.000  8.051  7
32 entries, line with the result    127         4.000  4.000  8.087  7
33 entries, shorter loop (5aac471)  128         4.000  4.000  8.104  7
==================================  ==========  =====  =====  =====  =======

Synthesis: 80,176 cells (23,912 registers) at 32 entries, 81,460 (24,075 registers) at 33. The routed
ECO on the new RTL with the denser grid (exp-2) ends at +25.5 ps setup and +5.7 ps hold. Not run: the
24 and 48 entry sizes beyond elaboration and the reset check (``make tracker-sizes``).
