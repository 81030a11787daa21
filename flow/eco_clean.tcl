source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/eco_route.tcl
source flow/eco_round.tcl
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
# reads more than failing_slew_ps is mended. A strong buffer that drives loads at least far_loads_um away, spread
# over a box whose half perimeter is at least that distance, gets a second strong SLVT buffer at the centre of the
# loads. Any other driver that is not already a strong buffer gets a strong SLVT buffer beside it.
# No cell moves. In the first run of this stage on the routed repair of run 2026-12-27-trst-bits, a buffer that
# alone loaded its input net moved to the centre of its loads, and its input net's driver then drove the long
# wire instead: _128705_ moved 47 um, its input net read 265.7 ps, and seq_mask[0] fell from +0.6 to -187.0 ps.
set setup_margin_ps 5.0
set failing_slew_ps 120.0
set far_loads_um 10.0
set setup_buffer BUFx6f_ASAP7_75t_SL

# the mends, as a dict {net name {cell location net}}: a strong buffer at location on the net
proc slow_wires {slack_limit} {
  global failing_slew_ps far_loads_um clock_buffer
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
      set slew [get_property $pin slew_max]
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[regexp {^BUFx(5|6f|12f|12|16f|24)_} $master]} {
        set x 0
        set y 0
        foreach iterm $loads {
          lassign [pin_location $iterm] load_x load_y
          incr x $load_x
          incr y $load_y
        }
        set centre [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
        lassign [pin_location $driver] driver_x driver_y
        set distance [expr {abs($driver_x - [lindex $centre 0]) + abs($driver_y - [lindex $centre 1])}]
        set xs [lmap iterm $loads { lindex [pin_location $iterm] 0 }]
        set ys [lmap iterm $loads { lindex [pin_location $iterm] 1 }]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
          [tcl::mathfunc::min {*}$ys]}]
        if {$distance < [ord::microns_to_dbu $far_loads_um] || $spread < $distance} {
          puts [format "eco_clean: %s at %.1f ps on %s is driven by %s, %s, left as it is" [$net getName] $slew \
            $endpoint [$inst getName] $master]
          continue
        }
        dict set wires [$net getName] [list [$inst getName] $centre $sta_net]
        puts [format "eco_clean: %s at %.1f ps on %s (%.1f ps): a strong buffer at the centre of %d loads, %.1f um from %s" \
          [$net getName] $slew $endpoint $slack [llength $loads] [ord::dbu_to_microns $distance] [$inst getName]]
        continue
      }
      dict set wires [$net getName] [list [$inst getName] [pin_location $driver] $sta_net]
      puts [format "eco_clean: %s at %.1f ps on %s (%.1f ps): a strong buffer beside %s" [$net getName] $slew $endpoint \
        $slack [$inst getName]]
    }
  }
  puts "eco_clean: [dict size $wires] slow wires on $paths paths under $slack_limit ps"
  return $wires
}

# The mends of slow_wires, made; returns the names of the new cells.
proc mend_slow_wires {wires prefix} {
  global setup_buffer
  set cells {}
  set count 0
  dict for {name mend} $wires {
    lassign $mend cell location net
    # insert_buffer appends a number to the name that it is given, so the cell is taken from what it returns
    set buffer [insert_buffer -net $net -buffer_cell $setup_buffer -buffer_name ${prefix}_$count \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]]
    set new_inst [sta::sta_to_db_inst $buffer]
    if {$new_inst eq "NULL" || [[$new_inst getMaster] getName] ne $setup_buffer} {
      error "eco_clean: no $setup_buffer returned by insert_buffer on $name"
    }
    lappend cells [$new_inst getName]
    incr count
  }
  return $cells
}

# port registers against the port skew window
# In capture mode rst_n and aresetn reach every register that they reset through the synchronizers' bypass, so
# sign-off counts all of those as port registers and holds each to 5% of the period around their mean clock
# arrival, at both corners. In run 2026-12-27-tap-crossings the tree itself put three registers of one leaf 63.1 ps
# after that mean, against 58.8 ps, where the routed repair judges only the registers that it delays. So each round
# measures every clk register on a port path, as capture mode traces them, against the window less
# port_skew_margin_ps. A late one moves to a leaf within reach whose registers arrive early enough, and an
# early one gets tree buffers of its own. Only clk is mended, since the window of aclk is twice as wide and its port
# registers lay at most 61.8 ps from their mean in run 2026-12-26-slew-clean, against 117.6 ps.
set port_skew_margin_ps 10.0
set port_skew_check_ps 2.0
set port_leaf_distance_um 40.0
set port_buffer_delay_ps 25.0

