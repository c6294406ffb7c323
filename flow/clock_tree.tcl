# ==============================================================================
# clock_tree.tcl    Own balanced core clock tree from the test mux
# ==============================================================================

# The tree builder's binary H-tree took nine or ten levels of buf_16 to the
# core's 6,600 sinks, and six delay buffers on top to balance the gated
# branches, for 4.3 ns of insertion at the slow corner against a limit of
# 2.7 ns (first routed layout). A tree of fanout up to 8, Liberty's limit,
# needs far fewer levels. This tree has the same number of buffers on every path from the
# root to a register, counting a clock gate as one, so that gated and free
# branches match by construction:
#
#   test mux -> root buffer -> tree net -> top buffers, then
#   five levels -> registers and macros
#   lane gate -> gate buffer -> three levels -> lane registers
#   east buffer -> entry or read gate -> gate buffer -> two levels
#
# Each net's loads are split into groups by halving along the longer side of
# their box, with a buffer at each group's mean place. The loads per net
# stay at 8 or fewer. Detailed placement legalizes the buffers afterwards.

namespace eval clock_tree {
  variable buffer_master sg13g2_buf_16
  variable leaf_master   sg13g2_buf_8
  variable max_fanout    8
  variable tree_levels   5
  variable count         0
  variable top_split     3
  # Walls: each lane's gap, and the pol Y RAM between it and the band, as
  # {gap_box wall_box} in database units (set by the caller)
  variable walls         {}
  # Groups part by side of a wall only below a lane gate (build_gated). In
  # the free registers' tree the few that lie in a gap got a group of their
  # own, whose light buffers clocked them 0.3 ns before the rest (the core
  # tree's earliest sinks, u_input_stage.beat_data, in run 011).
  variable part_sides    0
  # Leaves part by side of a wall in every tree. Run 013's free tree hung
  # registers in a lane gap and registers or RAM clock pins across the pol Y
  # RAM on three buf_8 leaves (clock_tree_9, 24 and 167: up to 0.25 pF of
  # wire round the RAM's end, clock slew up to 216 ps at the typical corner
  # against 150 ps, and the lane 1 pol Y RAM clocked 0.32 ns after its
  # write_data registers, which left hold +0.0015 ns at its B_DIN[0]).
  # Parting at the last level only keeps every level above shared, so a gap
  # leaf is lighter but not a whole branch early. On run 013's placement it
  # parts those three leaves and no leaf is left with sinks on two sides.
  variable part_leaves   1
  variable parted_leaves 0
}

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

# Input pins on a net, each as {iterm x y}: a cell's pin at the middle of its
# instance, a macro's pin at the pin itself, since a state RAM's middle lies
# on the far side of the RAM from its clock pins
proc clock_tree::loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    lappend loads [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $loads
}

proc clock_tree::mean_place { loads } {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr { $x + [lindex $load 1] }]
    set y [expr { $y + [lindex $load 2] }]
  }
  set count [llength $loads]
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

# The side of a wall that a load lies on: the index of the lane gap that
# holds it, or -1 outside every gap. The gap reaches past the RAMs' edges
# by a halo, as a RAM's clock pins on the gap side lie just inside the RAM
# (the middle of u_lane_0.u_state_ram_x's pin, 0.1 um beyond the halo).
proc clock_tree::side_of { load } {
  variable walls
  set x [lindex $load 1]
  set y [lindex $load 2]
  set halo [ord::microns_to_dbu [expr { 2 * $::floorplan(halo) }]]
  set index 0
  foreach wall $walls {
    lassign [lindex $wall 0] x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 - $halo && $y <= $y1 + $halo } {
      return $index
    }
    incr index
  }
  return -1
}

# Split loads into a number of groups of near equal size. Loads on both
# sides of a state RAM are first parted by side, with groups in proportion
# and at least one a side, so that no group's buffer sits over a RAM with
# wires round its end to the far side. Each side is then split by halving
# along the longer side of its box each time.
proc clock_tree::split_loads { loads groups capacity } {
  variable part_sides
  if { $groups <= 1 } {
    return [list $loads]
  }
  if { !$part_sides } {
    return [split_geometric $loads $groups $capacity]
  }
  set sides [dict create]
  foreach load $loads {
    dict lappend sides [side_of $load] $load
  }
  if { [dict size $sides] > 1 && [dict size $sides] <= $groups } {
    set result {}
    set left_groups $groups
    set left_loads  [llength $loads]
    set keys [lsort -integer [dict keys $sides]]
    foreach key $keys {
      set side_loads [dict get $sides $key]
      set count [llength $side_loads]
      set others [expr { [llength $keys] - [lsearch -exact $keys $key] - 1 }]
      if { $others == 0 } {
        set side_groups $left_groups
      } else {
        set side_groups [expr { round($left_groups * double($count) / $left_loads) }]
        set side_groups [expr { max(1, min($side_groups, $left_groups - $others)) }]
      }
      set result [concat $result [split_geometric $side_loads $side_groups $capacity]]
      incr left_groups -$side_groups
      incr left_loads  -$count
    }
    return $result
  }
  return [split_geometric $loads $groups $capacity]
}

