# expect: differ by more than five
source $::env(FLOW_SETUP)
source scripts/scan_lib.tcl
read_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$::env(BUILD_DIR)/place.odb"}]
set block [ord::get_db_block]

# chain 8 ends ten flops early
set buffer [$block findInst scan_out_buffer_8]
set inst $buffer
set pin A
set cells 0
while {$cells < 11} {
  set inst [[driver_of [[$inst findITerm $pin] getNet]] getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr cells
    set pin SI
  } else {
    set pin [expr {[string match DLL* $master] ? "D" : "A"}]
  }
}
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect [[$inst findITerm QN] getNet]
set ::env(SCAN_DEF) $::env(BUILD_DIR)/scan_chains_length.txt
source scripts/scan_chains.tcl
