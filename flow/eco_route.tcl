# The first round of the routed repair of run 2026-12-26-rtl-repairs, and the first round of the cleanup of run
# 2026-12-27-tap-crossings, stopped in the detailed route with DRT-1231: a scan pin of an untouched net without an
# access point beside the round's new cells. The wires of such a net are destroyed and the route runs again.
proc detailed_route_eco {stage route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$stage: $inst_name not found after $message"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "$stage: $inst_name/$pin_name has no routed net to destroy after $message"
    }
    puts "$stage: $inst_name/$pin_name has no access point, wires of [$net getName] destroyed, route again"
    odb::dbWire_destroy [$net getWire]
  }
  error "$stage: the route still stops on a pin without access point after eight attempts"
}

proc route_eco_with_antenna_repair {stage route_args antenna_report} {
  detailed_route_eco $stage $route_args
  for {set pass 0} {$pass < 3 && [check_antennas -report_file $antenna_report]} {incr pass} {
    repair_antennas -iterations 1
    detailed_route_eco $stage $route_args
  }
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}
