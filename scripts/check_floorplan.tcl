# Floorplan and scan targets held against the placed DEF and the flow's settings. Every miss is printed
# as FAIL and the script ends in an error; a clean run prints PASS with the figures.

set def $::env(PLACED_DEF)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def
source $::env(PROJECT_DIR)/flow/scan_domains.tcl

# Deliberate bad input from tests/cases, applied to the design as read, never to the DEF itself
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  puts "Bad-input case: $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set core_mid_x [expr {($core_lx + $core_ux) / 2}]
set core_mid_y [expr {($core_ly + $core_uy) / 2}]
set failures {}
proc fail {text} {
  upvar failures failures
  lappend failures $text
}

# Outline: 1.6 to 1, long east-west
set width [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
set aspect [expr {$width / $height}]
if {abs($aspect - 1.6) > 0.03} {
  fail "core is $width by $height um, an aspect of [format %.3f $aspect], not 1.6"
}

# Starting utilization: synthesized cells and macros over the core, 52%
set channel [open $::env(SYNTH_STAT)]
set stat [read $channel]
close $channel
if {![regexp {Chip area for module [^:]*: ([0-9.]+)} $stat -> synth_cell_area]} {
  error "no chip area in $::env(SYNTH_STAT)"
}
foreach {-> area} [regexp -all -inline {\s([0-9.]+)\s+fake[a-z_0-9]+\n} $stat] {
  set synth_cell_area [expr {$synth_cell_area - $area}]
}
set macro_area 0.0
set macros {}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {$width * $height}]
set start_utilization [expr {100.0 * ($synth_cell_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($start_utilization - 52.0) > 1.0} {
  fail "starting utilization is [format %.1f $start_utilization]%, not 52%"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > 32.0} {
  fail "SLVT cells are [format %.1f $slvt_share]% of $cells, over 32%"
}

# Macros: directory upright on the north edge west of centre, line buffer on the south edge east of
# centre, each in facing pairs (MY west of R0) around its pin channel
proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach {master count edge channel} {fakeram_256x128 4 north 10.0 fakeregfile_64x64 8 south 7.0} {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend row [concat [macro_box $inst] [list [$inst getOrient] [$inst getName]]]
    }
  }
  if {[llength $row] != $count} {
    fail "[llength $row] $master macros, not $count"
    continue
  }
  set row [lsort -real -index 0 $row]
  foreach macro $row {
    lassign $macro lx ly ux uy orient name
    if {$edge eq "north" && abs($uy - $core_uy) > 0.1} {
      fail "$name is not flush with the north edge ([format %.3f [expr {$core_uy - $uy}]] um below)"
    }
    if {$edge eq "south" && abs($ly - $core_ly) > 0.1} {
      fail "$name is not flush with the south edge ([format %.3f [expr {$ly - $core_ly}]] um above)"
    }
  }
  set west [lindex $row 0 0]
  set east [lindex $row end 2]
  if {$edge eq "north" && ($west + $east) / 2 >= $core_mid_x} {
    fail "the directory row is not west of centre"
  }
  if {$edge eq "south" && ($west + $east) / 2 <= $core_mid_x} {
    fail "the line-buffer row is not east of centre"
  }
  foreach {left right} $row {
    lassign $left l_lx l_ly l_ux l_uy l_orient l_name
    lassign $right r_lx r_ly r_ux r_uy r_orient r_name
    if {$l_orient ne "MY" || $r_orient ne "R0"} {
      fail "$l_name ($l_orient) and $r_name ($r_orient) do not face each other as MY and R0"
    }
    set gap [expr {$r_lx - $l_ux}]
    if {abs($gap - $channel) > 1.0} {
      fail "channel between $l_name and $r_name is [format %.2f $gap] um, not $channel"
    }

    # Keep-out: a soft blockage over the channel, and no row in it closer than the halo to the macros
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] / $dbu >= $l_ux && [$box xMax] / $dbu <= $r_lx
          && [$box yMin] / $dbu <= $l_ly + 1.0 && [$box yMax] / $dbu >= $l_uy - 1.0} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no soft blockage over the channel between $l_name and $r_name"
    }
  }
}
set halo $::env(MACRO_ROWS_HALO_X)
foreach inst $macros {
  lassign [macro_box $inst] lx ly ux uy
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] / $dbu < $ux + $halo - 0.06 && [$box xMax] / $dbu > $lx - $halo + 0.06
        && [$box yMin] / $dbu < $uy && [$box yMax] / $dbu > $ly} {
      fail "row [$row getName] comes within the $halo um keep-out of [$inst getName]"
      break
    }
  }
}

