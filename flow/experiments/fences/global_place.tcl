# ==============================================================================
# global_place.tcl    After global placement: fences, supplies
# ==============================================================================

# Each lane's pol X update goes into its lane gap (fences.tcl)
source [file join [file dirname [file normalize [info script]]] fences.tcl]
fences_place

# Port buffers join the supplies
global_connect
