# DESIGN
# The clock tree stage's database in the shift mode. The flow's own repair sees the functional mode only.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_ODB)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/cachalot_eir.shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SCAN PORTS
# Every scan input may change from the clock's edge at the pin, and the partitions take the shift clock 350 to 500 ps
# later, so each scan input needs that much delay. The scan outputs of the east partitions run the length of the
# block to the west pins. The repair also buffers request and register-port paths that lie within the hold margin
# in the shift mode. Those paths are timed at 1.2 GHz in the functional mode, so the functional repair at global
# routing follows. Restricted to the scan ports' paths by exceptions of this session, the repair took 118 cells
# instead of 679, but global routing then ended 40 ps worse in setup and 68 ps worse in hold (runs 15 and 16).
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {DLLx2_* DLLx3_*}

# The kit's hold buffers, which the platform bars with every other xp cell, have more delay than a BUFx2. With them a
# trial repair at a margin of 15 ps took 1,098 cells, where BUFx2 alone took 1,837.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 8
report_worst_slack -max
report_worst_slack -min
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(SHIFT_OUT)
