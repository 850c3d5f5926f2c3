source $::env(PROJECT_ROOT)/constraints/lookup_partition.func.sdc

# SCAN ENABLE
# The flow leaves scan_en free, so that its fanout to every scan flop and clock gate gets a buffer tree and the
# shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# scan_en changes only between shift and capture, which run on the 4 ns scan clock, so its paths get four
# functional cycles for setup and keep their hold check at the launch edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
