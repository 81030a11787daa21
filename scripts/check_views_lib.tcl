read_liberty $::env(VIEW_LIB)
set cell [lindex [get_lib_cells */$::env(VIEW_CELL)] 0]
if {$cell eq ""} {
  error "no cell $::env(VIEW_CELL) in $::env(VIEW_LIB)"
}

set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set members [expr {[$port is_bus] ? [$port member_iterator] : ""}]
  if {$members eq ""} {
    puts "port [$port bus_name] [sta::liberty_port_direction $port]"
    continue
  }
  while {[$members has_next]} {
    set member [$members next]
    puts "port [$member bus_name] [sta::liberty_port_direction $member]"
  }
  $members finish
}
$ports finish

foreach arcs [$cell timing_arc_sets] {
  if {[$arcs from] eq "NULL"} continue
  puts "arc [[$arcs from] bus_name] [[$arcs to] bus_name] [string map {{ } _} [$arcs role]]"
}
