# scan_en reaches every scan flop and clock gate. Placement leaves its buffering to the design repair,
# whose leaf nets can span 150 um, and such a leaf reached 320 ps of slew at sign-off while the flow's
# estimate read about 100. Every net of the scan_en tree whose loads spread over more than
# SCAN_ENABLE_SPAN um is split in two, each half behind a buffer of its own among its loads, until the
# pieces are small enough.

set block [ord::get_db_block]
set span_limit [expr {$::env(SCAN_ENABLE_SPAN) * [$block getDbUnitsPerMicron]}]
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::scan_enable_splits 0

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_net {net span_limit master} {
  set loads [load_pins $net]
  if {[llength $loads] <= 2} {
    return
  }
  set points [lmap iterm $loads {concat [pin_centre $iterm] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span_limit} {
    return
  }

  # Halves along the longer side
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set middle [expr {[llength $points] / 2}]
  set block [ord::get_db_block]
  foreach half [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] {
    set index [incr ::scan_enable_splits]
    set buffer [odb::dbInst_create $block $master "scan_en_split_$index"]
    set piece [odb::dbNet_create $block "scan_en_split_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $piece
    set sx 0
    set sy 0
    foreach point $half {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $piece
      incr sx $x
      incr sy $y
    }
    $buffer setLocation [expr {$sx / [llength $half]}] [expr {$sy / [llength $half]}]
    $buffer setPlacementStatus PLACED
    split_net $piece $span_limit $master
  }
}

# The tree: the port's net and every net behind its buffers
set nets [list [[$block findBTerm scan_en] getNet]]
set tree {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  lappend tree $net
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach net $tree {
  split_net $net $span_limit $split_master
}
puts "Scan enable: [llength $tree] nets of the scan_en tree, $::scan_enable_splits buffers added where loads spread over $::env(SCAN_ENABLE_SPAN) um"
