# ==============================================================================
# eco.tcl    Timing and electrical ECO on the routed database
# ==============================================================================

set eco_odb       $::env(RESULTS_DIR)/6_final.odb
set eco_spef_slow $::env(ECO_SPEF_SLOW)
set eco_spef_fast $::env(ECO_SPEF_FAST)
source [file join [file dirname [info script]] eco_common.tcl]

# ------------------------------------------------------------------------------
# Cells before the repairs
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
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

puts "delay cells on hold endpoints: [hold_delay_cells [hold_endpoints 0.0]]"

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Legalization, routing and antenna repair
# ------------------------------------------------------------------------------

# Antenna diodes for the SRAM pins that the repairs moved to new nets
pin_diodes eco

route_changes $cells_before $::env(RESULTS_DIR)/6_eco_routed.odb
diode_report eco

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
