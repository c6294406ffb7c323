# ==============================================================================
# extract_corners.tcl    Routed parasitics at the slow, typical and fast corners
# ==============================================================================

# The stage's final database, or EXTRACT_ODB (an ECO mend round's input)
if { [info exists ::env(EXTRACT_ODB)] } {
  read_db $::env(EXTRACT_ODB)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}

# Via resistances from the technology LEF
#
# The flow's parasitics estimates (set_layer_rc) leave their own via values in
# the database. Extraction must take the kit's, so every cut layer gets its
# RESISTANCE from the LEF again.
set tech   [ord::get_db_tech]
set lef    [open $::env(TECH_LEF)]
set layer  ""
set cut    0
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line match name]} {
    set layer $name
    set cut   0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line match ohms]} {
    set tech_layer [$tech findLayer $layer]
    puts [format "via resistance %-8s %6.2f ohm (database %s)" $layer $ohms [$tech_layer getResistance]]
    $tech_layer setResistance $ohms
    set cut 0
  } elseif {[regexp {^\s*END\s+(\S+)} $line match name] && $name eq $layer} {
    set layer ""
    set cut   0
  }
}
close $lef

# One extraction with the kit's rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)

# Corner capacitance
#
# The kit has one OpenRCX rule set, for nominal wires. The slow corner takes
# its capacitance 12% higher and the fast corner 12% lower, as sign-off
# extracts them; resistance stays nominal.
set corners {
  typ_1p20V_25C   1.00
  slow_1p08V_125C 1.12
  fast_1p32V_m40C 0.88
}

# adjust_rc scales the extracted values, not the last adjusted ones
foreach {corner factor} $corners {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
  puts "wrote $::env(SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef, capacitance x$factor"
}
