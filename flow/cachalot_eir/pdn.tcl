# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND AND CHANNELS
# Rails and the M5 and M6 straps feed the top's own cells. The bumps stand on a 50 um grid with VDD and VSS
# alternating, at x = 25 + 50i and y = 15 + 50j.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 keep a wider cut pitch than pdngen's default to meet the via spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
set grid top
source $::env(TOP_FLOW)/upper_grid.tcl

# PARTITIONS
# Each partition's M6 straps are its supply pins, joined by the M7 straps that cross them.
define_pdn_grid -name partition -macro -cells lookup_partition -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
