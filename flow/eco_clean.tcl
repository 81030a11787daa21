source $::env(FLOW_SETUP)
source flow/lib.tcl

load_stage eco
set build $::env(BUILD_DIR)
set reports [file join $build reports]
set block [ord::get_db_block]

# nets of the violations that the routed repair's last route left
# In run 2026-12-26-rtl-repairs each round of the routed repair ended with the same 261 violations, most between a
# net of the round and an untouched net. With the wires of both destroyed, the router cleared them in 27 minutes.
set names {}
set report_file $reports/eco_drc_third.rpt
if {[file exists $report_file]} {
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $report
}

set destroyed 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_clean: net $name of the violation report is not in the database"
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco_clean: [dict size $names] nets in the violations, wires of $destroyed destroyed"

if {$destroyed} {
  detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/eco_clean_drc.rpt -drc_report_iter_step 5 \
    -verbose 1
  set left 0
  set report [open $reports/eco_clean_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr left
    }
  }
  close $report
  puts "eco_clean: $left violations left"
  if {$left} {
    error "eco_clean: $left router violations left"
  }
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}

global_connect
check_supplies
save_stage eco_clean
