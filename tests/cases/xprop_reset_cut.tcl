# expect: unknown control output:
source $::env(FLOW_SETUP)
read_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$::env(BUILD_DIR)/place.odb"}]
set work $::env(BUILD_DIR)/xprop_reset_cut
file mkdir $work

# rst_n reaches no cell, so the core reset synchronizer and every flop behind it stay unknown
foreach iterm [[[[ord::get_db_block] findBTerm rst_n] getNet] getITerms] {
  $iterm disconnect
}
write_verilog $work/nhr.v
exec python3 scripts/xprop_sim.py --netlist $work/nhr.v --work $work/sim >@ stdout 2>@ stderr
