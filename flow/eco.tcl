# ==============================================================================
# eco.tcl    Timing and electrical ECO on the routed database
# ==============================================================================

# The design without the SDC that the flow wrote: re-reading the flow's SDC
# over it, with the tree of 0f56998, crashed the timer (signal 11 in
# ArrivalVisitor::enqueueRefPinInputDelays, run 011), as the written SDC
# names its reference pins in a form that reads back as a module pin.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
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
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Cells before the repairs
# ------------------------------------------------------------------------------

# Routing layers as in the flow's global route, clock nets on Metal4 and
# Metal5. Without them the ECO routed the clock nets that its tree buffers
# touched on any signal layer, and the latest core sink came 0.1 ns later.
source $::env(FASTROUTE_TCL)

remove_fillers
global_route -start_incremental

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
set cells_before [cell_snapshot]

# ------------------------------------------------------------------------------
# Core tree balance
# ------------------------------------------------------------------------------

# The core tree's branches carry different loads and wire, so their sinks
# spread over more than the skew limit once routed (run 013: 1.892 to
# 2.611 ns at the slow corner, against 0.6 ns). Each highest branch whose
# every sink arrives more than ECO_TREE_TARGET before the latest sink gets a
# buffer at its input, round after round, so the early branches move
# towards the late ones and the insertion stays as it is.
proc tree_walk { root } {
  global block tree_children tree_sinks tree_parent tree_order
  array unset tree_children
  array unset tree_sinks
  array unset tree_parent
  set tree_order {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree_order $name
    set tree_children($name) {}
    set tree_sinks($name)    {}
    foreach iterm [[$block findInst $name] getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_inst [$load getInst]
        set master    [[$load_inst getMaster] getName]
        set term      [[$load getMTerm] getName]
        if { [regexp {^sg13g2_(buf|inv|slgcp)_} $master] } {
          lappend tree_children($name) [$load_inst getName]
          set tree_parent([$load_inst getName]) $name
          lappend queue [$load_inst getName]
        } elseif { [$load isClocked] || $term in {CLK A_CLK B_CLK} } {
          lappend tree_sinks($name) [get_pins "[$load_inst getName]/$term"]
        }
      }
    }
  }
}

# Latest and earliest sink arrival below each tree cell
proc tree_arrivals { name } {
  global tree_children tree_sinks tree_latest tree_earliest
  set latest   -1e9
  set earliest 1e9
  foreach pin $tree_sinks($name) {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      utl::error FLW 933 "no clock arrival at [get_full_name $pin]"
    }
    set latest   [expr { max($latest, $arrival) }]
    set earliest [expr { min($earliest, $arrival) }]
  }
  foreach child $tree_children($name) {
    tree_arrivals $child
    set latest   [expr { max($latest, $tree_latest($child)) }]
    set earliest [expr { min($earliest, $tree_earliest($child)) }]
  }
  set tree_latest($name)   $latest
  set tree_earliest($name) $earliest
}

set tree_root    $::env(ECO_TREE_ROOT)
set tree_buffers 0
for { set round 1 } { $round <= $::env(ECO_TREE_ROUNDS) } { incr round } {
  tree_walk $tree_root
  tree_arrivals $tree_root
  set latest $tree_latest($tree_root)
  puts [format "core tree round %d: sinks from %.3f to %.3f ns" $round $tree_earliest($tree_root) $latest]

  # The highest early branches: an early branch under an early parent waits
  set early {}
  foreach name $tree_order {
    if { $name eq $tree_root || $tree_latest($name) >= $latest - $::env(ECO_TREE_TARGET) } {
      continue
    }
    set parent $tree_parent($name)
    if { $parent ne $tree_root && $tree_latest($parent) < $latest - $::env(ECO_TREE_TARGET) } {
      continue
    }
    lappend early $name
  }
  if { [llength $early] == 0 } {
    break
  }
  foreach name $early {
    foreach iterm [[$block findInst $name] getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
        insert_buffer -buffer_cell $::env(ECO_TREE_CELL) -load_pins [get_pins "$name/[[$iterm getMTerm] getName]"] \
          -buffer_name eco_tree_delay -net_name eco_tree_net
        incr tree_buffers
      }
    }
  }
}
tree_walk $tree_root
tree_arrivals $tree_root
puts [format "core tree: %d buffers on early branches, sinks from %.3f to %.3f ns" \
        $tree_buffers $tree_earliest($tree_root) $tree_latest($tree_root)]

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

# Slew, capacitance and fanout
#
# With extracted parasitics and no estimate, setup repair builds no buffer
# tree (RSZ-0075) and only resizes. A placement estimate instead stopped the
# incremental global router (GRT-0703). The margins make repair_design
# buffer the slowest routed nets, which carry the worst setup paths.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN)  $::env(ECO_CAP_MARGIN)
repair_design_helper

# Slow routed nets
#
# With extracted parasitics the resizer buffers no net (RSZ-0075 above), so
# a weak cell that drives a long route keeps it: in run 008 an xor2_1 drove
# 0.30 pF round a state RAM at a slew of 3.8 ns and took 2.9 ns of the worst
# setup path. Every signal net whose driver's slew at the slow corner is over
# the threshold gets a strong buffer beside its driver: the driver moves to
# a new short net into the buffer, and the buffer drives the old net and its
# route. The timer drops the old net's extracted network once its driver
# pin has gone, so the net carries the wire capacitance of its pins' box
# (the layers' mean) until the router has run, and the repairs below see
# the buffer's effect, hold above all (run 011's first try put the buffers
# after the repairs; the faster nets then missed hold at SRAM address pins).
# A net on an SRAM pin also gets the buffer when the SRAM input's slew or the
# SRAM output's load is near the macro's limit (run 013: bank_0 A_DOUT[30]
# drove 65.5 fF against 64 over 233 um of route to one buffer). The buffer
# then goes at the SRAM output pin, not at the macro's origin.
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
# round's names and could not create its cells
set drive_prefix    "eco_drive_[regsub -all {[^A-Za-z0-9]} $::env(FLOW_VARIANT) _]"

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

