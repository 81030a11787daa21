proc read_cells {libs} {
  foreach lib $libs {
    read_liberty $lib
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Every object query in the constraints must find something, so a renamed port or register stops the run.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {![llength $found]} {
        error "constraint query 'QUERY $args' matches nothing"
      }
      return $found
    }]
  }
  set failed [catch { read_sdc $sdc } message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# scan_en is left free, so shift paths are timed and repaired along with the functional ones.
# The tester moves it at 100 MHz, so it gets the tester ports' eight core cycles. Once the tree is built, its
# delay counts from the mean clock arrival like the other ports, or every scan flop reads a false hold miss.
proc free_test_controls {} {
  set tester_inputs [get_ports scan_en]
  unset_case_analysis $tester_inputs
  set_input_delay {*}[at_mean_arrival clk] 0 $tester_inputs
  source constraints/nhr_tester.sdc
}

# The tester also drives both resets, so in scan test the first stage of each synchronizer has a hold check
# that the functional constraints leave out, and the flow repairs it along with the rest. A delay with a
# reference pin can't be replaced, so this comes after the stage's last reading of the SDC.
proc constrain_reset_hold {} {
  foreach {port clock} {rst_n clk aresetn aclk} {
    unset_path_exceptions -hold -from [get_ports $port]
    unset_input_delay -min -clock $clock [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
  }
}

proc check_constraints {} {
  sta::with_output_to_variable report { check_setup -verbose }
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup is not clean"
  }
}

# macros must lie inside the core, on the placement grid, upright or mirrored about y, and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is oriented [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] unconnected supply pins, first [lrange $loose 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -error_file [file join $::env(BUILD_DIR) $net.grid.rpt] } message]} {
      error "supply $net: $message"
    }
  }
}

# every legalization pads cells alike
proc set_padding {} {
  set_placement_padding -global -left 1 -right 1
}

# Detailed route, then up to three antenna repairs, each followed by another detailed route. The routing stage
# and each round of the routed repair route this way.
proc route_with_antenna_repair {route_args antenna_report} {
  detailed_route {*}$route_args
  for {set pass 0} {$pass < 3 && [check_antennas -report_file $antenna_report]} {incr pass} {
    repair_antennas -iterations 1
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}

proc save_stage {name} {
  write_db [file join $::env(BUILD_DIR) $name.odb]
}

# slow and fast corners, each with the macros' typical views
proc read_corners {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

proc load_stage {name} {
  global dont_use platform_dir
  read_db [file join $::env(BUILD_DIR) $name.odb]
  read_corners
  read_constraints $::env(FLOW_SDC)
  free_test_controls
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

# The tree is built, so the SDC is read again: the port budgets then count from the measured clock arrival.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  free_test_controls
  set_propagated_clock [all_clocks]
}

proc slvt_cells {} {
  return [get_lib_cells */*_ASAP7_75t_SL]
}

proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "vt: SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc report_timing_summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [expr {min([sta::worst_slack_scene $scene $side], 0)}]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label $corner {*}$figures]
  }
}

proc report_worst_endpoints {count file} {
  set out [open $file w]
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts $out [format "%-70s %9.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $out
}

proc report_stage {name} {
  set reports [file join $::env(BUILD_DIR) reports]
  file mkdir $reports
  report_timing_summary $name
  report_vt_share
  report_design_area
  report_worst_endpoints 10 $reports/${name}_endpoints.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${name}_hold.rpt
}

# clock pins of the registers on paths between two clocks, both ways: {clock {pin 1 ...}}
proc crossing_clock_pins {first second count} {
  set pins [dict create $first {} $second {}]
  foreach {from to} [list $first $second $second $first] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count $count -endpoint_path_count 1] {
      foreach {clock point} [list $from [get_property $path startpoint] $to [get_property $path endpoint]] {
        set inst [get_cells -quiet -of_objects $point]
        if {![llength $inst]} continue
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {[llength $clock_pin]} {
          dict set pins $clock [get_full_name $clock_pin] 1
        }
      }
    }
  }
  return $pins
}

# register clock latencies of one clock at one corner, in ps, for all its registers or those named in pins
proc clock_latencies {latencies clock corner {pins {}}} {
  set times {}
  if {![dict exists $latencies $clock]} {
    return {}
  }
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict size $pins] && ![dict exists $pins [get_full_name $pin]]} continue
    if {[dict exists $corners $corner]} {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
