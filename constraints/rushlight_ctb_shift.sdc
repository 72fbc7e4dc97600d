# Rushlight-CTB scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}
set shift_period 10000

# Every clock pin runs at 100 MHz
create_clock -name core_clk -period $shift_period [get_ports core_clk]
foreach lane $lanes {
  create_generated_clock -name tx_fclk$lane -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk$lane]
}
foreach lane $lanes {
  create_clock -name rx_fclk$lane -period $shift_period [get_ports rx_fclk$lane]
}
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift: every scan flop takes SI, and the raw reset pins drive the domain resets
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains: one per receive lane, one for reg_clk, the rest on core_clk
set chain_clocks [dict create 0 rx_fclk0 1 rx_fclk1 2 rx_fclk2 3 rx_fclk3 4 reg_clk]
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock core_clk
  if {[dict exists $chain_clocks $chain]} {
    set clock [dict get $chain_clocks $chain]
  }
  set tester $outside($clock)
  set_input_delay {*}$tester -max 4500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$tester -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$tester -max 4500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$tester -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside(core_clk) -max 4500 [get_ports scan_en]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports scan_en]

# Functional ports keep the shift budget against the clock of their registers
set core_inputs [get_ports chi_* -filter "direction == input"]
set core_outputs [get_ports {chi_* tx_valid* tx_data* tx_check* tx_side*} -filter "direction == output"]
set_input_delay {*}$outside(core_clk) -max 4500 $core_inputs
set_input_delay {*}$outside(core_clk) -min 0 $core_inputs
set_output_delay {*}$outside(core_clk) -max 4500 $core_outputs
set_output_delay {*}$outside(core_clk) -min 0 $core_outputs
foreach lane $lanes {
  set lane_inputs [get_ports [list rx_valid$lane rx_data$lane* rx_check$lane* rx_side$lane*]]
  set_input_delay {*}$outside(rx_fclk$lane) -max 4500 $lane_inputs
  set_input_delay {*}$outside(rx_fclk$lane) -min 0 $lane_inputs
}
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside(reg_clk) -max 4500 $reg_inputs
set_input_delay {*}$outside(reg_clk) -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside(reg_clk) -max 4500 $reg_outputs
set_output_delay {*}$outside(reg_clk) -min 0 $reg_outputs

# Resets stay asynchronous pins in shift too: they feed the synchronizers' clears and, through the
# bypass, the synchronous resets of every domain, so they are bounded besides their budget.
set_input_delay {*}$outside(core_clk) -max 4500 [get_ports {core_rst_n link_rst_n}]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports {core_rst_n link_rst_n}]
set_input_delay {*}$outside(reg_clk) -max 4500 [get_ports reg_rst_n]
set_input_delay {*}$outside(reg_clk) -min 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 9000 -from [get_ports {core_rst_n link_rst_n reg_rst_n}]
# The pins change only while the clocks are stopped, so they have no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n link_rst_n reg_rst_n}]

# Functional crossings keep the bounds of the functional mode, one command each way for the four
# lanes as there. Shift paths never cross clocks.
set lane_clocks [get_clocks {rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}]
set_max_delay -ignore_clock_latency 500 -from $lane_clocks -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 500 -from [get_clocks core_clk] -to $lane_clocks
set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks
set_max_delay -ignore_clock_latency 1066.67 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1066.67 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
