Power grid: vias from M6 to the M8 and M9 mesh
==============================================

The grid was first written as M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh, with one
connection from M6 straight to M8 (run grid-1, on the first floorplan of the full RTL). pdngen built
no stacked via through M7, so on each supply net the whole core grid, with 6,076 cell pins, and all
twelve SRAMs were cut off from the M9 pins, and the grid step stopped because it could not repair the
channels.

Sparse M7 straps (0.544 um wide, 21.6 um pitch, under the M8 straps) now carry the via stack, with a
cut pitch of 0.078 um between M6 and M7 and of 0.114 um between M8 and M9, as the kit's via spacing
rules need above M6. M7 stays a signal layer between these straps.

======  ==========================  ===================================================
run     M6 to M8                    result
======  ==========================  ===================================================
grid-1  one connection, no M7       stopped, VDD and VSS cut off from their M9 pins
grid-2  M7 straps, three steps      connected: 360 V6, 180 V7 and 180 V8 via arrays
======  ==========================  ===================================================

Not checked yet: static IR drop and the deck's via rules on the routed grid.

Static drop at sign-off
-----------------------

Sign-off's first whole run (signoff-2) measured the drop on the workload's power (102.7 mW at TT, the
SRAMs at the specification's 2.6 and 1.4 mW), with each net fed over its M9 pin shapes::

  fail drop/VDD: 5.7811 % (at most 3), 40.5 mV at u_line_buffer.g_group[1].g_macro[0].u_sram.u_macro
  fail drop/VSS: 5.1141 % (at most 3), 35.8 mV at u_line_buffer.g_group[1].g_macro[0].u_sram.u_macro

The average drop was only 4.3 mV. The worst points were the line-buffer SRAMs and the cells in the
channels between them at the south edge. Sign-off's current map showed the SRAM row's current
funnelling into one M7 strap in 21.6 um, with 6.3 mA through a single M6-to-M7 via array and 6.9 mA
along the M7 strap above it. M7, M8 and M9 now run at the M6 pitch of 10.8 um, which doubles the via
stacks from M6 and halves the length of M6 that the current travels.

=======  ===========================  ==============  ==============  ==================
run      M7, M8, M9 pitch             VDD drop        VSS drop        routed setup (SS)
=======  ===========================  ==============  ==============  ==================
route-3  21.6 um                      5.78 %          5.11 %          +49.3 ps
exp-1    10.8 um                      2.86 %          2.59 %          +27.4 ps
=======  ===========================  ==============  ==============  ==================

The denser M7 takes signal tracks, which cost about 22 ps of setup slack at the routed ECO. The block
now uses nearly all of the 3% limit, so the grid that feeds its M9 pins must add almost nothing.
