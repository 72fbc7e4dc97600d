# Macro placement: directory SRAMs on the north edge west of centre, line-buffer SRAMs on the south edge
# east of centre, each in facing pairs that share one pin channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]

# Macros of one master, in the order of their names (bank or macro index)
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# A row of facing pairs from left_x: the left macro of a pair is mirrored (MY) so that both pin edges
# face the channel between them.
proc place_pairs {names left_x y width channel} {
  set x $left_x
  foreach {left right} $names {
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $channel}]
    place_macro -macro_name $right -location [list $x $y] -orientation R0
    set x [expr {$x + $width}]
  }
}

# Directory: four 16.72 by 84 um macros, top edges on the core's north edge. The pairs end west of centre,
# leaving the 25 um CHI band free.
set directory [macros_of fakeram_256x128]
set directory_channel 10.0
set directory_x [expr {$core_lx + 30.0}]
place_pairs $directory $directory_x [expr {$core_uy - 84.0}] 16.72 $directory_channel

# Line buffer: eight 8.36 by 28 um macros, bottom edges on the core's south edge. Pair k holds beat bits
# 64k to 64k+63 of both groups (macros k and k + 4), so each data slice has one channel.
set line_buffer [macros_of fakeregfile_64x64]
set pairs {}
foreach k {0 1 2 3} {
  lappend pairs [lindex $line_buffer $k] [lindex $line_buffer [expr {$k + 4}]]
}
set buffer_channel 7.0
set buffer_row [expr {4 * (2 * 8.36 + $buffer_channel)}]
set buffer_x [expr {max($core_lx + 0.5 * $core_width, $core_ux - 25.0 - $buffer_row)}]
place_pairs $pairs $buffer_x $core_ly 8.36 $buffer_channel

# place_macro puts a macro on the routing grid, which can push it a fraction of a pitch over the core
# edge; such a macro moves back inside by whole M4 pitches.
set pitch [expr {round(0.048 * $dbu)}]
foreach name [concat $directory $line_buffer] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set over [expr {max(0, [$box yMax] - [$core yMax])}]
  set under [expr {max(0, [$core yMin] - [$box yMin])}]
  set y [expr {$y - $pitch * int(ceil($over / double($pitch))) + $pitch * int(ceil($under / double($pitch)))}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

# Soft blockages over the pin channels keep the placer's cells out of them, so that the bank pipelines'
# flops and the hold buffers that repair puts on the SRAM inputs find room there.
proc channel_blockage {left_x y width channel height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round(($left_x + $width + 1.0) * $dbu)}]
  set x1 [expr {round(($left_x + $width + $channel - 1.0) * $dbu)}]
  set y0 [expr {round($y * $dbu)}]
  set y1 [expr {round(($y + $height) * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
foreach pair {0 1} {
  set x [expr {$directory_x + $pair * (2 * 16.72 + $directory_channel)}]
  channel_blockage $x [expr {$core_uy - 84.0}] 16.72 $directory_channel 84.0
}
foreach pair {0 1 2 3} {
  set x [expr {$buffer_x + $pair * (2 * 8.36 + $buffer_channel)}]
  channel_blockage $x $core_ly 8.36 $buffer_channel 28.0
}
