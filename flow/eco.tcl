source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/eco_route.tcl

load_stage route
set build $::env(BUILD_DIR)
set reports [file join $build reports]
set block [ord::get_db_block]

# The routed parasitics come from the route stage's own extraction, because the extractor reorders the
# wires in memory and the router then reads every routed net as a short.
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}

# A port budget takes its reference register when the constraints are read. Read before extraction, they
# picked a register 20 ps away from sign-off's, and hold on the event bus inputs read 17 ps where sign-off
# read -3.9 ps (run 2026-12-24-copies-balance).
read_constraints_on_tree
report_stage eco_initial

# cells and nets before each round of changes
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

proc cell_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc take_snapshot {} {
  global cells_before nets_before
  set block [ord::get_db_block]
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
}

# Only new, moved and resized cells are legalized, because a moved neighbour would lose its routed pins. Nets
# whose pins changed, moved or were resized get new guides and wires, and the router keeps every other wire.
proc route_changes {round} {
  global cells_before nets_before reports route_end_iteration
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [cell_state $inst]} {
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

  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set changed [expr {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]}]
    }
    if {$changed} {
      lappend changed_nets $net
    }
  }
  puts "eco: round $round, [llength $changed_nets] nets changed"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set route_args [list -droute_end_iter $route_end_iteration -output_drc $reports/eco_drc_$round.rpt \
    -drc_report_iter_step 5 -verbose 1]
  route_eco_with_antenna_repair eco $round $route_args $reports/eco_antennas_$round.rpt
}

# Extraction rewrites every wire of the database in path order and drops the router's patches. Saved after an
# extraction in the same session, the repaired database of run 2026-12-25-third-round broke routing rules at sign-off
# where the router had reported none. By sign-off's routing check they were 32,875 minimum-area markers on M2 to M6,
# 14,441 corner spacings on M2 to M7 and 23 end-of-line and metal spacings. In its sampled windows the DRC deck
# read them mostly as V1 enclosures by M2 and M3 corner spacings. So a copy is extracted by a process of its own.
proc extract_routed {} {
  global build
  set ::env(EXTRACT_DB) $build/eco_extract.odb
  set ::env(EXTRACT_SPEF) $build/eco.spef
  write_db $::env(EXTRACT_DB)
  file delete $build/eco.spef
  exec openroad -no_init -threads [ord::thread_count] -exit flow/extract.tcl >& $build/eco_extract.log
  file delete $::env(EXTRACT_DB)
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
  }
}

# setup by threshold voltage alone
# Every LVT or RVT logic cell on a failing path becomes SLVT, in rounds until no cell is left to swap. The kit's
# threshold voltages share each cell's layout apart from the implant layers, so the routed wires stay as they
# are. Swapped before the detailed route, the cells made its first round end with 10,741 violations against
# 1,481. On the routed database of run 2026-12-24-copies-balance, after the routed balance, the swap took setup
# from -71.2 to -60.4 ps (TNS -31.9 to -12.4 ns) with hold unchanged. Tree buffers keep their threshold voltage.
proc swap_failing_to_slvt {} {
  global clock_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  for {set round 0} {$round < 4} {incr round} {
    set twins {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        if {[[$inst getMaster] getName] eq $clock_buffer} continue
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
          dict set twins [$inst getName] [$db findMaster ${stem}SL]
        }
      }
    }
    set swapped 0
    dict for {name twin} $twins {
      if {$twin ne "NULL"} {
        [$block findInst $name] swapMaster $twin
        incr swapped
      }
    }
    puts "eco: round $round swapped $swapped cells to SLVT"
    if {!$swapped} break
  }
}