# clock pins of the clk registers on port paths, with capture mode's scan_mode and scan_en held
proc port_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk tck scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set points [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs all] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs all]]
  set registers {}
  foreach point $points {
    if {[llength [get_ports -quiet [get_full_name $point]]]} continue
    set cell [get_cells -of_objects $point]
    dict set registers [get_full_name $cell] $cell
  }
  set pins {}
  dict for {name cell} $registers {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# {pin {corner offset}} of each port register from the mean of all of them, and the window, for clk
proc port_offsets {pins} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times {}
  foreach pin $pins {
    if {![dict exists $latencies $pin]} continue
    dict for {corner time} [dict get $latencies $pin] {
      dict set times $pin $corner [sta::time_sta_ui $time]
    }
  }
  set means {}
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $times {
      lappend values [dict get $corners $corner]
    }
    dict set means $corner [mean $values]
  }
  set offsets {}
  dict for {pin corners} $times {
    dict for {corner time} $corners {
      dict set offsets $pin $corner [expr {$time - [dict get $means $corner]}]
    }
  }
  set window [expr {max(0.05 * [get_property [get_clocks clk] period], 30.0)}]
  return [list $offsets $window [dict size $times]]
}

# the worst offset from the mean over both corners, with its sign
proc worst_offset {corners} {
  set worst 0.0
  dict for {corner offset} $corners {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# The mends, as a dict {pin {kind value}}: kind is move (to the leaf net given) or delay (that many buffers on a net
# of its own). A late register moves to the latest leaf within reach that leaves it inside the window less the
# margin, so that its input paths lose as little setup as possible, and only if its data pins have that much setup
# slack. An early one is delayed only as far as its output's setup slack allows.
proc port_skew_mends {pins} {
  global port_skew_margin_ps port_leaf_distance_um port_buffer_delay_ps clock_buffer
  lassign [port_offsets $pins] offsets window count
  set limit [expr {$window - $port_skew_margin_ps}]
  set outside {}
  dict for {pin corners} $offsets {
    if {abs([worst_offset $corners]) > $limit} {
      dict set outside $pin [worst_offset $corners]
    }
  }
  puts [format "eco_clean: %d port registers on clk, %d outside %.1f ps of their mean" $count [dict size $outside] $limit]
  if {![dict size $outside]} {
    return {}
  }

  # leaf nets of the tree, with their registers' mean offset at each corner and their driver's place
  set block [ord::get_db_block]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne $clock_buffer} continue
    set net [[$inst findITerm Y] getNet]
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {![dict exists $latencies $pin]} continue
      dict for {corner time} [dict get $latencies $pin] {
        dict lappend arrivals $corner [sta::time_sta_ui $time]
      }
    }
    if {![dict size $arrivals]} continue
    dict set leaves [$net getName] [list $net [pin_location [$inst findITerm Y]] $arrivals]
  }

  set mends {}
  dict for {pin offset} $outside {
    set iterm [sta::sta_to_db_pin $pin]
    set own_net [$iterm getNet]
    if {$offset < 0} {
      set count [expr {max(1, int(ceil((-$offset - $limit + 5.0) / $port_buffer_delay_ps)))}]
      set output_slack inf
      foreach output_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $output_pin direction] eq "output"} {
          set output_slack [expr {min($output_slack, [get_property $output_pin slack_max])}]
        }
      }
      if {$output_slack < $count * $port_buffer_delay_ps + 5.0} {
        puts [format "eco_clean: %s %.1f ps before the mean keeps its clock, since its output has %.1f ps of setup" \
          [get_full_name $pin] [expr {-$offset}] $output_slack]
        continue
      }
      dict set mends $pin [list delay $count]
      puts [format "eco_clean: %s %.1f ps before the mean gets %d tree buffers of its own" [get_full_name $pin] \
        [expr {-$offset}] $count]
      continue
    }
    # the register's own latency against its leaf's, to place it on another leaf
    set own_times [dict get $latencies $pin]
    lassign [pin_location $iterm] x y
    set best ""
    set best_key ""
    dict for {name leaf} $leaves {
      lassign $leaf net location arrivals
      if {$net eq $own_net} continue
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance > [ord::microns_to_dbu $port_leaf_distance_um]} continue
      # the leaf's latest register, at each corner, measured from the port registers' mean
      set fits 1
      set shift 0.0
      foreach corner {slow fast} {
        set leaf_latest [tcl::mathfunc::max {*}[dict get $arrivals $corner]]
        set own [sta::time_sta_ui [dict get $own_times $corner]]
        set moved_offset [expr {[dict get $offsets $pin $corner] - ($own - $leaf_latest)}]
        if {abs($moved_offset) > $limit - 5.0} {
          set fits 0
        }
        set shift [expr {max($shift, $own - $leaf_latest)}]
      }
      if {!$fits} continue
      set key [list $shift $distance]
      if {$best eq "" || $shift < [lindex $best_key 0] || ($shift == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
        set best $net
        set best_key $key
      }
    }
    if {$best eq ""} {
      puts [format "eco_clean: %s %.1f ps after the mean has no leaf within %.0f um to move to" [get_full_name $pin] \
        $offset $port_leaf_distance_um]
      continue
    }
    set setup inf
    foreach data_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $data_pin direction] ne "input" || [get_property $data_pin lib_pin_name] eq "CLK"} continue
      set setup [expr {min($setup, [get_property $data_pin slack_max])}]
    }
    lassign $best_key shift distance
    if {$setup < $shift + 5.0} {
      puts [format "eco_clean: %s %.1f ps after the mean keeps its leaf, since its data pins have %.1f ps of setup" \
        [get_full_name $pin] $offset $setup]
      continue
    }
    dict set mends $pin [list move $best]
    puts [format "eco_clean: %s %.1f ps after the mean moves to %s, %.1f ps earlier and %.1f um away" \
      [get_full_name $pin] $offset [$best getName] $shift [ord::dbu_to_microns $distance]]
  }
  return $mends
}

