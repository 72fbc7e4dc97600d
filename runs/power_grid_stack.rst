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
