# Scan chains stitched by location after global placement: one chain for each receive lane (0 to 3), one
# for reg_clk (4), and the core_clk flops in chains of equal length on the other scan ports. Each chain runs up one
# half of its strip of the core and back down the other, and its tail reaches scan_out through an AND with
# scan_mode, so the outputs stay low in functional mode.

source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set chain_of_clock [dict create rx_fclk0 0 rx_fclk1 1 rx_fclk2 2 rx_fclk3 3 reg_clk 4]
set first_core_chain 5
set longest 700

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}
set core_chains [expr {$chain_count - $first_core_chain}]

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ne "core_clk" && ![dict exists $chain_of_clock $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# A serpentine order: up the west half of the flops' span, down the east half
proc serpentine {flops} {
  set by_x [lsort -integer -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [lmap flop [concat $up $down] {lindex $flop 2}]
}

set chains [dict create]
dict for {root chain} $chain_of_clock {
  set flops [expr {[dict exists $domains $root] ? [dict get $domains $root] : {}}]
  dict set chains $chain [serpentine $flops]
}

# core_clk: strips from west to east whose counts differ by one flop at most
set core_flops [lsort -integer -index 0 [expr {[dict exists $domains core_clk] ? [dict get $domains core_clk] : {}}]]
set per_chain [expr {[llength $core_flops] / $core_chains}]
set longer [expr {[llength $core_flops] % $core_chains}]
if {$per_chain + ($longer > 0) > $longest} {
  puts "Warning: core_clk has [llength $core_flops] scan flops, more than $core_chains chains of $longest; chains get [expr {$per_chain + ($longer > 0)}]"
}
set start 0
for {set k 0} {$k < $core_chains} {incr k} {
  set count [expr {$per_chain + ($k < $longer)}]
  set strip [lrange $core_flops $start [expr {$start + $count - 1}]]
  incr start $count
  dict set chains [expr {$first_core_chain + $k}] [serpentine $strip]
}

proc net_of_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the cell that held a scan output low, once nothing else reads it
proc remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_tie $input
    }
  }
}

set scan_mode [net_of_bterm scan_mode]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set core [$block getCoreArea]

# A buffer at a port pin, between the pin's net and a new net for the logic side
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  set outer [net_of_bterm [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm Y] connect $outer
    [$buffer findITerm A] connect $inner
  }
  $buffer setLocation [expr {max([[$bterm getBBox] xMin], [$core xMin])}] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} [lsort -integer -stride 2 -index 0 $chains] {
  set previous [port_buffer [$block findBTerm "scan_in\[$chain\]"] "scan_in_buffer_$chain"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  $out_port disconnect
  remove_tie $old
  set out_net [odb::dbNet_create $block "scan_tail_$chain"]
  $out_port connect $out_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $scan_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect [port_buffer $out_port "scan_out_buffer_$chain"]
  $gate setLocation [expr {max([[$out_port getBBox] xMin], [$core xMin])}] [$core yMin]
  $gate setPlacementStatus PLACED

  puts $report "chain $chain [llength $flops] [lmap inst $flops {$inst getName}]"
  puts "Scan chain $chain: [llength $flops] flops"
}
close $report
global_connect