foreach net [$block getNets] {
  set ends [net_ends $net]
  if { [llength $ends] == 0 } {
    continue
  }
  lassign $ends driver loads
  set driver_inst [$driver getInst]
  set pin [get_pins -quiet "[$driver_inst getName]/[[$driver getMTerm] getName]"]
  if { $pin eq "" } {
    utl::error FLW 931 "no timing pin for [$driver_inst getName]/[[$driver getMTerm] getName]"
  }
  if { [get_property $pin slew_max] <= $drive_threshold && ![macro_net_over $net $driver $loads] } {
    continue
  }
  drive_buffer $net $driver
}
puts "strong buffers on slow nets and SRAM nets: $drive_count (driver slew over $drive_threshold ns)"

# Setup, then hold at both corners, with delay cells allowed
repair_timing_helper -setup
repair_timing_helper -hold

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
                    -buffer_name eco_hold_delay -net_name eco_hold_net } message] } {
      puts "delay cell at [get_full_name $endpoint] skipped: $message"
      continue
    }
    puts [format "hold endpoint %s (%.3f ns, setup %.3f ns): %s" [get_full_name $endpoint] $slack $setup $cell]
    incr count
  }
  return $count
}
puts "delay cells on hold endpoints: [hold_delay_cells [hold_endpoints 0.0]]"

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Legalization, routing and antenna repair of a round's changes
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

legalize_changes $cells_before
destroy_touched_wires $cells_before
global_route -end_incremental
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/6_eco_routed.odb
antenna_rounds

# ------------------------------------------------------------------------------
# Mend rounds on the round's own routing
# ------------------------------------------------------------------------------

# The repairs above time new and rerouted nets from their pins' box, and
# nothing timed the layout after its last routing: run 016's round ended at
# +0.06 ns of hold on that reading and sign-off found -0.056 ns at four SRAM
# data inputs, and an SRAM output that read 40.6 fF before the round drove
# 76.1 fF after it (limit 64). Each mend round extracts the routed layout as
# sign-off extracts it (flow/scripts/extract_corners.tcl), times it at the
# slow and fast corners, and mends only what is under or over its bar:
# a delay cell on each hold endpoint under ECO_MEND_HOLD (ns), and a strong
# buffer at each SRAM net over ECO_MACRO_SLEW or ECO_MACRO_CAP. The round
# then legalizes, routes and repairs antennas as above, and the next round
# times the result again, for at most ECO_MEND_ROUNDS rounds.

# The kit's via resistances from the technology LEF
set kit_cut_ohms {}
set lef   [open $::env(TECH_LEF)]
set layer ""
set cut   0
foreach line [split [read $lef] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line match name] } {
    set layer $name
    set cut   0
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line match ohms] } {
    lappend kit_cut_ohms $layer $ohms
    set cut 0
  } elseif { [regexp {^\s*END\s+(\S+)} $line match name] && $name eq $layer } {
    set layer ""
    set cut   0
  }
}
close $lef
if { [llength $kit_cut_ohms] == 0 } {
  utl::error FLW 935 "no cut layer resistance in $::env(TECH_LEF)"
}
define_process_corner -ext_model_index 0 X

# Extraction with the kit's via resistance; the database keeps the flow's
# values for its own estimates
proc extract_routed { round } {
  global kit_cut_ohms
  set tech  [ord::get_db_tech]
  set saved {}
  foreach {name ohms} $kit_cut_ohms {
    set tech_layer [$tech findLayer $name]
    lappend saved $tech_layer [$tech_layer getResistance]
    $tech_layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(SPEF_RULES)
  foreach {tech_layer ohms} $saved {
    $tech_layer setResistance $ohms
  }
  foreach {corner spef_corner factor} {slow slow_1p08V_125C 1.12 fast fast_1p32V_m40C 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set spef $::env(ECO_SPEF_DIR)/mend_${round}_$spef_corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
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

set mend_round 0
while { 1 } {
  extract_routed $mend_round
  report_worst_slack -max
  report_worst_slack -min
  set sram_over [sram_nets_over]
  set hold_left [hold_endpoints $::env(ECO_MEND_HOLD)]
  puts [format "mend check %d: %d SRAM nets over the bars, %d hold endpoints under %s ns" \
          $mend_round [dict size $sram_over] [expr { [llength $hold_left] / 2 }] $::env(ECO_MEND_HOLD)]
  foreach {endpoint slack} $hold_left {
    puts [format "  hold %s %.3f ns" [get_full_name $endpoint] $slack]
  }
  if { [dict size $sram_over] + [llength $hold_left] == 0 } {
    break
  }
  if { $mend_round >= $::env(ECO_MEND_ROUNDS) } {
    puts "mend: still open after $mend_round rounds"
    break
  }
  incr mend_round
  set cells_before [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  dict for {name ends} $sram_over {
    drive_buffer {*}$ends
  }
  # The buffers change the timing, so hold is read again before the delay cells
  set delays [hold_delay_cells [hold_endpoints $::env(ECO_MEND_HOLD)]]
  puts "mend round $mend_round: [dict size $sram_over] SRAM net buffers, $delays delay cells"
  legalize_changes $cells_before
  destroy_touched_wires $cells_before
  global_route -end_incremental
  detailed_route {*}$route_args
  antenna_rounds
}
puts "mend rounds: $mend_round"
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
