Target report: every lane listed, and bad inputs for the layout checks
======================================================================

Run report-1 is ``make reports`` and ``make check-cases-layout`` on the routed layout of route-6, which
gives the same figures as route-5.

The report used to list each transmit lane's least and most skew from pin arrivals, late data against
the late forwarded clock and early against early, and only the spread of the four ``tx_fclk`` pins. That
pairing leaves out the 5% derate on the part of the path that data and clock do not share (launch
flop and output buffers against the forwarding inverter and its buffer). The skew of each pin is now
taken from the timer's own setup and hold checks of its pin window, with the clock uncertainty set to
zero and the output delay taken back out, so the derates apply and the shared tree counts once. For
``tx_data0[5]`` at SS the setup check reads, in part::

    42.87  280.08 ^ clkbuf_tx_lane0/Y (BUFx12f_ASAP7_75t_L)
     1.02  432.48 v tx_data0[5] (out)
    32.52  778.48 v clkbuf_tx_lane0/Y (BUFx12f_ASAP7_75t_L)
     0.73  816.68 ^ tx_fclk0 (out)
   -32.00  784.68   clock uncertainty
    43.07  827.75   clock reconvergence pessimism
  -350.00  477.75   output external delay
            45.27   slack (MET)

The data pin changes 432.48 ps after the launch edge. With the pessimism removed, the clock pin rises
816.68 + 43.07 - 533.33 = 326.42 ps after its ideal edge, so the skew is 106.1 ps (533.33 - 350 - 32 -
45.27 from the slack). The old pairing gave 100.0 ps for this pin. Each lane now names its earliest and
its latest pin, and each ``tx_fclk`` pin has a row of its own, held within 100 ps of the earliest of the
four. The other rows read as before. The insertion rows count from the ideal edge at the clock pin, so
they include the modelled driving cell (4.7 ps at SS), which the script's comment had said was left out.

================================================  ======================  ======================
transmit data-to-clock skew, all four lanes        SS                      FF
================================================  ======================  ======================
arrival pairs (old script)                         +80.1 to +106.7 ps      +40.7 to +52.4 ps
pin checks (report-1)                              +74.1 to +112.4 ps      +36.2 to +57.0 ps
================================================  ======================  ======================

Every row of both tables passes. The forwarded clocks arrive 329.3 to 333.6 ps after core_clk's
falling edge at SS and 212.1 to 216.1 ps at FF.

Each case file in ``tests/cases`` is sourced after the layout is read and changes it in memory only.
The target cases run at SS and give the report a wire delay that a detour would give. The floorplan
cases edit the placed design as read.

=============================  ==========================================  =======================================
case                           bad input                                   result
=============================  ==========================================  =======================================
targets_tx_data_late           200 ps on the wire to ``tx_data2[17]``      tx2 latest skew 318.1 ps, MISS
targets_tx_fclk_late           150 ps on the wire to ``tx_fclk1``          tx_fclk1 486.0 ps against at most
                                                                           432.2, spread 153.8 ps, MISS
targets_rx_capture_spread      40 ps on the clock wire to one capture      rx1 capture spread 41.7 ps, MISS
                               flop of receive lane 1
targets_gray_pointer_skew      600 ps into bit 1 of lane 2's write         rx2 write pointer skew 671.7 ps, MISS
                               pointer synchronizer
floorplan_chi_pin_east         ``chi_rxdat_flit[100]`` on the east edge    ``pin chi_rxdat_flit[100] is on the
                                                                           east edge on M6``
floorplan_scan_chain_broken    the SI pin of                               chain 10 does not end in its gate,
                               ``u_coherence.u_tracker.allocate_held``     235 flops on no chain, chains of 346
                               left open                                   to 581 flops
=============================  ==========================================  =======================================

Each case failed with its expected message. The target cases missed no other row, and the broken chain
also failed the balance of the core_clk chains, since its chain came out short. In the late forwarded
clock case, lane 1's skew moved to -79.2 and -29.9 ps and stayed within its limit, so the report follows
the clock as well as the data.

Not covered by a case: the FF table, a transmit pin too early (the hold side), core_clk insertion and
skew (which share their code with the receive rows), the SLVT share, and the floorplan rules other
than pin edges and chain tracing. The chain length limit was seen to fail on a real layout in run
place-3.
