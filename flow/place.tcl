source $::env(FLOW_SETUP)
source flow/lib.tcl

read_db $::env(BUILD_DIR)/place_global.odb
read_cells $slow_libs
read_constraints $::env(FLOW_SDC)
free_test_controls
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# detailed placement
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
check_constraints
save_stage place

# timing at the slow corner
estimate_parasitics -placement
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/place_endpoints.rpt