# The mends of port_skew_mends, made; returns the new cells and the nets whose pins changed.
proc mend_port_skew {mends prefix} {
  global clock_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_buffer]
  set cells {}
  set nets {}
  set count 0
  dict for {pin mend} $mends {
    lassign $mend kind value
    set iterm [sta::sta_to_db_pin $pin]
    lappend nets [$iterm getNet]
    if {$kind eq "move"} {
      $iterm disconnect
      $iterm connect $value
      lappend nets $value
      continue
    }
    # insert_buffer with a single load pin legalizes the new buffer at once, and that crashed (in
    # Opendp::pointOffMacro) in a trial on the tree database of run 2026-12-27-trst-bits, before any detailed
    # placement of the session, so the buffer is made in the database and legalized with the round's other cells.
    lassign [pin_location $iterm] x y
    for {set index 0} {$index < $value} {incr index} {
      set old_net [$iterm getNet]
      set inst [odb::dbInst_create $block $master ${prefix}_$count]
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      $net setSigType [$old_net getSigType]
      $iterm disconnect
      $iterm connect $net
      [$inst findITerm A] connect $old_net
      [$inst findITerm Y] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells [$inst getName]
      incr count
    }
  }
  return [list $cells $nets]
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

# One round: the slow nets get their buffers, the slow wires and port registers their mends, only the new cells are
# legalized (a moved neighbour would lose its routed pins), and the nets whose pins changed are routed again with
# those of the violations. The global route's incremental end removes the wires of the nets that the edits
# touched (seen in a trial on the routed repair's database of run 2026-12-27-tap-crossings), so the count of
# destroyed wires below holds only nets that it left.
proc clean_round {round slow extra_nets wires skew} {
  global reports
  set block [ord::get_db_block]
  # the nets whose pins change, taken before the buffers move their loads
  set changed_nets [concat $extra_nets [lmap net [dict values $slow] { sta::sta_to_db_net $net }]]
  global_route -start_incremental
  set drive_buffers [mend_slow_wires $wires eco_clean_drive_${round}]
  lassign [mend_port_skew $skew eco_clean_port_${round}] port_cells port_nets
  lappend changed_nets {*}$port_nets
  set slew_buffers [split_slow_nets $slow eco_clean_${round}]
  set new_insts [concat $slew_buffers $drive_buffers $port_cells]
  puts "eco_clean: round $round, [llength $slew_buffers] slew buffers, [llength $drive_buffers] slow wire buffers,\
    [dict size $skew] port registers mended"

  legalize_only $new_insts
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

  route_round eco_clean $round
}

set extra_nets [violation_nets $reports/eco_drc_third.rpt]
set port_pins [port_clock_pins]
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
    if {![dict exists $slow [get_full_name [lindex $mend 2]]]} {
      dict set wires $name $mend
    }
  }
  set skew [port_skew_mends $port_pins]
  if {$round > 1 && ![dict size $slow] && ![dict size $wires] && ![dict size $skew]} break
  if {$round > $max_rounds} {
    if {[dict size $slow]} {
      save_stage eco_clean_failed
      error "eco_clean: nets still over $slew_check_ps ps of slew after $max_rounds rounds (database eco_clean_failed)"
    }
    puts "eco_clean: [dict size $wires] slow wires on failing paths left after $max_rounds rounds"
    break
  }
  clean_round $round $slow $extra_nets $wires $skew
  set extra_nets {}
  extract_round_copy eco_clean
  read_constraints_on_tree
}

# port skew at the end
lassign [port_offsets $port_pins] offsets window count
set worst 0.0
set worst_pin ""
dict for {pin corners} $offsets {
  if {abs([worst_offset $corners]) > abs($worst)} {
    set worst [worst_offset $corners]
    set worst_pin [get_full_name $pin]
  }
}
puts [format "eco_clean: worst port register on clk %s, %.1f ps from the mean of %d, window %.1f ps" $worst_pin \
  $worst $count $window]
if {abs($worst) > $window - $port_skew_check_ps} {
  save_stage eco_clean_failed
  error "eco_clean: port register $worst_pin [format %.1f $worst] ps from the mean (database eco_clean_failed)"
}

report_stage eco_clean
puts "eco_clean: no net over $slew_check_ps ps of slew"
save_stage eco_clean
