# ==============================================================================
# route.tcl    Global routing capacity and antenna repair
# ==============================================================================

# The same file serves ahead of global routing and after it, and the routes
# in the database tell the two apart.

if { ![grt::have_routes] } {

  # Capacity held back per layer
  #
  # Crowding Metal2 slows detailed routing most, as Metal2 and Metal3 carry
  # the cells' pin access. Metal5 is the only signal layer over the macros.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  # Antenna diodes at the SRAM inputs and at the gates they drive
  # (diodes.tcl), legalized before the first route
  source $::env(FLOW_DIR)/diodes.tcl
  pin_diodes grt
  detailed_placement
  check_placement -verbose
  diode_report grt

  # SRAM hold before the general repair
  #
  # The stage's timing repair follows global routing with no hook between,
  # and its hold repair put delay cells on shared drivers again where the
  # routed estimate asked more of an SRAM pin than the tree stage had given
  # (run 014: 154 hold buffers, the first ones for SRAM data pins). So the
  # flow's repair_timing_helper first runs the SRAM step, on global-route
  # parasitics.
  source $::env(FLOW_DIR)/macro_hold.tcl
  if { [info procs orfs_repair_timing_helper] eq "" } {
    rename repair_timing_helper orfs_repair_timing_helper
    proc repair_timing_helper { args } {
      macro_hold global_routing
      orfs_repair_timing_helper {*}$args
    }
  }

} else {

  # Diodes for SRAM pins that the stage's repairs moved to a new net (a
  # delay cell at an SRAM input), legalized and routed as the stage does
  # after its own repairs
  source $::env(FLOW_DIR)/diodes.tcl
  global_route -start_incremental
  pin_diodes grt_repair
  detailed_placement
  global_route -end_incremental
  diode_report grt_repair

  # Antenna repair
  #
  # A margin on the ratio leaves room for the detours that detailed routing
  # adds to long nets.
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

  # Summary
  estimate_parasitics -global_routing
  source $::env(FLOW_DIR)/scripts/stage_summary.tcl
  stage_summary 5_1_grt "global routing"
}
