# The first round of the routed repair of run 2026-12-26-rtl-repairs, and the first round of the cleanup of run
# 2026-12-27-tap-crossings, stopped in the detailed route with DRT-1231: a scan pin of an untouched net without an
# access point beside the round's new cells. Destroying the wires of the pin's net and routing again in the same
# session got past the pin, but the router then kept the violations that it had counted when it stopped: 261 to
# the end of every later round in the first run, and 3,798 through all 30 iterations in the second, each exactly
# the count at the stop. So the pin is written with its round to STAGE_no_access.txt in the build folder and the
# stage stops. The Makefile runs it again in a new session, which destroys the wires of the pin's net before that
# round's first route.
proc no_access_file {stage} {
  return [file join $::env(BUILD_DIR) ${stage}_no_access.txt]
}

proc no_access_pins {stage} {
  set file [no_access_file $stage]
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

proc find_inst_by_message {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

proc destroy_no_access_nets {stage round} {
  foreach line [no_access_pins $stage] {
    lassign $line line_round inst_name pin_name
    if {$line_round ne $round} continue
    set inst [find_inst_by_message $inst_name]
    if {$inst eq "NULL"} {
      error "$stage: $inst_name of [file tail [no_access_file $stage]] is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      error "$stage: $inst_name/$pin_name of [file tail [no_access_file $stage]] has no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$stage: round $round, wires of [$net getName] destroyed before the route, since $inst_name/$pin_name had no\
      access point in an earlier session"
  }
}

proc detailed_route_eco {stage round route_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    error $message
  }
  set line [list $round $inst_name $pin_name]
  if {$line in [no_access_pins $stage]} {
    error "$stage: round $round, $inst_name/$pin_name has no access point although its net's wires were destroyed"
  }
  set channel [open [no_access_file $stage] a]
  puts $channel $line
  close $channel
  error "$stage: round $round, $inst_name/$pin_name has no access point; written to\
    [file tail [no_access_file $stage]], the stage runs again in a new session"
}

proc route_eco_with_antenna_repair {stage round route_args antenna_report} {
  destroy_no_access_nets $stage $round
  detailed_route_eco $stage $round $route_args
  for {set pass 0} {$pass < 3 && [check_antennas -report_file $antenna_report]} {incr pass} {
    repair_antennas -iterations 1
    detailed_route_eco $stage $round $route_args
  }
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}
