# ==============================================================================
# eco_common.tcl    Database, timing and the repair steps of the ECO rounds
# ==============================================================================

# The round's script sets eco_odb, eco_spef_slow and eco_spef_fast before it
# sources this file.

# The design without the SDC that the flow wrote: re-reading the flow's SDC
# over it, with the tree of 0f56998, crashed the timer (signal 11 in
# ArrivalVisitor::enqueueRefPinInputDelays, run 011), as the written SDC
# names its reference pins in a form that reads back as a module pin.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Each corner reads the extracted parasitics of the routed database. Nets
# that the repairs create or change have none, and the resizer warns once
# (EST-0027) and times them from pin loads.
read_spef -corner slow $eco_spef_slow
read_spef -corner fast $eco_spef_fast

report_worst_slack -max
report_worst_slack -min

# Routing layers as in the flow's global route, clock nets on Metal4 and
# Metal5. Without them the ECO routed the clock nets that its tree buffers
# touched on any signal layer, and the latest core sink came 0.1 ns later.
source $::env(FASTROUTE_TCL)

# Antenna diodes at the SRAM inputs and at the gates they drive
source $::env(FLOW_DIR)/diodes.tcl

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Master, location and nets of every cell, to find what the repairs touch
proc cell_snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $cells
}

# A net on an SRAM pin whose SRAM input slew is over ECO_MACRO_SLEW or
# whose SRAM output load is over ECO_MACRO_CAP, at the slow corner
proc macro_net_over { net driver loads } {
  foreach load $loads {
    if { [[[$load getInst] getMaster] isBlock] } {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if { [get_property $pin slew_max] > $::env(ECO_MACRO_SLEW) } {
        return 1
      }
    }
  }
  if { [[[$driver getInst] getMaster] isBlock] } {
    sta::redirect_string_begin
    report_net -digits 5 [$net getName]
    set text [sta::redirect_string_end]
    if { ![regexp {Total capacitance: [0-9.]+-([0-9.]+)|Total capacitance: ([0-9.]+)} $text match range single] } {
      utl::error FLW 934 "report_net for [$net getName] has no total capacitance"
    }
    set load_cap [expr { $range ne "" ? $range : $single }]
    if { $load_cap > $::env(ECO_MACRO_CAP) } {
      return 1
    }
  }
  return 0
}

set drive_master    [[ord::get_db] findMaster $::env(ECO_DRIVE_CELL)]
set drive_threshold $::env(ECO_DRIVE_SLEW)
set wire_cap_per_um 1.73072e-4
set drive_count     0
# Names carry the round's variant: a second round (eco2 on eco) met the first
# round's names and could not create its cells. A mend round adds its number
# to both prefixes.
set drive_prefix    "eco_drive_[regsub -all {[^A-Za-z0-9]} $::env(FLOW_VARIANT) _]"
set hold_prefix     eco_hold

# Driver and loads of a signal net, or nothing for a net that a port, no
# driver or no load has
proc net_ends { net } {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    return {}
  }
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 } {
    return {}
  }
  return [list $driver $loads]
}

# A strong buffer beside the driver of a net: the driver moves to a new short
# net into the buffer, and the buffer drives the old net. For an SRAM output
# the buffer goes at the pin, not at the macro's origin. The old net carries
# the wire capacitance of its pins' box until the router has run.
proc drive_buffer { net driver } {
  global block drive_master drive_prefix drive_count wire_cap_per_um
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set box_um [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
                     / double([$block getDbUnitsPerMicron]) }]
  incr drive_count
  set buffer [odb::dbInst_create $block $drive_master "${drive_prefix}_$drive_count"]
  if { $buffer eq "NULL" } {
    utl::error FLW 932 "cannot create ${drive_prefix}_$drive_count"
  }
  set driver_inst [$driver getInst]
  if { [[$driver_inst getMaster] isBlock] } {
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
  } else {
    $buffer setLocation {*}[$driver_inst getLocation]
  }
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $block "${drive_prefix}_net_$drive_count"]
  $driver disconnect
  $driver connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  set_load [expr { $box_um * $wire_cap_per_um }] [get_nets [$net getName]]
}

# Delay cells on hold endpoints
#
# repair_timing -hold can leave endpoints that it finds no move for
# (RSZ-0064), and a round whose timing came from estimates misses more once
# routed. Each endpoint under the margin gets a delay cell on its own load
# pin, so that the driver's other loads keep their timing, if the endpoint's
# setup slack can carry the cell: the longest delay cell from 1.2 ns of
# setup slack, the shortest from 0.6 ns, a buf_1 from 0.3 ns.
# Each endpoint once, with its worst slack: on run 016's layout the search
# gave every SRAM data input under the margin twice, with the same slack
proc hold_endpoints { margin } {
  set slacks [dict create]
  set pins   [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name     [get_full_name $endpoint]
    set slack    [get_property $path slack]
    if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
      dict set slacks $name $slack
      dict set pins   $name $endpoint
    }
  }
  set endpoints {}
  dict for {name slack} $slacks {
    lappend endpoints [dict get $pins $name] $slack
  }
  return $endpoints
}

