# Receive lane fences: each lane's registers, and the logic that only they read, in an exclusive region
# at the lane's pins on the east edge. The database keeps the brackets of flattened names escaped.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ux [$core xMax]
set core_ly [$core yMin]
set core_uy [$core yMax]
set segment [expr {($core_uy - $core_ly) / 8.0}]

# Fence depth west of the core edge, and the density that the fence is sized for
set fence_density 0.55

foreach lane {0 1 2 3} {
  set prefix "g_rx_lane\[$lane\].u_rx_lane."
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      dict set members [$inst getName] $inst
    }
  }
  if {![dict size $members]} {
    error "no instance of receive lane $lane found under $prefix"
  }

  # Logic whose outputs reach only members joins them (the storage read mux, the write decode)
  for {set pass 0} {$pass < 8} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      if {[dict exists $members [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set sinks 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {$load eq $iterm} {
            continue
          }
          incr sinks
          if {![dict exists $members [[$load getInst] getName]]} {
            set inside 0
          }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          set inside 0
        }
      }
      if {$sinks && $inside} {
        dict set members [$inst getName] $inst
        incr added
      }
    }
    if {!$added} {
      break
    }
  }

  set area 0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set top [expr {round($core_uy - $lane * $segment)}]
  set bottom [expr {round($core_uy - ($lane + 1) * $segment)}]
  set depth [expr {round($area / $fence_density / ($top - $bottom))}]

  set region [odb::dbRegion_create $block "rx_lane$lane"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$core_ux - $depth}] $bottom $core_ux $top
  set group [odb::dbGroup_create $region "rx_lane$lane"]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts "Fence rx_lane$lane: [dict size $members] cells, [format %.1f [expr {$depth / double($dbu)}]] um deep"
}
