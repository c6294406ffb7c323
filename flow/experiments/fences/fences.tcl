# ==============================================================================
# fences.tcl    Each lane's pol X update placed in its lane gap
# ==============================================================================

# A lane's two state RAMs block Metal1 to Metal4, and Metal5 runs east-west
# over them, so a net between the lane gap and the band beyond the pol Y RAM
# is routed round the RAM's east end. The global placer counts a net's
# bounding box and does not see that detour: without a fence it put part of
# the pol Y power logic in the lane gap, and those nets carried the worst
# setup paths, the clock slew and the antenna misses of run 008.
#
# The pol X update of each lane belongs in its lane gap: its registers and
# every cell whose fan-out reaches only those registers and the pol X RAM
# (the members). The global placer's regions do not serve: it counts every
# fixed cell of the core into a region's area, set each region's density
# below zero and diverged (GPL-0302, GPL-0305); nor does a second placement
# with the other cells fixed under blockages, whose area it counts twice.
# So each global placement runs with the lane gaps blocked (fences_block),
# and then (fences_place) the members are placed alone, in a session of
# their own (fences_session.tcl), on a copy of the design where pins stand
# for the other cells on the members' nets, with everything but the gaps
# blocked. The members take those places in the design; legalization then
# moves every cell only a little.

source $::env(FLOW_DIR)/setup.tcl

# This folder, for the members' session
set ::fence(dir) [file dirname [file normalize [info script]]]

# Sequential cells and macros end a cone
proc fence_is_endpoint { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]] }]
}

# Pins whose nets a cone does not follow
set ::fence(skipped_pins) {CLK GATE SCE SCD SCI SE}

# Members of a lane's pol X fence: the update's registers, and the cells
# whose every load is a member or an input of a member register or of the
# pol X RAM
proc fence_members { lane } {
  set block [ord::get_db_block]
  set owned_pattern "u_lane_${lane}.u_state_update_x.*"
  set ram_pattern   "u_lane_${lane}.u_state_ram_x.*"

  # Endpoints that belong to the fence
  set registers {}
  set owned [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![fence_is_endpoint $inst] } {
      continue
    }
    if { [string match $owned_pattern $name] && ![[$inst getMaster] isBlock] } {
      lappend registers $inst
      dict set owned $name 1
    } elseif { [string match $ram_pattern $name] } {
      dict set owned $name 1
    }
  }

  # Candidates: the combinational fan-in cones of the owned endpoints
  set candidates [dict create]
  set queue {}
  foreach name [dict keys $owned] {
    lappend queue [$block findInst $name]
  }
  while { [llength $queue] > 0 } {
    set inst  [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [lsearch -exact $::fence(skipped_pins) [[$iterm getMTerm] getName]] >= 0 } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if { [fence_is_endpoint $source] || [dict exists $candidates $source_name] } {
          continue
        }
        dict set candidates $source_name 1
        lappend queue $source
      }
    }
  }

  # A candidate stays only while every load is an owned endpoint or a
  # candidate that stays; shared cells leave, and with them their cones
  set changed 1
  while { $changed } {
    set changed 0
    foreach name [dict keys $candidates] {
      set inst [$block findInst $name]
      set keep 1
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" } {
          continue
        }
        if { [llength [$net getBTerms]] > 0 } {
          set keep 0
          break
        }
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set load_name [[$load getInst] getName]
          if { ![dict exists $owned $load_name] && ![dict exists $candidates $load_name] } {
            set keep 0
            break
          }
        }
        if { !$keep } {
          break
        }
      }
      if { !$keep } {
        dict unset candidates $name
        set changed 1
      }
    }
  }

  set members $registers
  foreach name [dict keys $candidates] {
    lappend members [$block findInst $name]
  }
  return $members
}


# Before a global placement: no cell in the lane gaps
proc fences_block { } {
  set block [ord::get_db_block]
  foreach lane {0 1} {
    odb::dbBlockage_create $block {*}[lane_gap_box $lane]
  }
  puts "fences: lane gaps blocked"
}

# The blockages that fences_block made
proc fences_gap_blockages { } {
  set gaps [list [lane_gap_box 0] [lane_gap_box 1]]
  set found {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if { [lsearch -exact $gaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0 } {
      lappend found $blockage
    }
  }
  return $found
}

# Target density of the members' placement in the gaps, which they fill to
# 52 %
set ::fence(density) 0.70

# After a global placement: the members into their gaps
proc fences_place { } {
  set block   [ord::get_db_block]
  set work    [file join $::env(OBJECTS_DIR) fences]
  file mkdir $work

  foreach blockage [fences_gap_blockages] {
    odb::dbBlockage_destroy $blockage
  }

  set names {}
  foreach lane {0 1} {
    set members [fence_members $lane]
    set area 0.0
    foreach inst $members {
      lappend names [$inst getName]
      set master [$inst getMaster]
      set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    }
    lassign [lane_gap_box $lane] x0 y0 x1 y1
    set box_area [expr { [microns [expr { $x1 - $x0 }]] * [microns [expr { $y1 - $y0 }]] }]
    puts [format "fence lane_%d_pol_x: %.1f %.1f %.1f %.1f um, %d members, %.0f um2 of %.0f um2 (%.1f%%)" \
            $lane [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
            [llength $members] $area $box_area [expr { 100.0 * $area / $box_area }]]
  }
  set member_file [open $work/members.txt w]
  puts $member_file [join $names "\n"]
  close $member_file

  write_db $work/design.odb
  set ::env(FENCE_WORK)    $work
  set ::env(FENCE_DENSITY) $::fence(density)
  set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1 }]
  set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  if { [catch { exec $openroad -exit -no_init -threads $threads $::fence(dir)/fences_session.tcl \
                  >& $work/session.log } message] } {
    utl::error FLW 922 "the members' placement session failed, see $work/session.log: $message"
  }

  set places [open $work/places.txt r]
  set placed 0
  while { [gets $places line] >= 0 } {
    lassign $line name x y
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 923 "no instance $name to place"
    }
    $inst setLocation $x $y
    incr placed
  }
  close $places
  if { $placed != [llength $names] } {
    utl::error FLW 924 "$placed of [llength $names] members placed"
  }

  # Where the cells ended
  foreach lane {0 1} {
    lassign [lane_gap_box $lane] x0 y0 x1 y1
    set inside_members 0
    set inside_others  0
    set members [dict create]
    foreach inst [fence_members $lane] {
      dict set members [$inst getName] 1
    }
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        if { [dict exists $members [$inst getName]] } {
          incr inside_members
        } else {
          incr inside_others
        }
      }
    }
    puts "fence lane_${lane}_pol_x: $inside_members of [dict size $members] members and $inside_others other cells inside"
  }
}