# registers by threshold voltage
# In run 2026-12-25-port-window the last failing path ran from slot_head[2] to ctx_old_route[8] at -1.7 ps after
# the last routing round, with every logic cell on it already SLVT. A register on a path within the skew margin of
# failing takes its SLVT twin, which has the same layout, and is swapped back where one of its pins then has less
# hold than the ECO margin and less than before. On that database the two registers took the path to +6.2 ps and
# cost 5.1 ps of hold at the launching register's output.
proc swap_failing_registers_to_slvt {} {
  global skew_margin_ps eco_hold_margin_ps
  set db [ord::get_db]
  # the paths are read before any hold query, which updates the timing under them
  set points {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $skew_margin_ps] {
    lappend points [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
  set registers {}
  foreach point [lsort -unique $points] {
    set pin [get_pins -quiet $point]
    if {![llength $pin]} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem] && ![dict exists $registers $inst]} {
      set hold inf
      foreach register_pin [get_pins -of_objects $cell] {
        set hold [expr {min($hold, [get_property $register_pin slack_min])}]
      }
      dict set registers $inst [list $cell [$inst getMaster] [$db findMaster ${stem}SL] $hold]
    }
  }

  set swapped 0
  dict for {inst entry} $registers {
    lassign $entry cell master twin hold
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  set restored 0
  dict for {inst entry} $registers {
    lassign $entry cell master twin hold
    if {$twin eq "NULL"} continue
    set new_hold inf
    foreach register_pin [get_pins -of_objects $cell] {
      set new_hold [expr {min($new_hold, [get_property $register_pin slack_min])}]
    }
    if {$new_hold < $eco_hold_margin_ps && $new_hold < $hold} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "eco: [dict size $registers] registers on paths under $skew_margin_ps ps, $swapped swapped to SLVT,\
    $restored swapped back for hold"
}

# A buffer at the driver of each net of a dict {name net}, in the dict's order, named PREFIX_0, PREFIX_1 and on.
# A net driven by a port or by a tree buffer is left as it is. Returns the number of buffers.
proc buffer_at_drivers {nets buffer_cell prefix} {
  global clock_buffer
  set count 0
  dict for {name net} $nets {
    set driver NULL
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $clock_buffer} continue
    lassign [pin_location $driver] x y
    insert_buffer -net $net -buffer_cell $buffer_cell -buffer_name ${prefix}_$count \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  return $count
}

# slew on the extracted wires
# repair_design estimates each net's wire from its pins, so a routed detour passes it. In run
# 2026-12-24-routed-balance a NAND2x1 drove 27 fF of detour at 480 ps at sign-off, with the same capacitance in
# the flow's own extraction. A net that is still over a slew limit gets a strong buffer at its driver.
proc buffer_slow_nets {round} {
  set slew_buffer BUFx6f_ASAP7_75t_L
  sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set slow_nets {}
  foreach line [split $slew_report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      error "eco: unparsed slew report line '$line'"
    }
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      puts "eco: slew at port $pin is left to its port buffer"
      continue
    }
    set net [get_nets -of_objects $found]
    dict set slow_nets [get_full_name $net] $net
  }
  set count [buffer_at_drivers $slow_nets $slew_buffer eco_slew_$round]
  puts "eco: round $round, [dict size $slow_nets] nets over a slew limit, $count buffered at the driver"
}

# useful skew at failing capture registers
# In run 2026-12-24-slot-copies every path that still failed after the swap began at the updater's slot ring
# head, and most of the registers that they reached had 200 ps or more to spare on their own output paths. Such a
# register's clock is delayed by tree buffers between its leaf and its clock pin, as many as its own output paths
# and its hold at the fast corner allow. On that route, against another register of the same leaf, 9 of 14 such
# buffers delayed their registers by 16 to 31 ps at SS and by 0.52 to 0.66 of that at FF, and the others differed
# by their wires, so the fast corner is taken to see 0.7 of the slow corner's delay. Registers
# on port paths keep their clock, because their arrival sets the port budgets. Crossing registers may move, since
# the paths between clk and aclk are timed like any other, and the crossing balance is judged on the mean of
# every crossing register.
set skew_margin_ps 10.0
set skew_hold_ratio 0.7
set scan_setup_reserve_ps 200.0

