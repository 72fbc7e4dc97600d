# Synthesis of rushlight_ctb with gatesyn: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries at the slow corner: LVT first, then SLVT, RVT only for the cells that the RTL instantiates,
# macros last
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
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
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Cells kept out: the platform's congestion list, scan flops and clock gates (placed by RTL or by the
# scan swap), DFFHQx4, which has no scan twin, latches, and RVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R}

# SLVT only where LVT cannot meet the clock
set_layout_estimate -figures {leak_price 0.5}

set_thread_count 8

# Registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/rushlight_ctb.v
