# expect: chain 4: fail
source $::env(FLOW_SETUP)
source scripts/scan_lib.tcl
read_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$::env(BUILD_DIR)/place.odb"}]
set work $::env(BUILD_DIR)/scan_sim_si_moved
file mkdir $work
set ::env(SCAN_DEF) $work/chains.txt
source scripts/scan_chains.tcl

# the last flop of chain 4 takes its scan input from the flop two places upstream, so the chain is one short
set block [ord::get_db_block]
set last [$block findInst scan_out_buffer_4]
while {![string match SDFH* [[$last getMaster] getName]]} {
  set last [[driver_of [[$last findITerm A] getNet]] getInst]
}
set skipped [[driver_of [[$last findITerm SI] getNet]] getInst]
while {![string match SDFH* [[$skipped getMaster] getName]]} {
  set skipped [[driver_of [[$skipped findITerm A] getNet]] getInst]
}
[$last findITerm SI] disconnect
[$last findITerm SI] connect [[$skipped findITerm SI] getNet]
write_verilog $work/nhr.v
exec python3 scripts/scan_shift_sim.py --netlist $work/nhr.v --chains $work/chains.txt --work $work/sim >@ stdout 2>@ stderr
