# ==============================================================================
# setup.tcl    Floorplan sizes and queries shared by the flow hooks
# ==============================================================================

# ORFS sources its hooks inside a procedure, so everything here is global.

# ------------------------------------------------------------------------------
# Floorplan sizes (um)
# ------------------------------------------------------------------------------

set ::floorplan(utilization)      0.53
set ::floorplan(aspect_ratio)     1.5
set ::floorplan(core_margin_x)    10.08
set ::floorplan(core_margin_y)    11.34
set ::floorplan(keepout)          150.0
set ::floorplan(keepout_gap)      20.0
set ::floorplan(vertical_channel) 95.0
set ::floorplan(column_gap)       20.0
set ::floorplan(east_margin)      30.0
set ::floorplan(south_strip)      200.0
set ::floorplan(lane_gap)         240.0
set ::floorplan(halo)             10.0

set ::floorplan(state_ram_master) RM_IHPSG13_2P_256x32_c2_bm_bist
set ::floorplan(bank_master)      RM_IHPSG13_1P_1024x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

# The one instance of a master whose name matches a pattern
proc find_macro { master_name name_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "$master_name matching $name_pattern: [llength $found] instances, expected 1"
  }
  return [lindex $found 0]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Keep-out square at the north-east corner of the die, in um
proc keepout_box { } {
  set die [[ord::get_db_block] getDieArea]
  set x1  [microns [$die xMax]]
  set y1  [microns [$die yMax]]
  return [list [expr { $x1 - $::floorplan(keepout) }] [expr { $y1 - $::floorplan(keepout) }] $x1 $y1]
}

# The lane gap between a lane's two state RAMs, out to the halo beyond their
# east ends, in database units
proc lane_gap_box { lane } {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set halo  [dbu $::floorplan(halo)]
  set ram_x [[find_macro $::floorplan(state_ram_master) "*lane_${lane}*ram_x*"] getBBox]
  set ram_y [[find_macro $::floorplan(state_ram_master) "*lane_${lane}*ram_y*"] getBBox]
  if { [$ram_x yMin] < [$ram_y yMin] } {
    set y0 [expr { [$ram_x yMax] + $halo }]
    set y1 [expr { [$ram_y yMin] - $halo }]
  } else {
    set y0 [expr { [$ram_y yMax] + $halo }]
    set y1 [expr { [$ram_x yMin] - $halo }]
  }
  set x1 [expr { max([$ram_x xMax], [$ram_y xMax]) + $halo }]
  return [list [$core xMin] $y0 $x1 $y1]
}

# Logic cells and area without buffers, ties, fill and antenna diodes
proc count_cells { } {
  set skipped {^sg13g2_(buf|tiehi|tielo|fill|decap|antennanp)}
  set counts [dict create logic_cells 0 logic_area_um2 0.0 flops 0 buffers 0 macros 0 macro_area_um2 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      dict incr counts macros
      dict set counts macro_area_um2 [expr { [dict get $counts macro_area_um2] + $area }]
    } elseif { [regexp $skipped $name] } {
      if { [string match sg13g2_buf* $name] } {
        dict incr counts buffers
      }
    } else {
      dict incr counts logic_cells
      dict set counts logic_area_um2 [expr { [dict get $counts logic_area_um2] + $area }]
      if { [regexp {^sg13g2_s?df} $name] } {
        dict incr counts flops
      }
    }
  }
  return $counts
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Flops that stay out of scan: the clock mux legs and every reset synchronizer
set ::scan(excluded) {
  u_clock_select.*
  u_core_reset_sync.*
  u_link_reset_sync.*
  u_async_fifo.u_*_reset_to_*
}

# A chain must not end on a synchronizer's first stage
set ::scan(first_stage) {*.first_stage*}

set ::scan(chains) 8

# Clock tree root of a clock pin: back through clock gates and buffers to the
# test mux or port that drives the tree
proc clock_root { clock_pin } {
  set net [$clock_pin getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "unclocked"
}

proc scan_excluded { inst_name } {
  foreach pattern $::scan(excluded) {
    if { [string match $pattern $inst_name] } {
      return 1
    }
  }
  return 0
}
