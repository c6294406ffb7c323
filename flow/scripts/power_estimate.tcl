# ==============================================================================
# power_estimate.tcl    Power of a flow stage on a simulated workload
# ==============================================================================

# The activity is either sign-off's Tcl file, which sets every pin's toggle
# density and duty (POWER_ACTIVITY), or the pin table that
# tests/power/saif_activity.py writes from a simulation of this netlist
# (POWER_PIN_ACTIVITY). Wires are estimated from placement, so that stages
# before routing compare on equal terms, unless an extracted SPEF is given
# (POWER_SPEF).

# Typical corner
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $::env(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

if { [info exists ::env(POWER_PIN_ACTIVITY)] && $::env(POWER_PIN_ACTIVITY) ne "" } {
  source $::env(POWER_PIN_ACTIVITY)
  set annotated 0
  set missing   0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if { [info exists power_pin_activity($name)] } {
      lassign $power_pin_activity($name) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    } elseif { [get_property $pin direction] ne "internal" } {
      incr missing
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [info exists power_port_activity($name)] && [get_property $port direction] eq "input" } {
      lassign $power_port_activity($name) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  puts "power_estimate: $annotated pins annotated, $missing pins without activity"
} else {
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
}

# Per instance, with each instance's cell in a second file
report_power -instances [get_cells *] -digits 9 > $::env(POWER_TABLE)
set masters [open $::env(POWER_TABLE).cells w]
foreach inst [get_cells *] {
  puts $masters "[get_full_name $inst] [get_property $inst ref_name]"
}
close $masters

report_power -digits 4
