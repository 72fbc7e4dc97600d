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

# Transmit lanes: the launch flops and the forwarding inverter of each lane move to one new leaf, a
# buffer driven from the parent of the inverter's old leaf, so that data and forwarded clock leave with
# the same insertion.
proc lane_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $cell] || [string match *u_fclk_inverter* [$inst getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}
foreach lane {0 1 2 3} {
  set inverter [lane_driver [[$block findBTerm tx_fclk$lane] getNet]]
  if {$inverter eq "NULL"} {
    error "no forwarding inverter found behind tx_fclk$lane"
  }
  set flops {}
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[regexp {^tx_(valid|data|check|side)([0-3])(\[|$)} $name -> kind index] && $index == $lane} {
      set flop [lane_driver [$bterm getNet]]
      if {$flop eq "NULL"} {
        error "no launch flop found behind [$bterm getName]"
      }
      lappend flops $flop
    }
  }
  set flops [lsort -unique $flops]

  set old_leaf [[$inverter findITerm A] getNet]
  set leaf_buffer [[$old_leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  lassign [leaf_buffer BUFx12f_ASAP7_75t_L tx_lane$lane $parent] buffer leaf
  foreach sink [concat [list $inverter] $flops] {
    set pin [expr {$sink eq $inverter ? "A" : "CLK"}]
    set iterm [$sink findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf
    set loads 0
    foreach load [$old getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      set dead [[$old getFirstOutput] getInst]
      odb::dbInst_destroy $dead
      odb::dbNet_destroy $old
    }
  }
  place_among $buffer [concat [list $inverter] $flops]
  puts "Clock tree: transmit lane $lane has its inverter and [llength $flops] launch flops on clkbuf_tx_lane$lane"
}

# Receive lanes: the capture flops of each lane leave the balanced tree for one buffer that the lane's
# clock pin drives directly, placed among them. The tree builder had balanced them against the gated
# FIFO storage, two or three levels deeper, which set their insertion near 150 ps. The FIFO keeps its
# later clock, and hold repair pads the capture-to-storage paths that this skew opens.
proc remove_dead_clock_buffer {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_dead_clock_buffer $input
}

# Behind each receive-lane clock gate on rx_fclk, the tree builder's buffers give way to one level of
# our own, which takes the FIFO storage about one buffer delay earlier and so closer to the capture
# flops.
proc gated_sinks {net buffers_name} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend sinks {*}[gated_sinks [[$inst findITerm Y] getNet] buffers]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set lane_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^rx_fclk[0-3]$} [clock_root [$inst findITerm CLK]]]} {
    lappend lane_gates $inst
  }
}
# One gate drives up to 80 flops, whose clock slew then reached 130 ps at TT against the kit's 60, so
# the flops hang on buffers of at most 20 each, one level below the gate, grouped from west to east.
set flattened 0
set removed 0
set added 0
foreach inst $lane_gates {
  set gated [[$inst findITerm GCLK] getNet]
  set buffers {}
  set sinks [gated_sinks $gated buffers]
  if {![llength $buffers]} {
    continue
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  set placed {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend placed [list $x $y $sink]
  }
  set placed [lsort -integer -index 0 $placed]
  for {set first 0} {$first < [llength $placed]} {incr first 20} {
    set group [lrange $placed $first [expr {$first + 19}]]
    lassign [leaf_buffer BUFx12f_ASAP7_75t_SL rx_gate$added $gated] buffer leaf
    set insts {}
    foreach item $group {
      set sink [lindex $item 2]
      $sink disconnect
      $sink connect $leaf
      lappend insts [$sink getInst]
    }
    place_among $buffer $insts
    incr added
  }
  incr flattened
}
puts "Clock tree: $flattened receive-lane clock gates drive $added buffers of their own, $removed tree buffers removed"

foreach lane {0 1 2 3} {
  set root [[$block findBTerm rx_fclk$lane] getNet]
  set prefix "g_rx_lane\[$lane\].u_rx_lane.capture_"
  set flops {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0
        && [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "no capture flop found for receive lane $lane"
  }

  lassign [leaf_buffer BUFx16f_ASAP7_75t_SL rx_capture$lane $root] buffer leaf
  foreach flop $flops {
    set clock [$flop findITerm CLK]
    set old [$clock getNet]
    $clock disconnect
    $clock connect $leaf
    remove_dead_clock_buffer $old
  }
  place_among $buffer $flops

  # The tree builder's buffers join no fence, and legalizing would push them out of the lane's
  # exclusive region, away from their sinks: every buffer of the lane's tree joins its fence
  set group [$block findGroup rx_lane$lane]
  set joined 0
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
      lappend nets [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    }
  }
  puts "Clock tree: receive lane $lane has its [llength $flops] capture flops on clkbuf_rx_capture$lane, $joined clock buffers joined its fence"
}
global_connect

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl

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
