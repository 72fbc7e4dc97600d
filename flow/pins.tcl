# Pin order: CHI on the west edge, lanes on the east edge, clocks, resets, register port and scan on the south edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set die_box [list $die_lx $die_ly $die_ux $die_uy]

# The bits of a port, most significant first, or the port itself if it is a single bit
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

# Pins of one edge, spread evenly from one end of a stretch to the other
proc place_edge {die_box pins edge from to layers} {
  lassign $die_box die_lx die_ly die_ux die_uy
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list $die_lx $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along $die_ly] }
      north { set location [list $along $die_uy] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# West: CHI channels, north to south in channel order, on M4 and M6
set chi {}
foreach channel {rxreq rxrsp rxdat txrsp txsnp txdat} {
  foreach field {flitv flit lcrdv} {
    lappend chi {*}[port_bits chi_${channel}_$field]
  }
}
place_edge $die_box [lreverse $chi] west [expr {$die_ly + 2}] [expr {$die_uy - 2}] {M4 M6}

# East: receive lanes 0 to 3 in the north half, transmit lanes 0 to 3 in the south half, north to south,
# each over an eighth of the core's height so that the receive fences line up with their pins. Each lane's
# forwarded clock sits in the middle of its group.
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set segment [expr {($core_uy - $core_ly) / 8.0}]
set slot 0
foreach direction {rx tx} {
  foreach lane {0 1 2 3} {
    set data [concat ${direction}_valid$lane [port_bits ${direction}_data$lane] \
                [port_bits ${direction}_check$lane] [port_bits ${direction}_side$lane]]
    set middle [expr {[llength $data] / 2}]
    set group [linsert $data $middle ${direction}_fclk$lane]
    set top [expr {$core_uy - $slot * $segment}]
    place_edge $die_box [lreverse $group] east [expr {$top - $segment + 0.5}] [expr {$top - 0.5}] {M4 M6}
    incr slot
  }
}

# South, from the south-west corner: core_clk, resets, reg_clk, register port, scan
set south [list core_clk core_rst_n link_rst_n reg_rst_n reg_clk reg_req reg_write]
foreach port {reg_addr reg_wdata} {
  lappend south {*}[port_bits $port]
}
lappend south reg_ack {*}[port_bits reg_rdata] scan_en scan_mode
foreach chain [lreverse [port_bits scan_in]] {
  regexp {\[([0-9]+)\]} $chain -> index
  lappend south $chain "scan_out\[$index\]"
}
set south_end [expr {$die_lx + 0.45 * ($die_ux - $die_lx)}]
place_edge $die_box $south south [expr {$die_lx + 0.5}] $south_end {M5}

# Every port must have a place here
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "port [$bterm getName] has no place in the pin order"
  }
}
