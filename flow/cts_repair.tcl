# After the clock tree: each SRAM clock pin joins the leaf of the register tree that clocks the nearest
# core_clk register, the scan chains are reordered by leaf, the port budgets are read again against the
# built tree, and timing is repaired.

source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set block [ord::get_db_block]

# The port that drives a clock net through buffers alone, or nothing. A leaf behind a clock gate or an
# inverter would change the SRAM's clock, which the equivalence check then rejects.
proc buffered_from {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB)} $cell]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A clock buffer with a new leaf net, driven from a net of the tree
proc leaf_buffer {master name driver} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_$name"]
  set leaf [odb::dbNet_create $block "clknet_$name"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $leaf
  return [list $buffer $leaf]
}

# A new buffer goes to the mean place of the instances that it drives
proc place_among {buffer insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  $buffer setLocation [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
  $buffer setPlacementStatus PLACED
}

# Leaf nets of the ungated core_clk register tree, with their registers' places
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || [clock_root $clock] ne "core_clk"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[buffered_from $net] ne "core_clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net]
}
if {[llength $leaves] == 0} {
  error "no ungated core_clk leaf found for the SRAM clock pins"
}

# Each SRAM gets a buffer of its own at leaf level, driven by the parent of the nearest ungated leaf
# and placed at its clock pins. Joined to a leaf directly, the SRAM's pin load slowed that leaf by up
# to 85 ps.
set sram_pins {}
foreach pin $::sram_clock_pins {
  lassign $pin iterm old_net
  if {[buffered_from [$block findNet $old_net]] ne "core_clk"} {
    error "SRAM clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was not on core_clk itself"
  }
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
set sram_index 0
dict for {sram iterms} $sram_pins {
  set px 0
  set py 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr px [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr py [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  lassign [leaf_buffer BUFx12f_ASAP7_75t_SL sram$sram_index $parent] buffer net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  incr sram_index
}
puts "Clock tree: [llength $::sram_clock_pins] clock pins of $sram_index SRAMs on buffers of their own"

source $::env(FLOW_SCRIPTS)/lane_clocks.tcl

global_connect

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# Transmit launch flops: the scan link leaves through a buffer beside the flop. The chain's next flop
# can sit far away on another leaf, and that wire on the flop's output slowed the data at the pin by up
# to 30 ps against its matched forwarded clock.
set scan_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^tx_(valid|data|check|side)[0-3](\[|$)} [string map {\\ {}} [$bterm getName]]]} {
    continue
  }
  set flop [lane_driver [$bterm getNet]]
  set output [[$flop findITerm QN] getNet]
  set links {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend links $iterm
    }
  }
  if {![llength $links]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_link_tx_$scan_buffers"]
  set net [odb::dbNet_create $block "scan_link_tx_net_$scan_buffers"]
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $net
  foreach iterm $links {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
puts "Scan: $scan_buffers transmit launch flops drive their scan link through a buffer"

source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl

# core_clk's tree on this placement reaches its registers about 13 ps sooner than release 1.0's did,
# and the chip balances its clock against the block's mean arrival, so one buffer after the pin brings
# every core_clk sink back by the same amount
set root_net [[$block findBTerm core_clk] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
lassign [leaf_buffer BUFx6f_ASAP7_75t_SL core_root $root_net] root_buffer root_leaf
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $root_leaf
}
place_among $root_buffer [lmap iterm $root_loads {$iterm getInst}]
puts "Clock tree: [llength $root_loads] loads of core_clk behind clkbuf_core_root"

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FUNC)
estimate_parasitics -placement

repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
