source $::env(FLOW_SETUP)
source flow/lib.tcl

load_stage cts
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route; it stops on any overflow left
set_padding
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
# port budgets count from registers picked on the routed estimate
estimate_parasitics -global_routing
read_constraints_on_tree
constrain_reset_hold
estimate_parasitics -global_routing
report_stage grt_initial

# design repair on routed parasitics
# Detailed routing adds wire to the global route's estimate, so slew and load are repaired with a margin.
repair_design -max_utilization $repair_max_utilization -slew_margin $route_slew_margin_pct -cap_margin $route_cap_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# setup, then hold, on routed parasitics
estimate_parasitics -global_routing
repair_timing -setup -max_utilization $repair_max_utilization -repair_tns $setup_endpoint_pct \
  -max_iterations $setup_iterations -verbose
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# setup again on the route that the repairs left
# Hold repair and the route of the repaired cells moved setup from -10.5 to -84.7 ps (run
# 2026-12-24-head-entry), so setup and hold are repaired once more on the new estimate and routed again.
estimate_parasitics -global_routing
repair_timing -setup -max_utilization $repair_max_utilization -repair_tns $setup_endpoint_pct \
  -max_iterations $setup_iterations -verbose
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_second.rpt

# antennas
if {[check_antennas -report_file $reports/grt_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $reports/grt_antennas.rpt
}

global_connect
check_placement -verbose
check_supplies
save_stage grt

estimate_parasitics -global_routing
report_stage grt
