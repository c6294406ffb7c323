# ==============================================================================
# fences_session.tcl    The members' placement, in a session of its own
# ==============================================================================

# Called by fences_place (fences.tcl) with FENCE_WORK naming its folder: a
# copy of the design, and the members' names. Only the members stay, with
# pins where the other cells on their nets lie; every place but the lane
# gaps is blocked. The members' places go to places.txt.

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FENCE_WORK)/design.odb
set block [ord::get_db_block]

set members [dict create]
set member_file [open $::env(FENCE_WORK)/members.txt r]
foreach name [split [read $member_file] "\n"] {
  if { $name ne "" } {
    dict set members $name 1
  }
}
close $member_file

# The other cells on a member's net become pins at their places: a fixed
# cell would count its area into the placer's fixed area a second time under
# the blockages below. Nets with over fanout_limit pins (resets, scan
# enable) get no pin, as they pull every way. The design's own ports go, so
# that the copy has these pins alone.
set fanout_limit 50
foreach bterm [$block getBTerms] {
  odb::dbBTerm_destroy $bterm
}
set tech  [[ord::get_db] getTech]
set layer [$tech findLayer Metal2]
set half  [dbu 0.1]
set pins  0
set nets  [dict create]
foreach name [dict keys $members] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= $fanout_limit } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {net_name net} $nets {
  set index 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [dict exists $members [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set bterm [odb::dbBTerm_create $net "fence_pin_[incr pins]"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
    $bpin setPlacementStatus FIRM
  }
}
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $members $name] || [[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst getPlacementStatus] in {PLACED NONE UNPLACED} } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "fence session: [dict size $members] members, $pins pins for their neighbours, $removed cells left out"

# Everything but the gaps blocked
set core [$block getCoreArea]
set gaps [lsort -integer -index 1 [list [lane_gap_box 0] [lane_gap_box 1]]]
set y [$core yMin]
foreach gap $gaps {
  lassign $gap x0 y0 x1 y1
  odb::dbBlockage_create $block [$core xMin] $y [$core xMax] $y0
  odb::dbBlockage_create $block $x1 $y0 [$core xMax] $y1
  set y $y1
}
odb::dbBlockage_create $block [$core xMin] $y [$core xMax] [$core yMax]

global_placement -density $::env(FENCE_DENSITY)

set places [open $::env(FENCE_WORK)/places.txt w]
foreach name [dict keys $members] {
  set inst [$block findInst $name]
  puts $places [list $name {*}[$inst getLocation]]
}
close $places
