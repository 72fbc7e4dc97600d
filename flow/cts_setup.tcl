# Before the clock tree: clock wires estimated on M5, and the SRAM clock pins taken off core_clk so that
# the tree builder does not give them a macro tree of their own. They join the register tree afterwards.

set_wire_rc -clock -layer M5

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# The receive lanes' storage and head clock gates drive 80 flops each: the strongest gate lets the tree
# leave out the buffer levels behind them, which set the lanes' insertion
set db [ord::get_db]
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]] && [string first "g_rx_lane" [$inst getName]] == 0} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "Clock tree: $resized receive-lane clock gates sized up to ICGx5"

# Clock gates that synthesis inferred drive up to 32 flops: sized by load, so that the tree needs no
# buffer level behind the smaller ones
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]] || [string first "clockgate" [$inst getName]] != 0} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$loads > 16} {
    $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
    incr sized
  } elseif {$loads > 8} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
    incr sized
  }
}
puts "Clock tree: $sized inferred clock gates sized up for their loads"