proc delay_failing_registers {round slack_limit} {
  global skew_margin_ps skew_hold_ratio scan_setup_reserve_ps routed_buffer_delay_ps eco_hold_margin_ps clock_buffer
  set test_ports [get_ports {clk aclk tck scan_en scan_mode}]
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $slack_limit] {
    lappend failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }

  # register clock latencies by pin name, and each clock's mean and port skew window, at both corners
  set latencies {}
  set means {}
  set windows {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set latencies [get_full_name $pin] $clock $corner [sta::time_sta_ui $time]
        dict lappend means $clock,$corner [sta::time_sta_ui $time]
      }
    }
    dict set windows $clock [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  }
  dict for {key times} $means {
    dict set means $key [mean $times]
  }

  set skew_groups {}
  set kept_clock 0
  foreach {endpoint slack} $failing {
    set data_pin [get_pins -quiet $endpoint]
    if {![llength $data_pin]} {
      incr kept_clock
      continue
    }
    set register [get_cells -of_objects $data_pin]
    set clock_pin {}
    set output_pin {}
    set input_pins {}
    foreach pin [get_pins -of_objects $register] {
      switch [get_property $pin lib_pin_name] {
        CLK { set clock_pin $pin }
        Q - QN { set output_pin $pin }
        default { lappend input_pins $pin }
      }
    }
    if {![llength $clock_pin] || ![llength $output_pin]} {
      incr kept_clock
      continue
    }
    set on_port 0
    foreach point [concat [get_fanin -to $data_pin -startpoints_only -flat] [get_fanout -from $output_pin -endpoints_only -flat]] {
      set port [get_ports -quiet [get_full_name $point]]
      if {[llength $port] && $port ni $test_ports} {
        set on_port 1
      }
    }
    if {$on_port} {
      incr kept_clock
      continue
    }
    # A scan input with ample setup slack is left to the hold repair that follows. At the end of run
    # 2026-12-25-whole-run the scan input's hold (21 to 45 ps) held back 9 of the 26 failing registers, among them
    # head_entry[44] at -45.1 ps with 124 ps of hold on its data input, and the scan path of walk_cmd_valid had
    # 1.0 ns of setup slack.
    # In capture mode rst_n and aresetn reach every register that they reset through the synchronizers' bypass, so
    # sign-off holds those registers to the port skew window around their clock's mean, while the port test above
    # runs under the functional case analysis. In run 2026-12-25-separate-extraction its skew buffers took
    # head_entry[44] 76.5 ps past the mean against 58.8, so every register stays inside the window less the margin.
    set window_count 0
    set clock_name [get_full_name $clock_pin]
    if {[dict exists $latencies $clock_name]} {
      set window_count 1000
      dict for {clock corners} [dict get $latencies $clock_name] {
        dict for {corner latency} $corners {
          set step [expr {$routed_buffer_delay_ps * ($corner eq "fast" ? $skew_hold_ratio : 1.0)}]
          set room [expr {[dict get $means $clock,$corner] + [dict get $windows $clock] - $skew_margin_ps - $latency}]
          set window_count [expr {min($window_count, int(floor($room / $step)))}]
        }
      }
    }
    set output_slack [get_property $output_pin slack_max]
    set hold_slack inf
    foreach pin $input_pins {
      if {[get_property $pin lib_pin_name] in {SI SE} && [get_property $pin slack_max] > $scan_setup_reserve_ps} continue
      set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
    }
    set count [expr {int(ceil((-$slack + $skew_margin_ps) / $routed_buffer_delay_ps))}]
    while {$count > 0 && ($count > $window_count || $count * $routed_buffer_delay_ps > $output_slack - $skew_margin_ps ||
        $count * $routed_buffer_delay_ps * $skew_hold_ratio > $hold_slack - $eco_hold_margin_ps)} {
      incr count -1
    }
    if {$count < 1} {
      incr kept_clock
      continue
    }
    dict lappend skew_groups [list [get_full_name [get_nets -of_objects $clock_pin]] $count] $clock_pin
  }
  set skew_buffers 0
  dict for {group pins} $skew_groups {
    lassign $group leaf count
    set x 0
    set y 0
    foreach pin $pins {
      lassign [pin_location [sta::sta_to_db_pin $pin]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
    for {set index 0} {$index < $count} {incr index} {
      # insert_buffer appends a number to both names, so the net is found from the buffer that it returns
      set buffer [insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location $location -buffer_name clk_skew_${round}_$skew_buffers -net_name clk_skew_net_${round}_$skew_buffers]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      incr skew_buffers
    }
  }
  puts "eco: round $round, [expr {[llength $failing] / 2}] endpoints under $slack_limit ps, [dict size $skew_groups] register groups delayed by\
    $skew_buffers buffers, $kept_clock endpoints kept on their clock"
}

# slow nets on failing paths
# After the second round the worst endpoint of run 2026-12-25-whole-run was fed by a NOR2x2 placed 95 um away,
# at 196 ps of slew. Such a net is within its limit, so the slew repair leaves it, and the resizer's sizing keeps
# its wire. A net on a failing path whose load pin reads more than 150 ps gets a strong SLVT buffer at its driver.
proc buffer_failing_slow_nets {round} {
  set drive_buffer BUFx6f_ASAP7_75t_SL
  set slow_slew_ps 150.0
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
  }
  set slow_nets {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] > $slow_slew_ps} {
      set net [get_nets -of_objects $pin]
      dict set slow_nets [get_full_name $net] $net
    }
  }
  set count [buffer_at_drivers $slow_nets $drive_buffer eco_drive_$round]
  puts "eco: round $round, [dict size $slow_nets] slow nets on failing paths, $count buffered at the driver"
}