# Setup endpoints under a margin, each once with its worst slack
proc setup_endpoints { margin } {
  set endpoints {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name     [get_full_name $endpoint]
    if { ![dict exists $seen $name] } {
      dict set seen $name 1
      lappend endpoints $endpoint [get_property $path slack]
    }
  }
  return $endpoints
}

# The endpoints and their slacks are read before the first cell goes in, as
# each insertion changes the timing graph that a path refers to
proc hold_delay_cells { endpoints } {
  set count 0
  foreach {endpoint slack} $endpoints {
    set setup [get_property $endpoint slack_max]
    if { ![string is double -strict $setup] } {
      set setup 1e9
    }
    if { $setup >= 1.2 } {
      set cell sg13g2_dlygate4sd3_1
    } elseif { $setup >= 0.6 } {
      set cell sg13g2_dlygate4sd1_1
    } elseif { $setup >= 0.3 } {
      set cell sg13g2_buf_1
    } else {
      puts [format "hold endpoint %s (%.3f ns) left: setup slack %.3f ns" [get_full_name $endpoint] $slack $setup]
      continue
    }
    if { [catch { insert_buffer -buffer_cell $cell -load_pins $endpoint \
                    -buffer_name ${::hold_prefix}_delay -net_name ${::hold_prefix}_net } message] } {
      puts "delay cell at [get_full_name $endpoint] skipped: $message"
      continue
    }
    puts [format "hold endpoint %s (%.3f ns, setup %.3f ns): %s" [get_full_name $endpoint] $slack $setup $cell]
    incr count
  }
  return $count
}
# ------------------------------------------------------------------------------

# Every other cell is locked, so that only new and resized cells move
proc legalize_changes { cells_before } {
  global block
  set locked_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] != "PLACED" || ![dict exists $cells_before $name] } {
      continue
    }
    if { [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked_cells $inst
    }
  }
  detailed_placement
  foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# A net is touched when one of its cells is new, removed, resized or moved;
# each touched net loses its wires
proc destroy_touched_wires { cells_before } {
  global block
  set touched_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name] } {
      lassign [dict get $cells_before $name] master location
      if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
        continue
      }
    } elseif { [[$inst getMaster] isFiller] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched_nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $cells_before] {
    if { [$block findInst $name] == "NULL" } {
      foreach net_name [lindex [dict get $cells_before $name] 2] {
        dict set touched_nets $net_name 1
      }
    }
  }
  set destroyed 0
  foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "touched nets: [dict size $touched_nets], wires destroyed: $destroyed"
}

set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Antenna repair and detailed routing, round after round until no net is
# over its ratio, within ECO_ANTENNA_ROUNDS rounds. Each round's reroute can
# make a new violation: run 011's single round left 7 nets of 63, and a
# second round on its result (run 012) cleared them. Diodes need free
# sites, so the fill makes way for them in each round.
proc antenna_rounds {} {
  global route_args
  set antenna_round 0
  while { [check_antennas] > 0 } {
    if { $antenna_round >= $::env(ECO_ANTENNA_ROUNDS) } {
      puts "antenna repair: nets still over the ratio after $antenna_round rounds"
      break
    }
    incr antenna_round
    puts "antenna repair: round $antenna_round"
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args
  }
  puts "antenna repair: $antenna_round rounds"
}

# The end of every round: legalize the changes, route the touched nets again
# and repair antennas. A routed database written before the antenna rounds
# is kept when a name is given.
proc route_changes { cells_before { routed_db "" } } {
  global route_args
  legalize_changes $cells_before
  destroy_touched_wires $cells_before
  global_route -end_incremental
  detailed_route {*}$route_args
  if { $routed_db ne "" } {
    write_db $routed_db
  }
  antenna_rounds
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
}

# SRAM pins over the bars, each with its net's driver: an input whose slew
# is over ECO_MACRO_SLEW, an output whose load is over ECO_MACRO_CAP
proc sram_nets_over {} {
  global block
  set over [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
        continue
      }
      set ends [net_ends $net]
      if { [llength $ends] == 0 } {
        continue
      }
      lassign $ends driver loads
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [dict exists $over [$net getName]] } {
        continue
      }
      if { [$iterm isInputSignal] } {
        set slew [get_property [get_pins $name] slew_max]
        if { $slew > $::env(ECO_MACRO_SLEW) } {
          puts [format "SRAM input %s: slew %.3f ns" $name $slew]
          dict set over [$net getName] [list $net $driver]
        }
      } elseif { [macro_net_over $net $driver $loads] } {
        puts "SRAM output $name: load over $::env(ECO_MACRO_CAP) pF"
        dict set over [$net getName] [list $net $driver]
      }
    }
  }
  return $over
}
