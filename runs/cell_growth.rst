Cell growth from synthesis to routing
=====================================

The block was built from commit ad0d982 with ``make final gds`` (run route-6). Its figures are those of
route-5: 99,186 cells besides taps and fill, 16,515.2 um2, +16.6 ps setup and +7.6 ps hold after the
ECO. A second build in a separate folder, of that commit with this change's synthesis script, gave
the same synthesized netlist and a byte-identical final DEF. ``make cell-kinds`` compared the final
database with the synthesized netlist (81,448 standard cells, the same counts as synth-10) and sorted every cell by kind. The table below is condensed from
``runs/cell_kinds.txt``, which ``scripts/cell_kinds.tcl`` generates. The script stops on a new cell
that fits no kind, and it did so once in this run, on the four forwarding inverters, which layout had
renamed with a number. They now count as kept cells. ``scripts/unit_size.tcl``, which counts the
synthesized cells by unit for the specification (run synth-11), stops likewise on a cell that it can
give no unit, and did so on a copy of its netlist with one unconnected inverter added.

=================================================  =======  =========
kind                                                 cells   area um2
=================================================  =======  =========
Synthesized                                         81,448   12,951.9
Buffers and inverters removed by repair               -882      -64.8
Logic removed where repair rebuilt cones              -557      -57.2
Shared tie cells replaced by one per load               -2       -0.1
Port buffers                                        +1,327     +126.0
Scan port buffers and output gates                    +120       +9.7
Tie cells, one per load                               +212       +9.3
Tie cells left without a load                          +82       +3.6
Clock tree buffers                                  +1,658     +319.9
Own clock leaf buffers (SRAMs, lanes)                 +180      +47.5
Slew, capacitance and fanout repair                   +158      +15.1
Setup repair buffers and inverters                  +6,617     +602.5
Logic rebuilt by setup repair                         +834      +83.8
Hold buffers                                        +7,991     +668.0
Routed database                                     99,186   16,515.2
Growth                                             +17,738   +3,563.3
=================================================  =======  =========

Of the synthesized cells that stayed, 23,959 flip-flops became scan flip-flops, 134 clock gates were
sized for their loads, 2,533 cells changed drive strength and 1,793 changed threshold voltage only. The
area growth includes these changes. Not counted as placed cells are 6,184 taps and end caps and 116,834
filler and decap cells.

The plan expected 6,000 to 10,000 more cells from layout:

=============================  ==========================================  ==============================
kind                           plan                                        routed (route-6)
=============================  ==========================================  ==============================
hold buffers                   on the 1,688 SRAM inputs, about 55 ps each  7,991, of which 1,358 at SRAMs
port buffers                   one at each of about 1,800 switching ports  1,327, and 80 on the scan ports
clock trees                    counted, no figure                          1,838 buffers
setup and design-rule repair   none                                        +6,170 net
total                          6,000 to 10,000                             17,738
=============================  ==========================================  ==============================

Hold buffers
------------

Hold buffers are the largest kind, 45% of the growth. ``make cell-kinds`` follows each one through
the buffers and logic behind it to the pins that it pads:

====================================  =======
pins padded                           buffers
====================================  =======
scan inputs (SI) of chain flops         3,144
receive lane data inputs                2,088
SRAM inputs                             1,358
other data inputs                       1,021
transmit lane outputs                     324
several kinds at once                      56
====================================  =======

To find why, we read the worst hold path through the first buffer of each of the 4,994 buffer chains
with ``report_checks -path_delay min`` on the final database and its extracted parasitics, one corner
to a session, as sign-off does. Every one of them is worst at the fast corner. Medians by kind:

====================================  ============  ================  =============
pins padded                           clock skew    buffer delay      slack after
====================================  ============  ================  =============
scan inputs                           24 to 26 ps   13 to 22 ps       18 to 23 ps
receive lane data inputs (rx_fclk)    43 to 50 ps   36 to 41 ps       26 to 29 ps
SRAM inputs                           37 to 43 ps   34 to 44 ps       29 to 34 ps
core_clk data inputs                  27 to 33 ps   10 to 20 ps       20 to 27 ps
CHI inputs                            30 to 34 ps   19 to 52 ps       18 to 26 ps
transmit outputs                      none          14 ps             about 200 ps
====================================  ============  ================  =============

The skew is the capture clock's arrival less the launch clock's. The causes, by kind:

