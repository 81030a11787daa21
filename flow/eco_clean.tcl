source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/eco_route.tcl
source $::env(FLOW_BLOCK_DIR)/tree_balance.tcl

load_stage eco
set build $::env(BUILD_DIR)
set reports [file join $build reports]
set block [ord::get_db_block]

# the routed repair's last extraction, written by a process of its own from the saved database
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
read_constraints_on_tree

# slew on the extracted wires
# The flow's extraction gives sign-off's slews (359.46 ps at wire1303/A on the routed repair of run
# 2026-12-26-rtl-repairs in both), and the finish adds only fill. No net may stay over 0.9 of the 320 ps limit, and
# nets are repaired from 0.85 of it, since the route of other nets beside them moved slews by up to 3 ps in a trial
# on that database.
set slew_limit_ps 320.0
set slew_check_ps [expr {0.9 * $slew_limit_ps}]
set slew_repair_ps [expr {0.85 * $slew_limit_ps}]

# nets with a pin over a slew limit, as a dict {name net}; a port is left to its port buffer
proc slow_nets {limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $slew_report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)$} [string trim $line] -> pin slew]} {
      error "eco_clean: unparsed slew report line '$line'"
    }
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      puts "eco_clean: slew at port $pin, $slew ps, is left to its port buffer"
      continue
    }
    set net [get_nets -of_objects $found]
    if {![dict exists $nets [get_full_name $net]]} {
      puts "eco_clean: [get_full_name $net] at $slew ps ($pin)"
    }
    dict set nets [get_full_name $net] $net
  }
  return $nets
}

# Loads {pin x y} split in halves across their longer side until each group has at most max_loads pins within
# a half perimeter of max_span.
proc load_groups {loads max_loads max_span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $max_loads && $width + $height <= $max_span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [load_groups [lrange $sorted $half end] $max_loads $max_span]]
}

# Every slow net gets a strong buffer at its driver. A net of more than split_max_loads loads first has them grouped
# by place, with a buffer at the centre of each group. In run 2026-12-26-rtl-repairs the routed repair's buffer at
# the driver left the scan enable net of 30 buffers, spread over 52 by 44 um, at 345 ps, since the slew came from
# the wire and not from the driver; and groups alone left two nets of ten loads at 290 ps behind their BUFx2.
set split_max_loads 8
set split_max_span_um 40.0
set slew_buffer BUFx6f_ASAP7_75t_L
proc split_slow_nets {nets prefix} {
  global split_max_loads split_max_span_um slew_buffer clock_buffer
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set count 0
  dict for {name net} $nets {
    set driver NULL
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lassign [pin_location $iterm] x y
        lappend loads [list $pin $x $y]
      }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $clock_buffer} {
      puts "eco_clean: $name has no driving cell or is a tree net, left as it is"
      continue
    }
    set groups [list $loads]
    if {[llength $loads] > $split_max_loads} {
      set groups [load_groups $loads $split_max_loads [ord::microns_to_dbu $split_max_span_um]]
      foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        insert_buffer -buffer_cell $slew_buffer -load_pins [lmap load $group { lindex $load 0 }] \
          -buffer_name ${prefix}_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr count
      }
    }
    lassign [pin_location $driver] x y
    insert_buffer -net $net -buffer_cell $slew_buffer -buffer_name ${prefix}_$count \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
    puts "eco_clean: $name, [llength $loads] loads in [llength $groups] groups"
  }
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_insts [$inst getName]
    }
  }
  if {[llength $new_insts] != $count} {
    error "eco_clean: $count slew buffers inserted, [llength $new_insts] new cells found"
  }
  return $new_insts
}

# nets of the violations that the routed repair's last route left
# In run 2026-12-26-rtl-repairs each round of the routed repair ended with the same 261 violations, most between a
# net of the round and an untouched net. With the wires of both destroyed, the router cleared them in 27 minutes.
proc violation_nets {report_file} {
  set block [ord::get_db_block]
  set names {}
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
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco_clean: net $name of the violation report is not in the database"
    }
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  puts "eco_clean: [dict size $names] nets in the violations of [file tail $report_file]"
  return $nets
}

# One round: the slow nets get their buffers, only the new cells are legalized (a moved neighbour would lose its
# routed pins), and the nets whose pins changed are routed again with those of the violations.
proc clean_round {round slow extra_nets} {
  global reports route_end_iteration
  set block [ord::get_db_block]
  # the nets whose pins change, taken before the buffers move their loads
  set changed_nets [concat $extra_nets [lmap net [dict values $slow] { sta::sta_to_db_net $net }]]
  global_route -start_incremental
  set new_insts [split_slow_nets $slow eco_clean_${round}]
  puts "eco_clean: round $round, [llength $new_insts] slew buffers"

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts [$inst getName]] < 0} {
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
  global_route -end_incremental -congestion_report_file $reports/eco_clean_congestion_$round.rpt

  foreach name $new_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend changed_nets [$iterm getNet]
      }
    }
  }
  set destroyed 0
  foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco_clean: round $round, wires of $destroyed nets destroyed"

  set drc_report $reports/eco_clean_drc_$round.rpt
  route_eco_with_antenna_repair eco_clean [list -droute_end_iter $route_end_iteration -output_drc $drc_report \
    -drc_report_iter_step 5 -verbose 1] $reports/eco_clean_antennas_$round.rpt
  set left 0
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr left
    }
  }
  close $report
  puts "eco_clean: round $round, $left violations left"
  if {$left} {
    error "eco_clean: $left router violations left"
  }
  global_connect
  check_supplies
}

# The copy is extracted by a process of its own, since extraction rewrites the wires in memory (see the routed
# repair), and its parasitics are read back.
proc extract_copy {} {
  global build
  set ::env(EXTRACT_DB) $build/eco_clean_extract.odb
  set ::env(EXTRACT_SPEF) $build/eco_clean.spef
  write_db $::env(EXTRACT_DB)
  file delete $::env(EXTRACT_SPEF)
  exec openroad -no_init -threads [ord::thread_count] -exit flow/extract.tcl >& $build/eco_clean_extract.log
  file delete $::env(EXTRACT_DB)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }
  read_constraints_on_tree
}

set extra_nets [violation_nets $reports/eco_drc_third.rpt]
set max_rounds 3
for {set round 1} {1} {incr round} {
  if {$round == 1} {
    set slow [slow_nets $slew_repair_ps]
    puts "eco_clean: round $round, [dict size $slow] nets over $slew_repair_ps ps of slew"
  } else {
    set slow [slow_nets $slew_check_ps]
    puts "eco_clean: round $round, [dict size $slow] nets over $slew_check_ps ps of slew"
    if {![dict size $slow]} break
  }
  if {$round > $max_rounds} {
    save_stage eco_clean_failed
    error "eco_clean: nets still over $slew_check_ps ps of slew after $max_rounds rounds (database eco_clean_failed)"
  }
  clean_round $round $slow $extra_nets
  set extra_nets {}
  extract_copy
}
report_stage eco_clean
puts "eco_clean: no net over $slew_check_ps ps of slew"
save_stage eco_clean