# Pins: edge and layer of each port group, lane order and clock positions
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] $layer]
}
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ly [expr {[$die yMin] / $dbu}]
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]
set lane_tops {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $name] x y layer
  if {[string match chi_* $name]} {
    set want {west {M4 M6}}
  } elseif {[regexp {^(rx|tx)_} $name]} {
    set want {east {M4 M6}}
  } else {
    set want {south {M5}}
  }
  lassign $want edge layers
  set on [expr {abs($x - $die_lx) < 0.5 ? "west" : abs($x - $die_ux) < 0.5 ? "east" : abs($y - $die_ly) < 0.5 ? "south" : abs($y - $die_uy) < 0.5 ? "north" : "inside"}]
  if {$on ne $edge || $layer ni $layers} {
    fail "pin $name is on the $on edge on $layer, not the $edge edge on [join $layers { or }]"
  }
  if {[regexp {^(rx|tx)_[a-z]+([0-3])} $name -> direction lane]} {
    dict lappend lane_y "$direction$lane" $y
    if {[string match *_fclk* $name]} {
      dict set clock_y "$direction$lane" $y
    }
  }
}
set previous_low $die_uy
foreach group {rx0 rx1 rx2 rx3 tx0 tx1 tx2 tx3} {
  set ys [lsort -real [dict get $lane_y $group]]
  set low [lindex $ys 0]
  set high [lindex $ys end]
  if {$high > $previous_low} {
    fail "lane $group is not south of the lane before it"
  }
  set previous_low $low
  if {[string match rx* $group] && $low < $core_mid_y - 0.5} {
    fail "receive lane $group reaches into the south half"
  }
  if {[string match tx* $group] && $high > $core_mid_y + 0.5} {
    fail "transmit lane $group reaches into the north half"
  }
  set index [lsearch -real [lsort -real $ys] [dict get $clock_y $group]]
  if {abs($index - ([llength $ys] - 1) / 2.0) > 1} {
    fail "the forwarded clock of lane $group is pin $index of [llength $ys], not in the middle"
  }
}
set south {}
foreach bterm [$block getBTerms] {
  lassign [pin_place [$bterm getName]] x y layer
  if {abs($y - $die_ly) < 0.5} {
    lappend south [list $x [$bterm getName]]
  }
}
set south [lsort -real -index 0 $south]
if {[lindex $south 0 1] ne "core_clk" || [lindex $south 0 0] - $die_lx > 5.0} {
  fail "core_clk is not the south-west corner pin"
}

# Receive lane fences: an exclusive region for each lane at its pins, holding that lane's capture flops
foreach lane {0 1 2 3} {
  set region [$block findRegion "rx_lane$lane"]
  if {$region eq "NULL"} {
    fail "no fence for receive lane $lane"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set ys [dict get $lane_y rx$lane]
  if {[$box xMax] / $dbu < $core_ux - 0.5 || [$box yMin] / $dbu > [tcl::mathfunc::min {*}$ys] + 1.0
      || [$box yMax] / $dbu < [tcl::mathfunc::max {*}$ys] - 1.0} {
    fail "fence of receive lane $lane does not sit at its pins"
  }
  foreach inst [$block getInsts] {
    if {[string match "*u_rx_lane.capture_*" [string map {\\ {}} [$inst getName]]]
        && [string first "g_rx_lane\[$lane\]" [string map {\\ {}} [$inst getName]]] == 0} {
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        fail "capture flop [$inst getName] lies outside its fence"
        break
      }
    }
  }
}

