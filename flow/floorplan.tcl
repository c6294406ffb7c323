# ==============================================================================
# floorplan.tcl    Macro placement, halos and the monitor keep-out
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

lassign [master_size $::floorplan(state_ram_master)] ram_width  ram_height
lassign [master_size $::floorplan(bank_master)]      bank_width bank_height
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1

proc place_on_grid { inst x y orientation } {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  $inst setOrient $orientation
  $inst setLocation [expr { round([dbu $x] / double($grid)) * $grid }] \
                    [expr { round([dbu $y] / double($grid)) * $grid }]
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Bank array
# ------------------------------------------------------------------------------

# Two columns, one per buffer, with the east margin beside the link pins. The
# north row's top edge stays below the keep-out. The north row is in R0 and
# the south row in MX, so all pins face the channel between the rows.
set east_column_x [expr { $core_x1 - $::floorplan(east_margin) - $bank_width }]
set west_column_x [expr { $east_column_x - $::floorplan(column_gap) - $bank_width }]
set north_row_y   [expr { $keepout_y0 - $::floorplan(keepout_gap) - $bank_height }]
set south_row_y   [expr { $core_y0 + $::floorplan(south_strip) }]

if { $west_column_x < $core_x0 + $ram_width + $::floorplan(vertical_channel) } {
  utl::error FLW 902 "The bank array leaves less than the vertical channel beside the state RAMs"
}

place_on_grid [find_macro $::floorplan(bank_master) *bank_0*] $west_column_x $north_row_y R0
place_on_grid [find_macro $::floorplan(bank_master) *bank_1*] $west_column_x $south_row_y MX
place_on_grid [find_macro $::floorplan(bank_master) *bank_2*] $east_column_x $north_row_y R0
place_on_grid [find_macro $::floorplan(bank_master) *bank_3*] $east_column_x $south_row_y MX

# ------------------------------------------------------------------------------
# State RAMs
# ------------------------------------------------------------------------------

# Flush with the west edge. Each lane's pol X RAM lies at the core's edge
# with its pins toward the lane gap, which holds the pol X state update. The
# pol Y RAM lies inward with its pins toward the band between the lanes,
# where the pol Y state update sits beside the input stage and requantizers
# that it shares nets with. With pol Y facing the lane gap as first planned,
# the placer split its logic around the RAM, and the routes between the two
# parts went round the RAM (see the runs' record of the first routed layout).
set lane_0_y_row [expr { $core_y1 - 2 * $ram_height - $::floorplan(lane_gap) }]
set lane_1_y_row [expr { $core_y0 + $ram_height + $::floorplan(lane_gap) }]

if { $lane_1_y_row + $ram_height + 2 * $::floorplan(halo) >= $lane_0_y_row } {
  utl::error FLW 903 "The lanes' state RAMs leave no band between them"
}

place_on_grid [find_macro $::floorplan(state_ram_master) *lane_0*ram_x*] $core_x0 [expr { $core_y1 - $ram_height }] R0
place_on_grid [find_macro $::floorplan(state_ram_master) *lane_0*ram_y*] $core_x0 $lane_0_y_row R0
place_on_grid [find_macro $::floorplan(state_ram_master) *lane_1*ram_x*] $core_x0 $core_y0 MX
place_on_grid [find_macro $::floorplan(state_ram_master) *lane_1*ram_y*] $core_x0 $lane_1_y_row MX

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

# Hard placement blockages a halo wide around each macro, inside the core
set halo $::floorplan(halo)
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0  [expr { max([$core xMin], [$box xMin] - [dbu $halo]) }]
  set y0  [expr { max([$core yMin], [$box yMin] - [dbu $halo]) }]
  set x1  [expr { min([$core xMax], [$box xMax] + [dbu $halo]) }]
  set y1  [expr { min([$core yMax], [$box yMax] + [dbu $halo]) }]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ------------------------------------------------------------------------------
# Monitor keep-out
# ------------------------------------------------------------------------------

# No cells, and no wires on Metal1 to Metal5. TopMetal1 and TopMetal2 may cross.
set keepout [list [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}
