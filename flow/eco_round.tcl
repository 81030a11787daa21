# Only the named cells are legalized, since a moved neighbour would lose its routed pins.
proc legalize_only {names} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_padding
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# the round's detailed route, which fails on any router violation left
proc route_round {stage round} {
  global reports route_end_iteration
  set drc_report $reports/${stage}_drc_$round.rpt
  route_eco_with_antenna_repair $stage $round [list -droute_end_iter $route_end_iteration -output_drc $drc_report \
    -drc_report_iter_step 5 -verbose 1] $reports/${stage}_antennas_$round.rpt
  set left 0
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr left
    }
  }
  close $channel
  puts "$stage: round $round, $left violations left"
  if {$left} {
    error "$stage: $left router violations left"
  }
  global_connect
  check_supplies
}

# The copy is extracted by a process of its own, since extraction rewrites the wires in memory (see the routed
# repair), and its parasitics are read back into this session.
proc extract_round_copy {stage} {
  set build $::env(BUILD_DIR)
  set ::env(EXTRACT_DB) $build/${stage}_extract.odb
  set ::env(EXTRACT_SPEF) $build/$stage.spef
  write_db $::env(EXTRACT_DB)
  file delete $::env(EXTRACT_SPEF)
  exec openroad -no_init -threads [ord::thread_count] -exit flow/extract.tcl >& $build/${stage}_extract.log
  file delete $::env(EXTRACT_DB)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }
}
