# ==============================================================================
# global_place_skip_io.tcl    After the first global placement
# ==============================================================================

# Each lane's pol X update goes into its lane gap (fences.tcl), and the scan
# chains are then stitched in the order of those places
source [file join [file dirname [file normalize [info script]]] fences.tcl]
fences_place
source $::env(FLOW_DIR)/scan_stitch.tcl
