source $::env(FLOW_SETUP)

set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
# netlist, linked against the kit's LEF as sign-off's database is
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design $design

# every warning while the SDC is read counts against it
set warnings {}
rename ::sta::sta_warn ::sta::plain_warn
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::plain_warn $id $message
}
if {[catch { read_sdc $sdc } message]} {
  puts "result error $message"
  exit 1
}
rename ::sta::sta_warn {}
rename ::sta::plain_warn ::sta::sta_warn
foreach warning $warnings {
  puts "result warning $warning"
}
if {[llength $warnings] && [info exists ::env(VIEW_STOP_ON_WARNING)]} {
  exit 1
}

read_spef $::env(VIEW_SPEF)

# the sign-off's own analysis settings, which are no SDC commands
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  puts "result unconstrained [llength [lrange $problem 1 end]] [lrange $problem 1 5]"
}

# The timer crashed on this netlist when asked for the worst slack after a path search, so the slack comes first.
proc worst {side} {
  set slack [sta::worst_slack_cmd $side]
  set end [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  return [list [format %.6f [expr {$slack * 1e9}]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [$end pin]]]
}
puts "result setup [worst max]"
puts "result hold [worst min]"