# The swap comes first, so that the useful skew below is planned on the paths that the swap cannot mend. A
# swapped cell keeps its footprint, so it is in the snapshot and its nets are not routed again.
swap_failing_to_slvt
take_snapshot

# guides of the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# tree balance on the extracted wires
# Routing delayed the west half of the register tree by about 20 ps more than the east half, and aclk reached
# the crossing registers 35 ps before clk, so both are balanced again here, and the port budgets follow.
# Each BUFx12 added at the aclk root in the tree stage moved that tree by 22 to 30 ps at SS.
set routed_buffer_delay_ps 25.0
source $::env(FLOW_BLOCK_DIR)/tree_balance.tcl
source $::env(FLOW_BLOCK_DIR)/routed_balance.tcl
balance_routed_tree $routed_buffer_delay_ps
# the reset ports' budgets have a reference pin once set, so they are constrained after the last reading
read_constraints_on_tree
constrain_reset_hold

# slew and load on extracted parasitics
# The resizer's setup repair is not used here. It has no parasitics for the nets that it makes, and it made the
# extracted WNS worse on both routed databases that it was tried on (runs 2026-12-23-routed-repair and
# 2026-12-24-routed-repair-clean). Only its sizing and pin swaps run, in the third round.
repair_design -max_utilization $repair_max_utilization

buffer_slow_nets first

