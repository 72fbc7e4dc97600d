# Scan chains reordered by clock leaf once the tree is built: each chain keeps its flops, but the flops
# of one leaf follow each other in their placed order, so that neighbours on a chain share their clock
# path and the shift paths need no hold buffers, and the leaves follow each other from the latest clock
# to the earliest. Buffers that served the old SI connections go.

set block [ord::get_db_block]

# The first load pin of a net beyond any buffers, for following a chain
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Removes a buffer whose output no longer reaches anything, and the buffers before it that only fed it
proc remove_dead_buffer {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      remove_dead_buffer $input
      return
    }
  }
}

# Clock arrivals through the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set moved 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_buffer [$block findInst "scan_in_buffer_$chain"]
  if {$port_buffer ne "NULL"} {
    set head [[$port_buffer findITerm Y] getNet]
  }
  set flops {}
  set gate ""
  set net $head
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [chain_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
        set next [[$inst findITerm QN] getNet]
      } elseif {[$inst getName] eq "scan_out_gate_$chain"} {
        set gate $inst
      }
    }
    set net $next
  }
  if {$gate eq ""} {
    error "chain $chain has no scan_out gate"
  }

  # Leaves from the latest clock to the earliest, by their flops' mean early arrival (the fast
  # corner's), so that a link from one leaf to the next runs into an earlier or equal clock and can't
  # miss hold by the skew between them
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf insts} $leaves {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_min_rise]}]
    }
    lappend ranked [list [expr {$sum / [llength $insts]}] $insts]
  }
  set order {}
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    lappend order {*}[lindex $item 1]
  }
  if {$order eq $flops} {
    continue
  }

  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      remove_dead_buffer $old
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [$gate findITerm B]
  set old [$tail getNet]
  if {$old ne $previous} {
    $tail disconnect
    $tail connect $previous
    remove_dead_buffer $old
  }
}
puts "Scan reorder: $moved SI pins moved to keep clock leaves together"
