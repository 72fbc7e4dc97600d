# Hold buffers that the routed design no longer needs, taken out one at a time on the extracted wires

proc hold_trim_threshold {} {
  expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_TRIM_GUARD)}
}

# Whether a net reaches an SRAM input through buffers and logic, before any register
proc reaches_sram {net} {
  global sram_memo
  set key [$net getName]
  if {[info exists sram_memo($key)]} {
    return $sram_memo($key)
  }
  set sram_memo($key) 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
      return [set sram_memo($key) 1]
    }
    if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_sram [$output getNet]]} {
        return [set sram_memo($key) 1]
      }
    }
  }
  return 0
}

# STA pin of a database pin
proc sta_pin {iterm} {
  get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Hold buffers that may go, with most hold slack first
proc hold_trim_candidates {} {
  global sram_memo
  array unset sram_memo
  set threshold [hold_trim_threshold]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]} [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]
        || [$input getFirstOutput] eq "NULL" || [reaches_sram $output]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set slack [get_property [get_pins $name/Y] slack_min]
    set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
    if {$slack - $delay >= $threshold} {
      lappend candidates [list $inst $slack]
    }
  }
  return [lmap item [lsort -real -decreasing -index 1 $candidates] {lindex $item 0}]
}

# Worst slack over a list of database pins
proc worst_pin_slack {iterms property} {
  set worst 1e30
  foreach iterm $iterms {
    set slack [get_property [sta_pin $iterm] $property]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A buffer goes if hold at the pins that it drove stays at or above the margin and the guard at both
# corners, and setup at its driver stays at or above zero; otherwise it is put back as it was.
# Buffers on paths into the SRAMs, whose hold rests on typical-only views, and on port nets stay.
# Returns the nets whose pins changed.
proc trim_hold_buffers {} {
  set block [ord::get_db_block]
  set threshold [hold_trim_threshold]
  set touched {}
  set removed 0
  set kept 0
  foreach inst [hold_trim_candidates] {
    set name [$inst getName]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set output_name [$output getName]
    set driver [$input getFirstOutput]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set setup_before [get_property [sta_pin $driver] slack_max]

    # Out, with its loads on the driver's net
    odb::dbInst_destroy $inst
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    odb::dbNet_destroy $output
    set hold [worst_pin_slack $loads slack_min]
    set setup [get_property [sta_pin $driver] slack_max]
    if {$hold >= $threshold && ($setup >= 0 || $setup >= $setup_before)} {
      lappend touched [$input getName]
      incr removed
      continue
    }

    # Back in as it was
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lappend touched [$input getName] $output_name
    incr kept
  }
  puts "Hold trim: $removed hold buffers removed, $kept put back"
  return [lsort -unique $touched]
}
