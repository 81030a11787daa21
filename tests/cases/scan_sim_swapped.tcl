# expect: chain 2: fail
source $::env(FLOW_SETUP)
source scripts/scan_lib.tcl
read_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$::env(BUILD_DIR)/place.odb"}]
set work $::env(BUILD_DIR)/scan_sim_swapped
file mkdir $work
set ::env(SCAN_DEF) $work/chains.txt
source scripts/scan_chains.tcl

# scan_out[2] and scan_out[3] trade drivers in the netlist, not in the chain definition
set block [ord::get_db_block]
set first [driver_of [[$block findBTerm {scan_out[2]}] getNet]]
set second [driver_of [[$block findBTerm {scan_out[3]}] getNet]]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_verilog $work/nhr.v
exec python3 scripts/scan_shift_sim.py --netlist $work/nhr.v --chains $work/chains.txt --work $work/sim >@ stdout 2>@ stderr
