# Rushlight-CTB functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# core_clk
set core_period 1066.67
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Forwarded transmit clocks, core_clk inverted at each lane
foreach lane $lanes {
  create_generated_clock -name tx_fclk$lane -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk$lane]
  set_clock_uncertainty -setup 32 [get_clocks tx_fclk$lane]
  set_clock_uncertainty -hold 10 [get_clocks tx_fclk$lane]
}

# Receive lane clocks
foreach lane $lanes {
  create_clock -name rx_fclk$lane -period 1000 [get_ports rx_fclk$lane]
  set_clock_uncertainty -setup 30 [get_clocks rx_fclk$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_fclk$lane]
}

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical-corner views only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Port budgets count from each clock's mean arrival at its registers
foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 reg_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

# CHI port, west edge
set chi_inputs [get_ports chi_* -filter "direction == input"]
set chi_outputs [get_ports chi_* -filter "direction == output"]
set fabric $outside(core_clk)
set_input_delay {*}$fabric -max 450 $chi_inputs
set_input_delay {*}$fabric -min 0 $chi_inputs
set_output_delay {*}$fabric -max 450 $chi_outputs
set_output_delay {*}$fabric -min 0 $chi_outputs

# Receive lanes, east edge: data valid from 200 ps before to 200 ps after each rising edge at the pins
foreach lane $lanes {
  set lane_inputs [get_ports [list rx_valid$lane rx_data$lane* rx_check$lane* rx_side$lane*]]
  set_input_delay -clock rx_fclk$lane -max 800 $lane_inputs
  set_input_delay -clock rx_fclk$lane -min 200 $lane_inputs
}

# Transmit lanes, east edge: valid 350 ps either side of each rising edge of the forwarded clock at the pins
foreach lane $lanes {
  set lane_outputs [get_ports [list tx_valid$lane tx_data$lane* tx_check$lane* tx_side$lane*]]
  set_output_delay -clock tx_fclk$lane -max 350 $lane_outputs
  set_output_delay -clock tx_fclk$lane -min -350 $lane_outputs
}

# Register port, south edge
set config $outside(reg_clk)
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$config -max 4500 $reg_inputs
set_input_delay {*}$config -min 0 $reg_inputs
set_output_delay {*}$config -max 4500 $reg_outputs
set_output_delay {*}$config -min 0 $reg_outputs

# Scan outputs are held low by scan_mode here; they keep the shift budget.
set_output_delay {*}$outside(core_clk) -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside(core_clk) -min 0 [get_ports scan_out*]

# Scan inputs reach only the scan flops' SI pins, which are ignored while scan_en is low, but the kit
# times SI regardless. They keep the shift budget against their chain's clock, and a bound of one core
# period past it takes the place of the functional clocks' period.
set chain_clocks [dict create 0 rx_fclk0 1 rx_fclk1 2 rx_fclk2 3 rx_fclk3 4 reg_clk]
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {[dict exists $chain_clocks $chain] ? [dict get $chain_clocks $chain] : "core_clk"}]
  set tester $outside($clock)
  set_input_delay {*}$tester -max 4500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$tester -min 0 [get_ports "scan_in\[$chain\]"]
}
set_max_delay -ignore_clock_latency [expr {4500 + $core_period}] -from [get_ports scan_in*]
# Hold is kept, although SI is ignored here: it is the same edge-to-edge check as in shift, and only
# this mode is repaired during layout

# Asynchronous resets, asserted at once and released through the synchronizer of their domain. They
# keep the register port's budget against their domain's clock, bounded one core period past it.
set core_resets [get_ports {core_rst_n link_rst_n}]
set_input_delay {*}$outside(core_clk) -max 4500 $core_resets
set_input_delay {*}$outside(core_clk) -min 0 $core_resets
set_input_delay {*}$outside(reg_clk) -max 4500 [get_ports reg_rst_n]
set_input_delay {*}$outside(reg_clk) -min 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency [expr {4500 + $core_period}] -from [get_ports {core_rst_n link_rst_n reg_rst_n}]
# Release is synchronized, so the pins have no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n link_rst_n reg_rst_n}]

# Lane FIFO crossings. The Gray pointers, the write-reset handshake and the storage read by the core
# all cross through two-flop synchronizers or as data qualified by them. The 500 ps bound keeps the
# Gray pointer bits within 500 ps of each other, and hold is meaningless between unrelated clocks. One
# command each way covers the four lanes, so that every core_clk path carries one exception state
# for them rather than one for each lane.
set lane_clocks [get_clocks {rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}]
set_max_delay -ignore_clock_latency 500 -from $lane_clocks -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 500 -from [get_clocks core_clk] -to $lane_clocks
set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks

# Register port crossing. Request and acknowledge pass through synchronizers, and address, write data
# and read data are held stable while they do, so one core period bounds every path both ways.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
