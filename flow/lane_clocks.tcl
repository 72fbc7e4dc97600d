# Lane clocks after the tree builder: transmit leaves with their matched delays, receive trees

set db [ord::get_db]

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
set inverters {}
foreach lane {0 1 2 3} {
  set inverter [lane_driver [[$block findBTerm tx_fclk$lane] getNet]]
  if {$inverter eq "NULL"} {
    error "no forwarding inverter found behind tx_fclk$lane"
  }
  dict set inverters $lane $inverter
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

# Matched delay on each forwarded clock, after its inverter. Data leaves through the launch flop's
# clock-to-output and its output inverter, the clock through the inverter alone, so without it the data
# is late at the pins by 60 to 110 ps at SS. A buffer's delay scales by about 0.65 from SS to FF and
# that skew by about 0.49, so the count is chosen to leave about as much margin at both corners.
set delay_stages 4
dict for {lane inverter} $inverters {
  $inverter setDoNotTouch 1
  set output [[$inverter findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$inverter getLocation] x0 y0
  lassign [[[lindex $loads 0] getInst] getLocation] x1 y1

  set net $output
  for {set stage 1} {$stage <= $delay_stages} {incr stage} {
    lassign [leaf_buffer BUFx2_ASAP7_75t_L tx_lane${lane}_delay$stage $net] buffer net
    $buffer setDoNotTouch 1
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $stage / ($delay_stages + 1)}] \
      [expr {$y0 + ($y1 - $y0) * $stage / ($delay_stages + 1)}]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Clock tree: tx_fclk$lane leaves its inverter through $delay_stages delay buffers"
}

# Transmit pins: every data and forwarded clock pin leaves through a port buffer of one size. Repair
# must not resize these buffers or the forwarding inverters, because the matched delay above is sized
# for exactly these cells.
set port_buffer [$db findMaster BUFx6f_ASAP7_75t_SL]
set fixed 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {![regexp {^tx_(valid|data|check|side|fclk)[0-3](\[|$)} $name]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "transmit pin $name has no port buffer"
  }
  set inst [$driver getInst]
  $inst swapMaster $port_buffer
  $inst setDoNotTouch 1
  incr fixed
}
puts "Clock tree: $fixed transmit port buffers fixed at BUFx6f"

# A clock net left without loads loses its buffer, and so on up the tree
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
# our own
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
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {[regexp {^rx_fclk([0-3])$} $root -> lane]} {
      dict lappend lane_gates $lane $inst
    }
  }
}
# One gate drives up to 80 flops, whose clock slew then reached 130 ps at TT against the kit's 60, so
# the flops hang on buffers of at most 20 each, one level below the gate, grouped from west to east.
set flattened 0
set removed 0
set added 0
foreach inst [concat {*}[dict values $lane_gates]] {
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

# Receive lanes: the FIFO storage and holding queue sit behind the lane's clock gates, and the capture
# flops write into them directly. The gates hang on one buffer from the clock pin, and the capture
# flops on one leaf buffer behind a delay buffer, about 20 ps ahead of the storage at FF. With the
# capture flops 45 ps ahead, as the tree builder left them, hold repair padded nearly every
# capture-to-storage path. A second delay buffer would take the capture insertion past 120 ps at SS,
# and would leave the lane's input paths in scan shift, whose budget counts from a storage register,
# short of hold.
set capture_delay_stages 1
foreach lane {0 1 2 3} {
  set root [[$block findBTerm rx_fclk$lane] getNet]
  if {![dict exists $lane_gates $lane]} {
    error "no clock gate found on rx_fclk$lane"
  }
  set gates [dict get $lane_gates $lane]
  lassign [leaf_buffer BUFx12f_ASAP7_75t_SL rx_root$lane $root] buffer leaf
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set old [$clock getNet]
    $clock disconnect
    $clock connect $leaf
    remove_dead_clock_buffer $old
  }
  place_among $buffer $gates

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
  set net $root
  set delays {}
  for {set stage 1} {$stage <= $capture_delay_stages} {incr stage} {
    lassign [leaf_buffer BUFx2_ASAP7_75t_L rx_capture${lane}_delay$stage $net] delay net
    lappend delays $delay
  }
  lassign [leaf_buffer BUFx16f_ASAP7_75t_SL rx_capture$lane $net] buffer leaf
  foreach flop $flops {
    set clock [$flop findITerm CLK]
    set old [$clock getNet]
    $clock disconnect
    $clock connect $leaf
    remove_dead_clock_buffer $old
  }
  foreach cell [concat $delays [list $buffer]] {
    place_among $cell $flops
  }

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
  puts "Clock tree: receive lane $lane has [llength $gates] clock gates on clkbuf_rx_root$lane and its\
    [llength $flops] capture flops on clkbuf_rx_capture$lane behind $capture_delay_stages delay buffers, $joined clock\
    buffers joined its fence"
}
