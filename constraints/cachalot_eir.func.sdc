# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# MODE
# Functional mode: the root multiplexers pass clk and reg_clk, the SRAMs are enabled and scan multiplexers select data.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: clock gates follow their enables and flops load D.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester holds the shift clocks low.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# DRIVERS AND LOADS
# A BUFx4 of the neighbouring block drives every input, and an output sees about one gate input and its stub of wire.
set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# requests and results
set_input_delay {*}$core -max 375 [get_ports {req_valid[*] req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid[*] req_data[*]}]
set_output_delay {*}$core -max 333 [get_ports {res_valid[*] res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid[*] res_data[*]}]

# register port
set_input_delay {*}$register_port -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan data
# The top's chains begin with a latch on the register port's clock, so their scan inputs count from reg_clk.
set partition_scan_inputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend partition_scan_inputs scan_in\[$chain\]
}
set_input_delay {*}$core -max 100 [get_ports $partition_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $partition_scan_inputs]
set_input_delay {*}$register_port -max 100 [get_ports {scan_in[32] scan_in[33]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[32] scan_in[33]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# Nothing samples the scan pins in the functional mode, and their wires run the length of the block to the west
# edge, so each scan path has four core periods, about the 4 ns shift period that times them in the shift mode, and
# keeps its hold check at the launching edge.
set_multicycle_path -setup 4 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 3 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 4 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 3 -to [get_ports {scan_out[*]}]

# RESETS
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_port 0 [get_ports reg_rst_n]
# Both reset pins assert at any time and enter their domain through a two-flop synchronizer, so each is bounded by
# one core period and has no hold check.
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# clk and reg_clk are asynchronous. The register port crosses by a four-phase handshake: each level passes a
# two-flop synchronizer, and the address, data and read data stay stable while their level is high. Every crossing
# is therefore bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency 833 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
