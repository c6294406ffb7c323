# ==============================================================================
# power_estimate.tcl    Power of a flow stage on a simulated workload
# ==============================================================================

# The activity is a Tcl file that sets every pin's toggle density and duty
# (POWER_ACTIVITY), or a SAIF file of a simulation of this netlist
# (POWER_SAIF, with the bench's instance path as POWER_SAIF_SCOPE). Wires are
# estimated from placement, so that stages before routing compare on equal
# terms, unless an extracted SPEF is given (POWER_SPEF).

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

if { [info exists ::env(POWER_SAIF)] && $::env(POWER_SAIF) ne "" } {
  read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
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