# Scan chains, traced from each scan_in through the SI pins to its scan_mode gate on scan_out. Repair may
# have put buffers on any of these nets.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}
set chain_clock [dict create 0 rx_fclk0 1 rx_fclk1 2 rx_fclk2 3 rx_fclk3 4 reg_clk]
set on_chain [dict create]
set core_lengths {}
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set want [expr {[dict exists $chain_clock $chain] ? [dict get $chain_clock $chain] : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set tail ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if {[string match *BTerm* [$load getTypeName]]} {
        continue
      }
      set inst [$load getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $cell]} {
        if {[dict exists $on_chain [$inst getName]]} {
          fail "scan flop [$inst getName] is on two chains"
          break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne $want} {
          fail "chain $chain holds [$inst getName], clocked from $root, not $want"
        }
        if {[regexp {\.sync_(first|second)} [$inst getName]]} {
          fail "chain $chain holds the synchronizer stage [$inst getName]"
        }
        set next [[$inst findITerm QN] getNet]
      } elseif {[string match AND2* $cell]} {
        set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
        set ports [lmap out [loads_through_buffers [[$inst findITerm Y] getNet]] {
          expr {[string match *BTerm* [$out getTypeName]] ? [$out getName] : ""}
        }]
        if {"scan_out\[$chain\]" in $ports && [lsearch [loads_through_buffers $scan_mode_net] [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]] >= 0} {
          set tail "gated"
        }
      }
    }
    set net $next
  }
  if {$tail ne "gated"} {
    fail "chain $chain does not end in a scan_mode gate on scan_out\[$chain\]"
  }
  if {$want eq "core_clk"} {
    lappend core_lengths $length
    if {$length > 700} {
      fail "core_clk chain $chain has $length flops, over 700"
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  } elseif {[regexp {^DFFHQN} [[$inst getMaster] getName]] && ![regexp {\.sync_(first|second)} [$inst getName]]} {
    fail "flip-flop [$inst getName] is neither a scan flop nor a synchronizer stage"
  }
}

# scan_en reaches every scan flop and the test enable of every clock gate through a buffer tree
proc enable_tree {net} {
  set reached 0
  set gates 0
  set widest [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      lassign [enable_tree [[$inst findITerm Y] getNet]] count width gate_count
      incr reached $count
      incr gates $gate_count
      set widest [expr {max($widest, $width)}]
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $cell]} {
      incr reached
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match ICG* $cell]} {
      incr gates
    }
  }
  return [list $reached $widest $gates]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet]] enabled widest enabled_gates
if {$enabled != $scan_flops} {
  fail "scan_en reaches $enabled of $scan_flops scan flops"
}
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  }
}
if {$enabled_gates != $clock_gates} {
  fail "scan_en reaches the test enable of $enabled_gates of $clock_gates clock gates"
}
if {$widest > 100} {
  fail "a net of the scan_en tree drives $widest pins"
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 0.02 * [tcl::mathfunc::max {*}$core_lengths]} {
  fail "core_clk chains are not balanced: [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}

# Routing layers: signals M2 to M7 in the flow's settings, supply pins on M9
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signal routing is set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    fail "$net has its block pins on [lsort -unique $layers], not on M9 alone"
  }
}

puts [format "Core %.2f by %.2f um (%.3f to 1), %.1f%% at the start, %.1f%% placed; %d cells, %.1f%% SLVT; %d scan flops, core chains of %d to %d; %d clock gates; scan_en tree at most %d loads a net" \
  $width $height $aspect $start_utilization $placed_utilization $cells $slvt_share $scan_flops \
  [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths] $clock_gates $widest]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "floorplan check: [llength $failures] misses"
}
puts "PASS: floorplan check"
