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

# slow wires on failing paths
# In run 2026-12-27-tap-crossings the routed repair left 20 endpoints failing, worst -20.6 ps, all from
# u_updater.slot_head[0]. On 19 of them the path ran through a BUFx6f that the routed repair's third round had
# put at the driver of a net with a load pin over 150 ps of slew: it drove ten BUFx2 spread from 141 to 88 um in x
# through 68 ps of wire, and the farthest read 212 ps of slew. On the last, swp_data[28], an AO221x2 drove 83 um of
# wire to a wire buffer at 135 ps of slew. So on each path under setup_margin_ps, a net whose load pin on the path
# reads more than failing_slew_ps is mended: a buffer that drives it and is the only load of its own input net
# moves to the centre of the net's loads, if that is at least buffer_move_min_um away and the loads spread over a
# box whose half perimeter is at least the move, and any other driver that is not already a strong buffer gets a
# strong SLVT buffer beside it. Loads bunched far from their buffer stay behind it: in the first form of this
# rule, without the spread, the second round of a trial on that database moved a BUFx6f that the first round had
# put beside an OA222x2 to its three loads 39 um away, leaving the OA222x2 to drive the wire again.
set setup_margin_ps 5.0
set failing_slew_ps 120.0
set buffer_move_min_um 10.0
set setup_buffer BUFx6f_ASAP7_75t_SL

# the mends, as a dict {net name {kind cell target net}}: kind is move (a buffer to the centre of its loads) or drive
proc slow_wires {slack_limit} {
  global failing_slew_ps buffer_move_min_um clock_buffer
  set block [ord::get_db_block]
  set wires {}
  set paths 0
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_limit] {
    incr paths
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![llength [get_pins -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "input"} continue
      if {[get_property $pin slew_max] <= $failing_slew_ps} continue
      set sta_net [get_nets -of_objects $pin]
      set net [sta::sta_to_db_net $sta_net]
      if {[dict exists $wires [$net getName]]} continue
      set driver NULL
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq "NULL"} {
        puts "eco_clean: [$net getName] at [format %.1f [get_property $pin slew_max]] ps has no driving cell, left as it is"
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $clock_buffer} continue
      set input_net NULL
      set input_loads 0
      if {[regexp {^BUF} $master]} {
        set input_net [[$inst findITerm A] getNet]
        if {$input_net ne "NULL"} {
          set input_loads [llength [lsearch -all -inline -not [lmap iterm [$input_net getITerms] { $iterm isOutputSignal }] 1]]
        }
      }
      if {$input_loads == 1} {
        set x 0
        set y 0
        foreach iterm $loads {
          lassign [pin_location $iterm] load_x load_y
          incr x $load_x
          incr y $load_y
        }
        set target [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
        lassign [pin_location $driver] driver_x driver_y
        set distance [expr {abs($driver_x - [lindex $target 0]) + abs($driver_y - [lindex $target 1])}]
        set xs [lmap iterm $loads { lindex [pin_location $iterm] 0 }]
        set ys [lmap iterm $loads { lindex [pin_location $iterm] 1 }]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
          [tcl::mathfunc::min {*}$ys]}]
        if {$distance >= [ord::microns_to_dbu $buffer_move_min_um] && $spread >= $distance} {
          dict set wires [$net getName] [list move [$inst getName] $target $sta_net]
          puts [format "eco_clean: %s at %.1f ps on %s (%.1f ps): %s moves %.1f um to the centre of %d loads" \
            [$net getName] [get_property $pin slew_max] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] [$inst getName] [ord::dbu_to_microns $distance] [llength $loads]]
          continue
        }
      }
      if {[regexp {^BUFx(6f|12f|12|16f|24)_} $master]} {
        puts [format "eco_clean: %s at %.1f ps on %s is driven by %s, %s, left as it is" [$net getName] \
          [get_property $pin slew_max] [get_full_name [get_property $path endpoint]] [$inst getName] $master]
        continue
      }
      dict set wires [$net getName] [list drive [$inst getName] [pin_location $driver] $sta_net]
      puts [format "eco_clean: %s at %.1f ps on %s (%.1f ps): a strong buffer beside %s" [$net getName] \
        [get_property $pin slew_max] [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [$inst getName]]
    }
  }
  puts "eco_clean: [dict size $wires] slow wires on $paths paths under $slack_limit ps"
  return $wires
}

# The mends of slow_wires, made; returns the names of the moved and the new cells.
proc mend_slow_wires {wires prefix} {
  global setup_buffer
  set block [ord::get_db_block]
  set cells {}
  set count 0
  dict for {name mend} $wires {
    lassign $mend kind cell target net
    if {$kind eq "move"} {
      set inst [$block findInst $cell]
      $inst setLocation {*}$target
      $inst setPlacementStatus PLACED
      lappend cells $cell
    } else {
      # insert_buffer appends a number to the name that it is given, so the cell is taken from what it returns
      set buffer [insert_buffer -net $net -buffer_cell $setup_buffer -buffer_name ${prefix}_$count \
        -location [list [ord::dbu_to_microns [lindex $target 0]] [ord::dbu_to_microns [lindex $target 1]]]]
      set new_inst [sta::sta_to_db_inst $buffer]
      if {$new_inst eq "NULL" || [[$new_inst getMaster] getName] ne $setup_buffer} {
        error "eco_clean: no $setup_buffer returned by insert_buffer on $name"
      }
      lappend cells [$new_inst getName]
      incr count
    }
  }
  return $cells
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

# One round: the slow nets get their buffers and the slow wires their mends, only the new and moved cells are
# legalized (a moved neighbour would lose its routed pins), and the nets whose pins changed are routed again with
# those of the violations. The global route's incremental end removes the wires of the nets that the edits
# touched (seen in a trial on the routed repair's database of run 2026-12-27-tap-crossings), so the count of
# destroyed wires below holds only nets that it left.
proc clean_round {round slow extra_nets wires} {
  global reports route_end_iteration
  set block [ord::get_db_block]
  # the nets whose pins change, taken before the buffers move their loads
  set changed_nets [concat $extra_nets [lmap net [dict values $slow] { sta::sta_to_db_net $net }]]
  global_route -start_incremental
  set moved [mend_slow_wires $wires eco_clean_drive_${round}]
  set new_insts [concat [split_slow_nets $slow eco_clean_${round}] $moved]
  puts "eco_clean: round $round, [expr {[llength $new_insts] - [llength $moved]}] slew buffers"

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
  route_eco_with_antenna_repair eco_clean $round [list -droute_end_iter $route_end_iteration -output_drc $drc_report \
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
  }
  # a net over the slew limit gets the slew repair's buffers instead
  set wires {}
  dict for {name mend} [slow_wires $setup_margin_ps] {
    if {![dict exists $slow [get_full_name [lindex $mend 3]]]} {
      dict set wires $name $mend
    }
  }
  if {$round > 1 && ![dict size $slow] && ![dict size $wires]} break
  if {$round > $max_rounds} {
    if {[dict size $slow]} {
      save_stage eco_clean_failed
      error "eco_clean: nets still over $slew_check_ps ps of slew after $max_rounds rounds (database eco_clean_failed)"
    }
    puts "eco_clean: [dict size $wires] slow wires on failing paths left after $max_rounds rounds"
    break
  }
  clean_round $round $slow $extra_nets $wires
  set extra_nets {}
  extract_copy
}
report_stage eco_clean
puts "eco_clean: no net over $slew_check_ps ps of slew"
save_stage eco_clean
