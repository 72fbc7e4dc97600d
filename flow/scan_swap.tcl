# Scan flop swap: every DFFHQN but the synchronizer stages becomes the SDFH of its size and threshold,
# keeping its name, place and connections. SE joins scan_en; SI is joined when the chains are stitched.
# Clock gates that synthesis inferred come with SE tied low, and their SE joins scan_en too.

source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set synchronizers [synchronizer_stages $flops]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $synchronizers $name]} {
    continue
  }
  regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size threshold
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# The flow gave every tied pin a tie cell of its own, so a tie whose one load now takes scan_en is
# left driving nothing
set ::ties_removed 0
proc remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
    return
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr ::ties_removed
}

# Inferred clock gates open while the chains shift
set gates 0
set joined 0
set released {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
    lappend released $old
  }
}
foreach net $released {
  remove_unloaded_tie $net
}
puts "Scan swap: $joined of $gates clock gates had SE tied and now take scan_en, $::ties_removed tie cells removed"

puts "Scan swap: $swapped flip-flops to SDFH, [dict size $synchronizers] synchronizer stages left out"
