# expect: chain 5: cannot pass
source $::env(FLOW_SETUP)
source scripts/scan_lib.tcl
read_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$::env(BUILD_DIR)/place.odb"}]
set block [ord::get_db_block]
set cell [$block findInst scan_out_buffer_5]
while {![string match SDFH* [[$cell getMaster] getName]]} {
  set cell [[driver_of [[$cell findITerm A] getNet]] getInst]
}
foreach inst [$block getInsts] {
  if {[string match AO21* [[$inst getMaster] getName]]} {
    set logic [[$inst findITerm Y] getNet]
    break
  }
}
[$cell findITerm SI] disconnect
[$cell findITerm SI] connect $logic
set ::env(SCAN_DEF) $::env(BUILD_DIR)/scan_chains_si_moved.txt
source scripts/scan_chains.tcl
