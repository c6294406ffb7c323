# ==============================================================================
# diodes.tcl    Antenna diodes at the SRAM inputs and at the gates they drive
# ==============================================================================

# The router's antenna check (check_antennas) knows an SRAM pin only by its
# LEF figures, and reads no metal, gate or driver inside the macro. In the
# merged GDS, an SRAM input's own wire inside the macro already counts
# towards the kit's ratio of 200, and the gate that an SRAM output drives is
# joined to its driver only where the route reaches the macro's pin. A
# diode counts only
# from the metal that joins it, so each such gate gets a diode of its own
# beside it, whatever its route: every SRAM input pin, and every cell input
# on a net that an SRAM output drives. The diode goes just outside the
# macro's halo, on the side of the pin, or on the cell, and the legalizer
# moves it to the nearest free site.
#
# The flow places them ahead of global routing and again after the stage's
# repairs, and each ECO round after its own, as a delay cell or buffer
# inserted at an SRAM pin moves the pin to a new net.

if { ![info exists ::floorplan(halo)] } {
  source $::env(FLOW_DIR)/setup.tcl
}

set ::diode_cell sg13g2_antennanp

# Each diode names its pin in this property, so that a pin keeps its diode
# wherever the legalizer puts it, and a pin moved to a new net gets a new one
set ::diode_property pin_diode_for

# The distance (um) over which a diode counts as far from its pin in the
# report: the halo and the legalizer's spread along a macro edge, or the
# legalizer's move at a cell
set ::diode_reach(macro) [expr { $::floorplan(halo) + 20.0 }]
set ::diode_reach(cell)  15.0

proc diode_key { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The guarded pins: a list of {iterm kind}, kind macro or cell
proc diode_guarded_pins {} {
  set block   [ord::get_db_block]
  set guarded {}
  set driven  [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend guarded [list $iterm macro]
      } elseif { [$iterm isOutputSignal] } {
        dict set driven [$net getName] $net
      }
    }
  }
  dict for {name net} $driven {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne $::diode_cell } {
        lappend guarded [list $iterm cell]
      }
    }
  }
  return $guarded
}

# Distance (um) from a pin to its own diode on its net, or -1 for none
proc diode_distance { iterm } {
  lassign [$iterm getAvgXY] found x y
  set key [diode_key $iterm]
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if { [[$inst getMaster] getName] ne $::diode_cell } {
      continue
    }
    set property [odb::dbStringProperty_find $inst $::diode_property]
    if { $property eq "NULL" || [$property getValue] ne $key } {
      continue
    }
    set box [$inst getBBox]
    set dx  [expr { ([$box xMin] + [$box xMax]) / 2.0 - $x }]
    set dy  [expr { ([$box yMin] + [$box yMax]) / 2.0 - $y }]
    return [ord::dbu_to_microns [expr { round(hypot($dx, $dy)) }]]
  }
  return -1
}

# Guarded pins with no diode of their own on their net: a list of
# {iterm kind}
proc diode_missing {} {
  set missing {}
  foreach guarded [diode_guarded_pins] {
    lassign $guarded iterm kind
    if { [diode_distance $iterm] < 0 } {
      lappend missing $guarded
    }
  }
  return $missing
}

# The diode's place: outside the halo on the pin's side of the macro, or on
# the cell
proc diode_location { iterm kind } {
  lassign [$iterm getAvgXY] found x y
  set master [[ord::get_db] findMaster $::diode_cell]
  set width  [$master getWidth]
  set height [$master getHeight]
  if { $kind eq "cell" } {
    return [list [expr { $x - $width / 2 }] [expr { $y - $height / 2 }]]
  }
  set box  [[$iterm getInst] getBBox]
  set halo [ord::microns_to_dbu $::floorplan(halo)]
  set gaps [list \
    [list [expr { $y - [$box yMin] }] south] \
    [list [expr { [$box yMax] - $y }] north] \
    [list [expr { $x - [$box xMin] }] west] \
    [list [expr { [$box xMax] - $x }] east]]
  switch [lindex [lsort -integer -index 0 $gaps] 0 1] {
    south { return [list [expr { $x - $width / 2 }] [expr { [$box yMin] - $halo - $height }]] }
    north { return [list [expr { $x - $width / 2 }] [expr { [$box yMax] + $halo }]] }
    west  { return [list [expr { [$box xMin] - $halo - $width }] [expr { $y - $height / 2 }]] }
    east  { return [list [expr { [$box xMax] + $halo }] [expr { $y - $height / 2 }]] }
  }
}

# A diode beside each guarded pin that has none of its own. The new
# diodes are placed, not legalized: the caller legalizes and routes. Returns
# the number placed; tag keeps the names of each call apart.
proc pin_diodes { tag } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_cell]
  if { $master eq "NULL" } {
    utl::error FLW 940 "no master $::diode_cell"
  }
  set count 0
  foreach missing [diode_missing] {
    lassign $missing iterm kind
    set name "pin_diode_${tag}_$count"
    set inst [odb::dbInst_create $block $master $name]
    if { $inst eq "NULL" } {
      utl::error FLW 941 "could not create $name"
    }
    [$inst findITerm A] connect [$iterm getNet]
    lassign [diode_location $iterm $kind] x y
    $inst setLocation [expr { round($x) }] [expr { round($y) }]
    $inst setPlacementStatus PLACED
    odb::dbStringProperty_create $inst $::diode_property [diode_key $iterm]
    incr count
  }
  puts "pin diodes ($tag): $count placed"
  return $count
}

# Summary after legalization: guarded pins, those with no diode of their
# own, and those whose diode the legalizer put far. Returns the number with
# no diode.
proc diode_report { tag } {
  set counts(macro) 0
  set counts(cell)  0
  set far       0
  set farthest  0.0
  set missing   0
  foreach item [diode_guarded_pins] {
    lassign $item iterm kind
    incr counts($kind)
    set distance [diode_distance $iterm]
    if { $distance < 0 } {
      puts "  no diode: [diode_key $iterm]"
      incr missing
    } elseif { $distance > $::diode_reach($kind) } {
      incr far
    }
    set farthest [expr { max($farthest, $distance) }]
  }
  puts [format "pin diodes (%s): %d SRAM inputs, %d cell inputs driven by an SRAM, %d without a diode, %d with the diode over %.0f um (SRAM) or %.0f um (cell) away, farthest %.1f um" \
          $tag $counts(macro) $counts(cell) $missing $far $::diode_reach(macro) $::diode_reach(cell) $farthest]
  return $missing
}
