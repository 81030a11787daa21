source $::env(FLOW_SETUP)
source flow/lib.tcl

load_stage place
estimate_parasitics -placement
report_stage place

# slew, capacitance and fanout
repair_design -max_utilization $repair_max_utilization

# setup, first without SLVT
set_dont_use [slvt_cells]
repair_timing -setup -skip_last_gasp -max_utilization $repair_max_utilization -repair_tns $setup_endpoint_pct \
  -max_iterations $setup_iterations -verbose
report_timing_summary setup_lvt_rvt
report_vt_share

unset_dont_use [slvt_cells]
set_dont_use $dont_use
repair_timing -setup -max_utilization $repair_max_utilization -repair_tns $setup_endpoint_pct \
  -max_iterations [expr {$setup_iterations / 2}] -verbose
report_timing_summary setup_slvt
report_vt_share

# hold at the fast corner, with margin
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization -verbose

# legalize
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supplies
check_constraints
save_stage repair

estimate_parasitics -placement
report_stage repair
