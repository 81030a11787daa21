# expect: chain 0: reaches port scan_in[1], not scan_in[0]
source $::env(FLOW_SETUP)
source scripts/scan_lib.tcl
read_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$::env(BUILD_DIR)/place.odb"}]

# the drivers of scan_out[0] and scan_out[1] trade places
set block [ord::get_db_block]
set first [driver_of [[$block findBTerm {scan_out[0]}] getNet]]
set second [driver_of [[$block findBTerm {scan_out[1]}] getNet]]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
set ::env(SCAN_DEF) $::env(BUILD_DIR)/scan_chains_swapped.txt
source scripts/scan_chains.tcl