# clock pin slew
# Sign-off holds clock pin slew to 60 ps at the typical corner, which the flow does not load. At SS the same pins
# read 1.2 times their typical slew (76.1 against 63.5 ps in run 2026-12-24-routed-balance), so a leaf whose
# registers read more than 66 ps here is split. The registers on the side of the buffer that has fewer of them,
# by x, move to a second buffer on the same input net, placed at their centre, and the first buffer moves to the
# centre of the rest. Left where the tree put it, the first buffer drove its other side through 72 um of wire.
set leaf_slew_limit_ps 66.0
set clock_master [[ord::get_db] findMaster $clock_buffer]
set split_leaves 0
set worst_leaf 0.0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] getMaster] eq $clock_master} {
      set leaf 0
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $clock_master || !$leaf || [llength $sinks] < 2} continue
  incr leaves
  set worst 0.0
  foreach iterm $sinks {
    set pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  set worst_leaf [expr {max($worst_leaf, $worst)}]
  if {$worst <= $leaf_slew_limit_ps} continue
  lassign [pin_location $driver] driver_x
  set sides {west {} east {}}
  foreach iterm $sinks {
    dict lappend sides [expr {[lindex [pin_location $iterm] 0] < $driver_x ? "west" : "east"}] $iterm
  }
  set moved [expr {[llength [dict get $sides west]] <= [llength [dict get $sides east]] ? [dict get $sides west] : [dict get $sides east]}]
  if {![llength $moved]} continue
  set centre_x 0
  set centre_y 0
  foreach iterm $moved {
    lassign [pin_location $iterm] x y
    incr centre_x $x
    incr centre_y $y
  }
  set name [$net getName]_far
  set buffer [odb::dbInst_create $block $clock_master [[$driver getInst] getName]_far]
  $buffer setLocation [expr {$centre_x / [llength $moved]}] [expr {$centre_y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  set kept_x 0
  set kept_y 0
  set kept {}
  foreach iterm $sinks {
    if {$iterm ni $moved} {
      lappend kept $iterm
    }
  }
  foreach iterm $kept {
    lassign [pin_location $iterm] x y
    incr kept_x $x
    incr kept_y $y
  }
  [$driver getInst] setLocation [expr {$kept_x / [llength $kept]}] [expr {$kept_y / [llength $kept]}]
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  set far_net [odb::dbNet_create $block $name]
  $far_net setSigType CLOCK
  [$buffer findITerm Y] connect $far_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $far_net
  }
  puts [format "eco: leaf %s at %.1f ps, %d of %d registers moved to %s on %s" [$net getName] $worst \
    [llength $moved] [llength $sinks] [$buffer getName] $name]
  incr split_leaves
}
puts [format "eco: %d clock leaves, worst register clock slew %.1f ps, %d split" $leaves $worst_leaf $split_leaves]
if {!$leaves} {
  error "eco: no clock leaf found"
}

delay_failing_registers first 0

# hold at the fast corner
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $repair_max_utilization -verbose

route_changes first

# second round on the extracted wires
# The nets that the first round made had no extracted wire while it repaired them. In a trial on the route of
# run 2026-12-24-routed-balance, a split clock leaf then missed hold by 28 ps once routed, so slew and hold
# are repaired again on the extraction, and this round's cells are routed the same way.
extract_routed
take_snapshot
global_route -start_incremental
buffer_slow_nets second
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $repair_max_utilization -verbose
route_changes second

# third round on the second round's extraction
# On the database of run 2026-12-25-whole-run, which ended at -45.1 ps on 28 endpoints, this round reached -15.1 ps
# on three endpoints (TNS -18.8 ps) with hold met (trial 4 of run 2026-12-25-useful-skew-trials). The resizer's
# sizing reads each net that it touches from its pins, so it is judged only on the extraction that follows.
extract_routed
swap_failing_to_slvt
take_snapshot
global_route -start_incremental
buffer_failing_slow_nets third
# Paths within a few picoseconds of failing are delayed too, since this round's sizing and route move them and no
# round follows. In run 2026-12-25-scan-hold, queue_ends[100] passed when this round was planned and missed by
# 4.7 ps after it, with 62 more endpoints within 5 ps of failing, 55 of them in the walker's queue.
delay_failing_registers third $skew_margin_ps
repair_timing -setup -sequence "sizeup,swap" -setup_margin 5 -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $repair_max_utilization -verbose
route_changes third

# setup that the rounds left
extract_routed
swap_failing_to_slvt
swap_failing_registers_to_slvt
report_vt_share

global_connect
check_supplies
save_stage eco

extract_routed
report_stage eco
