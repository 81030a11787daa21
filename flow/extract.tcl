source $::env(FLOW_SETUP)
source flow/lib.tcl

read_db $::env(EXTRACT_DB)
read_corners
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