# Leaves parted by side of a wall: each side gets the leaves its loads need,
# and any leaf left over goes to the largest side. Where parting would need
# more leaves than one net may drive, the leaves are split as before.
proc clock_tree::split_leaves { loads leaves } {
  variable max_fanout
  set sides [dict create]
  foreach load $loads {
    dict lappend sides [side_of $load] $load
  }
  if { [dict size $sides] < 2 } {
    return [split_geometric $loads $leaves $max_fanout]
  }
  set needed 0
  foreach key [dict keys $sides] {
    set count [llength [dict get $sides $key]]
    dict set side_leaves $key [expr { int(ceil($count / double($max_fanout))) }]
    incr needed [dict get $side_leaves $key]
  }
  if { $needed > $max_fanout } {
    return [split_geometric $loads $leaves $max_fanout]
  }
  if { $needed < $leaves } {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[lmap key [dict keys $sides] { list $key [llength [dict get $sides $key]] }]]] 0]
    dict incr side_leaves $largest [expr { $leaves - $needed }]
  }
  variable parted_leaves
  incr parted_leaves
  set result {}
  foreach key [lsort -integer [dict keys $sides]] {
    set result [concat $result [split_geometric [dict get $sides $key] [dict get $side_leaves $key] $max_fanout]]
  }
  return $result
}

