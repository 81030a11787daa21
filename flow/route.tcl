source $::env(FLOW_SETUP)
source flow/lib.tcl

# no timing is needed here, so only the database is read
read_db [file join $::env(BUILD_DIR) grt.odb]
set reports [file join $::env(BUILD_DIR) reports]

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
# a marker report every five rounds shows where a slow route is stuck
set route_args [list -droute_end_iter $route_end_iteration -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -verbose 1]
route_with_antenna_repair $route_args $reports/route_antennas.rpt
save_stage route

# parasitics for the routed repair, extracted after the save
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $::env(BUILD_DIR) route.spef]
