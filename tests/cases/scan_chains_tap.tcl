# expect: chain 6: passes through u_tap.
source $::env(FLOW_SETUP)
source scripts/scan_lib.tcl
read_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$::env(BUILD_DIR)/place.odb"}]
set block [ord::get_db_block]
set cell [$block findInst scan_out_buffer_6]
while {![string match SDFH* [[$cell getMaster] getName]]} {
  set cell [[driver_of [[$cell findITerm A] getNet]] getInst]
}
foreach inst [$block getInsts] {
  if {[string match u_tap.* [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
    set tap [[$inst findITerm QN] getNet]
    break
  }
}
[$cell findITerm SI] disconnect
[$cell findITerm SI] connect $tap
set ::env(SCAN_DEF) $::env(BUILD_DIR)/scan_chains_tap.txt
source scripts/scan_chains.tcl
