# ==============================================================================
# place_repair.tcl    Setup repair on the placed netlist before legalization
# ==============================================================================

# The stock flow repairs timing only after the clock tree. Repairing setup
# here, with ideal clocks, hands the tree a netlist near closure. Hold waits
# for the tree. The margin is the later stages' (backend.mk), under the name
# PLACE_SETUP_MARGIN.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(PLACE_SETUP_MARGIN)
