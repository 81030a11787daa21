# expect: ends on synchronizer stage
source $::env(FLOW_SETUP)
source scripts/scan_lib.tcl
read_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$::env(BUILD_DIR)/place.odb"}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[synchronizer_first_stage $inst]} {
    set stage $inst
    break
  }
}

# the chain holding the stage is cut after it
set inst $stage
set pin SI
while 1 {
  set driver [driver_of [[$inst findITerm $pin] getNet]]
  if {[string match *BTerm* $driver]} break
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [expr {[string match SDFH* $master] ? "SI" : [string match DLL* $master] ? "D" : "A"}]
}
regexp {\[(\d+)\]} [$driver getName] -> chain
set buffer [$block findInst scan_out_buffer_$chain]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect [[$stage findITerm QN] getNet]
set ::env(SCAN_DEF) $::env(BUILD_DIR)/scan_chains_sync_end.txt
source scripts/scan_chains.tcl
