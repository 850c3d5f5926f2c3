# EXTRACTION IN A SESSION OF ITS OWN
# OpenROAD's extraction encodes every net's wire again (odb::orderWires) before it measures it, and the new encoding
# keeps the path segments and vias but drops the router's patch shapes. Run 25's repaired database held 57,919 of
# them and the threshold-voltage stage's database, written after an extraction in the same session, 1,092; sign-off's
# routing check then read 31,079 Min_Area and corner-spacing markers and its DRC 26,445 enclosure and spacing
# markers (run 26). A session that edits a routed database therefore takes its extracted wires from this script,
# which reads the database, writes the SPEF and never writes the database back.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EXTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/final_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
utl::info FLW 965 "extracted [file tail $::env(EXTRACT_ODB)] into [file tail $::env(EXTRACT_SPEF)]; the database is not written"