# The cut falls in the widest gap between neighbouring loads within half a
# group of the even cut, as far as each part's groups can hold its loads
# (capacity per group). An even cut alone hung a few registers of one
# cluster on a branch of another: in run 019 a lane 1 leaf drove six
# registers and a seventh 360 um away, the core tree's latest sink.
proc clock_tree::split_geometric { loads groups capacity } {
  if { $groups <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis   [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]

  set count        [llength $loads]
  set first_groups [expr { $groups / 2 }]
  set even         [expr { round($count * double($first_groups) / $groups) }]
  set window       [expr { $count / $groups / 2 }]
  set low  [expr { max(1, $even - $window, $count - ($groups - $first_groups) * $capacity) }]
  set high [expr { min($count - 1, $even + $window, $first_groups * $capacity) }]
  set cut  $even
  if { $low <= $high } {
    set cut  [expr { max($low, min($high, $even)) }]
    set wide -1
    for { set index $low } { $index <= $high } { incr index } {
      set gap [expr { [lindex $sorted $index $axis] - [lindex $sorted [expr { $index - 1 }] $axis] }]
      if { $gap > $wide || ($gap == $wide && abs($index - $even) < abs($cut - $even)) } {
        set wide $gap
        set cut  $index
      }
    }
  }
  return [concat \
    [split_geometric [lrange $sorted 0 [expr { $cut - 1 }]] $first_groups $capacity] \
    [split_geometric [lrange $sorted $cut end] [expr { $groups - $first_groups }] $capacity]]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

proc clock_tree::move_load { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# A buffer at a place, driven from a net, driving a new net
proc clock_tree::add_buffer { net x y prefix { master_name "" } } {
  variable buffer_master
  variable count
  if { $master_name eq "" } {
    set master_name $buffer_master
  }
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name   "${prefix}_[incr count]"

  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net

  set out [odb::dbNet_create $block "${name}_clock"]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  return $out
}

# Loads of a net moved under a given number of buffer levels. The last level
# drives full groups of eight, and the levels above share the fanout evenly,
# never leaving a group too large for the levels below it.
proc clock_tree::build_levels { net loads levels prefix } {
  variable max_fanout
  variable leaf_master
  variable buffer_master
  set count [llength $loads]
  if { $levels == 0 } {
    if { $count > $max_fanout } {
      utl::error FLW 911 "[$net getName]: $count loads left for one net"
    }
    foreach load $loads {
      move_load [lindex $load 0] $net
    }
    return
  }

  set leaves [expr { int(ceil($count / double($max_fanout))) }]
  if { $levels == 1 } {
    set groups $leaves
    set master $leaf_master
    variable part_leaves
    variable part_sides
    if { $part_leaves && !$part_sides } {
      foreach group [split_leaves $loads $leaves] {
        lassign [mean_place $group] x y
        set group_net [add_buffer $net $x $y $prefix $master]
        build_levels $group_net $group 0 $prefix
      }
      return
    }
  } else {
    set needed [expr { int(ceil($leaves / pow($max_fanout, $levels - 1))) }]
    set even   [expr { round(pow($leaves, 1.0 / $levels)) }]
    set groups [expr { max($needed, $even, 1) }]
    set master $buffer_master
  }
  if { $groups > $max_fanout } {
    utl::error FLW 912 "[$net getName]: $count loads do not fit under $levels levels"
  }

  set capacity [expr { int(pow($max_fanout, $levels)) }]
  foreach group [split_loads $loads $groups $capacity] {
    lassign [mean_place $group] x y
    set group_net [add_buffer $net $x $y $prefix $master]
    build_levels $group_net $group [expr { $levels - 1 }] $prefix
  }
}

# ------------------------------------------------------------------------------
# Core tree
# ------------------------------------------------------------------------------

proc clock_tree::gate_of { load } {
  set inst [[lindex $load 0] getInst]
  return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

# Loads below a clock gate get their own levels: one buffer beside the gate,
# then enough levels to reach the gate's registers
# The east end of the wall that a set of loads lies on both sides of, or ""
proc clock_tree::mouth_of { loads } {
  variable walls
  set sides [dict create]
  foreach load $loads {
    dict set sides [side_of $load] 1
  }
  if { [dict size $sides] < 2 } {
    return ""
  }
  foreach key [dict keys $sides] {
    if { $key >= 0 } {
      lassign [lindex $walls $key 1] x0 y0 x1 y1
      return [list [expr { $x1 + [ord::microns_to_dbu 20.0] }] [expr { ($y0 + $y1) / 2 }]]
    }
  }
  return ""
}

proc clock_tree::build_gated { gate_load levels } {
  set gate  [[lindex $gate_load 0] getInst]
  set net   [[$gate findITerm GCLK] getNet]
  set loads [loads_of $net]
  foreach load $loads {
    [lindex $load 0] disconnect
  }

  # The gate moves to the mean place of its registers, so that the long wire
  # lies ahead of it, where every branch has one. A gate with registers on
  # both sides of a lane's pol Y RAM goes to the RAM's east end instead,
  # where the routes to the gap and to the band part, as the mean place lies
  # over the RAM.
  lassign [mean_place $loads] x y
  set mouth [mouth_of $loads]
  if { $mouth ne "" } {
    lassign $mouth x y
  }
  $gate setLocation [expr { $x - [[$gate getMaster] getWidth] }] $y
  set box      [$gate getBBox]
  set gate_net [add_buffer $net [$box xMax] [$box yMin] clock_gate_buffer]
  set clock_tree::part_sides 1
  build_levels $gate_net $loads $levels clock_tree_gated
  set clock_tree::part_sides 0
}

proc clock_tree::build_core { mux_name } {
  variable tree_levels
  set block [ord::get_db_block]
  set mux   [$block findInst $mux_name]
  set net   [[$mux findITerm X] getNet]
  set loads [loads_of $net]

  # Root buffer beside the mux, which drives no long wire itself
  set box       [$mux getBBox]
  set tree_net  [add_buffer $net [$box xMax] [$box yMin] clock_tree_root]
  foreach load $loads {
    [lindex $load 0] disconnect
  }

  # Sort the loads: registers and macros, lane gates, and the east gates
  set free_loads {}
  set lane_gates {}
  set east_gates {}
  foreach load $loads {
    if { ![gate_of $load] } {
      lappend free_loads $load
    } elseif { [string match u_lane_* [[[lindex $load 0] getInst] getName]] } {
      lappend lane_gates $load
    } else {
      lappend east_gates $load
    }
  }

  # Free registers: five levels under the tree net, in four groups
  foreach group [split_loads $free_loads 4 [expr { int(pow(8, $tree_levels)) }]] {
    lassign [mean_place $group] x y
    set group_net [add_buffer $tree_net $x $y clock_tree]
    build_levels $group_net $group [expr { $tree_levels - 1 }] clock_tree
  }

  # Lane gates straight on the tree net: gate, gate buffer, three levels
  foreach gate_load $lane_gates {
    move_load [lindex $gate_load 0] $tree_net
    build_gated $gate_load [expr { $tree_levels - 2 }]
  }

  # East gates one buffer down: buffer, gate, gate buffer, two levels
  foreach group [split_loads $east_gates [expr { int(ceil([llength $east_gates] / 8.0)) }] 8] {
    lassign [mean_place $group] x y
    set group_net [add_buffer $tree_net $x $y clock_tree_east]
    foreach gate_load $group {
      move_load [lindex $gate_load 0] $group_net
      build_gated $gate_load [expr { $tree_levels - 3 }]
    }
  }

  # One more level under the tree net, the same for every branch, so that the
  # root buffer drives three short wires instead of eight across the core.
  # Measured at the clock tree stage with placement parasitics, it took the
  # core skew from 0.66 to 0.44 ns and the insertion from 2.56 to 2.44 ns.
  if { $clock_tree::top_split > 1 } {
    set top_loads [loads_of $tree_net]
    foreach load $top_loads {
      [lindex $load 0] disconnect
    }
    foreach group [split_loads $top_loads $clock_tree::top_split 8] {
      lassign [mean_place $group] x y
      set group_net [add_buffer $tree_net $x $y clock_tree_top]
      foreach load $group {
        move_load [lindex $load 0] $group_net
      }
    }
  }

  set fanout [llength [loads_of $tree_net]]
  if { $fanout > 8 } {
    utl::error FLW 914 "the core tree net drives $fanout loads"
  }
  utl::info FLW 915 "core clock tree: [set clock_tree::count] buffers, tree net fanout $fanout"
  utl::info FLW 918 "core clock tree: $clock_tree::parted_leaves leaf groups parted by side of a wall"
}
