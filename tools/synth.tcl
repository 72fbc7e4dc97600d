# Synthesis of rushlight_ctb with gatesyn: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries at the slow corner: LVT first, then SLVT,
# macros last
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Cells kept out: the platform's congestion list, scan flops (placed by the scan swap), every clock gate
# but the LVT ICGx1 that gating below infers, DFFHQx4, which has no scan twin, and latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL DFFHQx4* DFFLQ* DHL* DLL*}

# SLVT only where LVT cannot meet the clock
set_layout_estimate -figures {leak_price 0.5}

# SYNTH_THREADS overrides the thread count; the netlist is the same at any count
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register enables become clock gates where at least 8 bits share one, up to 32 behind a gate; the
# layout sizes each gate for its load before the clock tree and ties its SE pin to scan_en
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 32

# Unit statistics (SYNTH_UNITS=1): the whole design is optimized as one, and its cells are then grouped
# into the modules they came from, so that a flat netlist names each cell after its module's path.
# The netlist is for counting only; layout reads the plain run's.
set units_run [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$units_run} {
  set_keep_hierarchy -all -across
}

read_rtl -top rushlight_ctb {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# The launch flops drive the transmit pins straight, and the forwarded clock's tree is unknown before
# layout, so synthesis would take the pin window for a miss and slow the whole clock down.
set_false_path -to [get_ports {tx_valid* tx_data* tx_check* tx_side*}]

# Synthesis keeps the scan-mode reset bypass timed though scan_mode is held low, which would put the
# reset pins' 4.5 ns budget in front of every synchronous reset. Layout times them as the SDC says.
set_false_path -from [get_ports {core_rst_n link_rst_n reg_rst_n}]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
if {$units_run} {
  write_netlist -flat -paths $out_dir/rushlight_ctb_units.v
} else {
  report_checks -path_count 20 > $out_dir/paths.txt
  write_register_record $out_dir/registers.tsv
  write_hints $out_dir/hints
  write_netlist $out_dir/rushlight_ctb.v
}
