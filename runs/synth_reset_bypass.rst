Synthesis: reset pins timed through the scan bypass
===================================================

The first synthesis of the complete RTL (run synth-1) gave 82,576 cells, 22,527 of them registers, and
20,118 um2 with the SRAMs, but its layout estimate missed core_clk by 443 ps and called the clock out of
reach, so the netlist was built for the period that it could reach instead.

The estimate's worst path started at ``core_rst_n``, with its 4.5 ns input delay, and ran through the
scan-mode reset bypass into the synchronous reset of an arbiter register (slack -179.5 ps in the
estimate). In functional mode ``scan_mode`` is held low, so that path does not exist, but synthesis does
not carry the case analysis through the bypass multiplexer. Because one path was out of reach, the
whole clock was built for what was reachable.

The synthesis script now leaves the three reset pins untimed, for synthesis only; layout and sign-off
still read the constraints as written. Run synth-2 met the estimate.

==========  ==========  =============  ==========  ==================================
run         cells       registers      area um2    estimate at core_clk
==========  ==========  =============  ==========  ==================================
synth-1     82,576      22,527         20,118.2    missed by 443 ps, clock out of reach
synth-2     82,298      22,535         20,057.0    met with 5 ps
==========  ==========  =============  ==========  ==================================

The estimate uses ideal clocks and wires by fan-out. The tracker's deep paths (entry state to the
upstream message and CHI response flits, 28 levels) remain the latest ones and are watched at placement.
The cell count is 1.5 times the plan's 56,000 synthesized cells, which the size limit still allows
(104,000 placed cells), but it leaves no room to reach 52,000 placed cells by ``TRACKER_ENTRIES`` alone.
