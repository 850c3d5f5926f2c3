source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NETLIST_ODB)

# NETLISTS
# Physical-only cells are left out of both, as in the flow's final netlist, so that the two list the same instances.
set physical [find_physical_only_masters]
puts "netlists: [llength $physical] physical-only masters left out"
write_verilog -remove_cells $physical $::env(NETLIST_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_DIR)/$::env(DESIGN_NAME).pg.v
