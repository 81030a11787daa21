source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/eco_route.tcl
source flow/eco_round.tcl

# Hold on the cleanup's extraction
# The cleanup stage's slew buffers and mends make paths faster, and it repairs no hold. In run
# 2026-12-27-tap-crossings it ended with hold missed at FF by 6.4 ps (TNS 9.8 ps): a BUFx6f that it had put on the
# slow net of trie_wdata[35] fed the scan input of trie_wdata[41] and the write data of trie level 4's macro. This
# stage repairs hold as the routed repair does, with its margin, and routes the new cells; a second round works on
# the first round's extraction, and the stage fails if hold is still missed after it.
load_stage eco_clean
set build $::env(BUILD_DIR)
set reports [file join $build reports]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_clean.spef
}
read_constraints_on_tree
constrain_reset_hold
report_stage eco_hold_initial

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

proc hold_wns_ps {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

# One round: hold buffers on the current parasitics, only new and resized cells legalized, their nets routed again.
proc hold_round {round} {
  global reports eco_hold_margin_ps repair_max_utilization
  set block [ord::get_db_block]
  set before [cell_states]
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $repair_max_utilization -verbose
  set after [cell_states]
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  set removed [llength [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]]
  puts "eco_hold: round $round, [llength $changed] new or resized cells, $removed removed"

  legalize_only $changed
  global_route -end_incremental -congestion_report_file $reports/eco_hold_congestion_$round.rpt

  # the incremental end removes the wires of the nets that the edits touched; any left are destroyed here
  set destroyed 0
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  puts "eco_hold: round $round, wires of $destroyed nets destroyed"

  route_round eco_hold $round
}

set max_rounds 2
for {set round 1} {1} {incr round} {
  set wns [hold_wns_ps]
  puts [format "eco_hold: round %d, hold WNS %.1f ps at FF" $round $wns]
  if {$wns >= 0} break
  if {$round > $max_rounds} {
    save_stage eco_hold_failed
    error "eco_hold: hold still missed after $max_rounds rounds (database eco_hold_failed)"
  }
  hold_round $round
  # The hold buffers leave the clock tree as it is, so the port budgets stand and the constraints are not read
  # again. The reset ports' reference-pin delays of constrain_reset_hold could not be set twice (the first form of
  # this stage stopped there in run 2026-12-27-tap-crossings).
  extract_round_copy eco_hold
}
report_stage eco_hold
save_stage eco_hold
