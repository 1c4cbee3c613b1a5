# ECO parasitics

# ECO_FROM names the routed database, and ECO_TO the SPEF for flow/eco.tcl.
# The extraction orders every wire of the database that it runs on, which
# drops the router's patch rectangles and joins collinear segments into paths
# that the GDS merge reads shorter than the database does. It therefore runs
# in a session of its own, whose database is not written.
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb

# Give the cut layers the platform's via resistances
# The values are setRC.tcl's, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(ECO_TO).spef
