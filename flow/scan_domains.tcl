# Clock domains of the flip-flops, traced in the database, and their synchronizer stages

# The clock port that drives a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  global clock_root_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists clock_root_of_net($key)]} {
    return $clock_root_of_net($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} {
        set input [[$driver getInst] findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
        set root [clock_root $input]
      }
    }
  }
  set clock_root_of_net($key) $root
  return $root
}

# Synchronizer stages: the two registers of every ctb_sync (sync_first, sync_second). Their first stage
# reads its foreign signal through the wrapper's reset gate, so they are found by name, not by tracing.
proc synchronizer_stages {flops} {
  set stages [dict create]
  foreach inst $flops {
    if {[regexp {\.sync_(first|second)(\\?\[|\$|$)} [$inst getName]]} {
      dict set stages [$inst getName] 1
    }
  }
  if {![dict size $stages]} {
    error "no synchronizer stage (sync_first, sync_second) found among [llength $flops] flip-flops"
  }
  return $stages
}
