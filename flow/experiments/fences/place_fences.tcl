# ==============================================================================
# place_fences.tcl    Before each global placement: the lane gaps blocked
# ==============================================================================

# fences.tcl gives the reason and the steps
source [file join [file dirname [file normalize [info script]]] fences.tcl]
fences_block
