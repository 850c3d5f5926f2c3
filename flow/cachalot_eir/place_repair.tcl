set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# TEST CONTROLS
# Case analysis holds scan_en and test_mode, so no repair buffers their fanout across the block. The cases are
# lifted for one design repair and set again for timing.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SETUP REPAIR
# The stock flow repairs timing only after the clock tree. Setup is repaired on the placed netlist so that long paths
# of the band show now. Hold waits for the tree.
repair_timing -setup -verbose -repair_tns 100
source $::env(TOP_FLOW)/fence_buffers.tcl
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement
estimate_parasitics -placement
