# Picture of the layout from its DEF: standard cells coloured by top-level unit, SRAMs outlined and
# named, and a legend. Given START_DEF, the DEF that an ECO started from, the cells that the ECO added
# are marked in white. Wires, the power grid, taps and fill are left out, since they would cover
# everything at this scale.

source $::env(PROJECT_DIR)/scripts/units.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock tree cells, clock gates that synthesis inferred at the top, taps, fill and SRAMs get no colour
proc without_unit {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  if {[regexp {^(clkbuf|clkload|clkinv|clockgate)} [$inst getName]]} {
    return 1
  }
  return [string match ICG* [$master getName]]
}

# Cells without a unit in their name (logic, repair and hold buffers, port buffers) take the unit
# whose registers they feed
set attributed [attribute_units $block unit_by_name without_unit]

# Highlight group of each unit, and the colour that the viewer draws for that group
set groups {
  chi         {0 "#00ff00"}
  coherence   {1 "#ffff00"}
  receive     {2 "#00ffff"}
  directory   {3 "#ff00ff"}
  line_buffer {4 "#ff0000"}
  registers   {6 "#b000b0"}
  transmit    {7 "#4060ff"}
}

# Component names and masters of the start DEF, read as text, since one design is loaded at a time
proc start_cells {path} {
  set names [dict create]
  set file [open $path]
  set section 0
  while {[gets $file line] >= 0} {
    if {$section == 0} {
      if {[string match "COMPONENTS *" $line]} {
        set section 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      set section 2
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set names [string map {\\ {}} $name] $master
    }
  }
  close $file
  if {$section != 2} {
    error "Picture: no complete COMPONENTS section in $path"
  }
  return $names
}

# Standard cells of the netlist: logic, flops and buffers (class CORE) and tie cells (CORE TIEHIGH,
# CORE TIELOW, which an ECO adds too); taps, fill and decap are not the netlist's.
proc netlist_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

# Cells that the ECO added: every standard cell of this DEF whose name the start DEF lacks. Names
# are compared rather than the ECO's prefix, so that repair buffers and renamed cells count too.
set added [dict create]
if {[info exists ::env(START_DEF)] && $::env(START_DEF) ne ""} {
  set start [start_cells $::env(START_DEF)]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    dict set present $name 1
    if {[netlist_cell [$inst getMaster]] && ![dict exists $start $name]} {
      dict set added [$inst getName] 1
    }
  }
  set removed 0
  dict for {name master} $start {
    set cell [[ord::get_db] findMaster $master]
    if {$cell ne "NULL" && [netlist_cell $cell] && ![dict exists $present $name]} {
      incr removed
    }
  }
  puts "Picture: [dict size $added] cells added and $removed removed against $::env(START_DEF)"
  if {[dict size $added] == 0} {
    error "Picture: no cell of $::env(DEF) is missing from $::env(START_DEF)"
  }
}

set members [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [without_unit $inst] || [dict exists $added [$inst getName]]} {
    continue
  }
  set unit [unit_by_name $inst]
  if {$unit eq ""} {
    set unit [dict get $attributed [$inst getName]]
  }
  if {[dict exists $groups $unit]} {
    dict lappend members $unit [$inst getName]
    dict incr counts $unit
  }
}
dict for {unit count} $counts {
  puts "Picture: [dict get $::unit_labels $unit], $count cells"
}

# SRAM names: directory banks D0 to D3, line-buffer macros L0 to L7 (group 0 is L0 to L3)
set macros {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {g_bank\[([0-9]+)\]} $name -> bank] && [[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list $inst "D$bank"]
  } elseif {[regexp {g_group\[([0-9]+)\]\.g_macro\[([0-9]+)\]} $name -> group index]
            && [[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list $inst "L[expr {4 * $group + $index}]"]
  }
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# The viewer's display controls work only inside it, which runs offscreen for this one call
proc draw_picture {} {
  global groups members added macros die_width die_height
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  dict for {unit names} $members {
    set group [lindex [dict get $groups $unit] 0]
    foreach name $names {
      gui::highlight_inst $name $group
    }
  }

  # A cell is smaller than a pixel at this scale, so each added cell gets a square mark of about
  # 2.5 um in place of its outline. Clusters of marks cover more area than their cells do.
  set added_colour "#ffffff"
  foreach name [dict keys $added] {
    set box [[$::block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    add_label -position [list $x $y] -anchor center -color $added_colour -size 6 "\u25a0"
  }

  foreach macro $macros {
    lassign $macro inst label
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    add_label -position [list $x $y] -anchor center -color white -size 9 $label
  }

  # Legend to the east of the die
  set x [expr {$die_width + 5}]
  set y [expr {$die_height - 5}]
  foreach unit {chi coherence directory line_buffer receive transmit registers} {
    add_label -position [list $x $y] -anchor "left center" -color [lindex [dict get $groups $unit] 1] -size 9 \
      [dict get $::unit_labels $unit]
    set y [expr {$y - 10}]
  }
  add_label -position [list $x $y] -anchor "left center" -color "#a0a0a0" -size 9 "Clock tree and rest"
  if {[dict size $added] > 0} {
    set y [expr {$y - 10}]
    add_label -position [list $x $y] -anchor "left center" -color $added_colour -size 9 \
      "Added by the ECO ([dict size $added])"
  }
  set y [expr {$y - 16}]
  add_label -position [list $x $y] -anchor "left center" -color white -size 9 "D0-D3 directory SRAMs"
  set y [expr {$y - 10}]
  add_label -position [list $x $y] -anchor "left center" -color white -size 9 "L0-L7 line-buffer SRAMs"

  save_image -area [list -2 -2 [expr {$die_width + 86}] [expr {$die_height + 2}]] -width 800 $::env(IMAGE)
}
gui::show draw_picture false
