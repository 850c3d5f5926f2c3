read_db $::env(SCAN_ODB)
source [file dirname [info script]]/../../flow/common/scan_stitch.tcl

# LEGALIZATION
# In the flow the next placement step places the lockup latches. On a placed copy they are legalized here.
detailed_placement
check_placement

write_db $::env(SCAN_OUTPUT)
write_verilog $::env(SCAN_NETLIST)