* Scan inputs. A scan input is fed straight from the previous flop's QN, so its path is only the
  clock-to-output delay, 32 to 35 ps at FF. The reorder by leaf keeps most neighbours on one leaf, but
  about 2,500 of the 23,959 links cross to another leaf or gated branch, whose clock comes about 25 ps
  later. With 10 ps of hold uncertainty, 6 to 7 ps of hold time, about 8 ps of reconvergence credit
  and the flow's 5 ps margin, such a link is a few picoseconds short, and one BUFx2 (11 to 14 ps)
  closes it. A sample::

    33.1  190.4 v u_chi_link.u_rxdat.u_queue.g_entry[1].entry_data[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    13.4  203.8 v hold17116/Y (BUFx2_ASAP7_75t_L)
     9.8  213.7 v hold17117/Y (BUFx2_ASAP7_75t_L)
     0.0  213.7 v u_rx_link.msg[59]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     ...
     2.4  189.9 ^ u_rx_link.msg[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    10.0  199.9   clock uncertainty
    -8.2  191.7   clock reconvergence pessimism
     6.9  198.6   library hold time
            15.1   slack (MET)

* Receive lanes. The capture flops hang on one buffer driven straight from the lane's clock pin, which
  keeps their insertion under the specification's 120 ps, and are clocked at about 30 ps. The FIFO
  storage and holding queue behind the lane's clock gates are clocked at 80 to 90 ps. Every
  capture-to-storage path then needs 40 to 50 ps of padding, about three buffers, on about 900 paths.
  This is a quarter of all hold buffers, and the price of the lane clocking that the clock tree script
  chose::

    2.9   29.9 ^ g_rx_lane[1].u_rx_lane.capture_word[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   33.9   63.8 ^ g_rx_lane[1].u_rx_lane.capture_word[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   11.4   75.2 ^ hold16697/Y (BUFx2_ASAP7_75t_L)
    ...   (four more hold buffers and two gates)
    3.3  156.4 v g_rx_lane[1].u_rx_lane.g_entry[7].entry_word[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    ...
    2.6   89.7 ^ g_rx_lane[1].u_rx_lane.g_entry[7].entry_word[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           54.0   slack (MET)

* SRAM inputs. The SRAMs ask 50 ps of hold in their typical-only views, and their clock comes 37 to
  43 ps after the launching flops'. Only 459 of the 1,688 inputs needed buffers, three on average, and
  the other 1,229 met hold without them. The plan had expected about four on every input.
* Transmit outputs. Each of the 324 transmit outputs got one buffer in the first hold pass of the
  repair after global routing, a pass that added exactly 324 buffers and left the worst hold slack
  where it was. These paths had 181 ps of hold slack before that repair (clock tree database,
  placement parasitics) and have 207 ps in the final layout (``tx_data2[25]``). We did not find what
  the repair saw there.

The buffers also overshoot. With each chain's own buffer delay taken off its path, 4,277 buffers sit
on paths that would fail hold, 1,250 on paths that would meet hold but not the 5 ps margin, and 2,464
(31%, the 324 transmit outputs among them) on paths that would meet the margin without them. The same
reading of the clock tree stage's database on placement parasitics gives nearly the same margins
(medians within 1.3 ps for every kind present then), so this is not an estimate that routing later improved. The
repair works in steps of one buffer, 11 to 14 ps at FF, where most paths are short by 2 or 3 ps, and
it also pads endpoints that meet the margin narrowly, which the median slack of 18 to 34 ps after
repair shows.

Setup repair buffers
--------------------

The 6,617 setup repair buffers and inverters (``rebuffer*``) sit on 3,126 nets. 6,437 of them were
already there after global placement, whose timing-driven passes keep the buffering of their last
design repair. The fanout trees take about half: ``scan_en`` alone has 521 cells over 23,273 pins, 72
nets of more than 128 sinks take 1,490 and 536 nets of 33 to 128 sinks take 1,493. Synthesis leaves
the buffering of 56 nets that drive many register pins to layout. The other 3,634 buffer ordinary nets of up to 32 sinks. The repair also
rebuilt logic cones, which removed 557 synthesized cells and added 834 new ones.

Other findings
--------------

* 82 tie cells have no load. The tie repair in the floorplan step gives each inferred clock gate's SE
  pin a tie cell, and the scan swap that follows moves SE to ``scan_en`` and leaves the tie in place.
* Of the 756 input buffers inserted at placement, 246 were later removed by repair, so 510 remain,
  with 817 output buffers.
* The picture (``make picture``) colours each cell by the unit whose registers it feeds, and shows that
  the west band is mostly coherence core and tracker logic, with the CHI link layer's cells at the
  north-west corner and spread along the north edge east of the directory, not in the 25 um west band
  that the floorplan plans.

Not tried and not checked
-------------------------

Nothing in the flow was changed, so there is no layout to compare. The hold readings above come from
sessions of our own on the final database (4,994 paths at each corner, one corner to a session) and are
not a make target. The margins "without their buffers" only subtract each chain's delay and ignore the
change in load and slew. Fixes that could cut cells, none of them tried: a hold margin that stops the
padding of endpoints that already meet hold, removing the surplus buffers by ECO, the transmit output
buffers first, clocking the receive lanes' storage closer to the capture flops, and removing the 82
unloaded tie cells in the scan swap. The unit of cells without a unit in their name, in the picture
and in the size table, comes from connectivity and is an attribution, not a fact of the netlist.
