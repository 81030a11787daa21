# Padding a subtree delays the launch of every path that leaves it. In run 2026-12-24-routed-balance the east
# half was padded by 48 ps to match the mean of the west half, and the worst path ran from east to west. Each
# count up to the balanced one is therefore scored by the worst setup slack that it leaves on the paths within
# 100 ps of failing, and the best is taken, the larger on a tie.
proc padding_for_setup {child count buffer_delay} {
  set inside {}
  foreach pin [subtree_pins $child] {
    dict set inside [file dirname $pin] 1
  }
  set moves {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
    set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
    set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
    set late [expr {[llength $launch] && [dict exists $inside [get_full_name $launch]]}]
    set early [expr {[llength $capture] && [dict exists $inside [get_full_name $capture]]}]
    lappend moves [list [get_property $path slack] [expr {$early - $late}]]
  }
  set best 0
  set best_slack ""
  for {set candidate 0} {$candidate <= $count} {incr candidate} {
    set worst ""
    foreach move $moves {
      lassign $move slack sign
      set shifted [expr {$slack + $sign * $candidate * $buffer_delay}]
      if {$worst eq "" || $shifted < $worst} {
        set worst $shifted
      }
    }
    if {$worst eq ""} {
      set worst 0.0
    }
    puts [format "clock: %s padded by %d buffers leaves %.1f ps" [$child getName] $candidate $worst]
    if {$best_slack eq "" || $worst >= $best_slack} {
      set best $candidate
      set best_slack $worst
    }
  }
  return $best
}

# On the routed design the nets of a new buffer carry no extracted wire, and in a trial the aclk latency measured
# after each root buffer fell by up to 17 ps instead of rising. Both balances are therefore planned from one
# measurement, at the root's branch point only, with a fixed delay for each added buffer.
proc balance_routed_tree {buffer_delay} {
  global crossing_balance_ps crossing_paths clock_buffer
  set block [ord::get_db_block]
  set latencies [register_latencies]
  set crossing_pins [crossing_clock_pins clk aclk $crossing_paths]
  set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set aclk_times [clock_latencies $all_latencies aclk slow [dict get $crossing_pins aclk]]
  if {![llength $aclk_times]} {
    error "clock: no aclk register on a crossing"
  }

  # subtrees below the root
  set shifts {}
  set padding {}
  set children [lindex [dict get [top_branches 0] 0] 0]
  set means [lmap child $children { subtree_mean $child $latencies }]
  set latest [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $means ""]]
  foreach child $children child_mean $means {
    if {$child_mean eq ""} continue
    set count [expr {int(round(($latest - $child_mean) / $buffer_delay))}]
    if {$count < 1} continue
    set count [padding_for_setup $child $count $buffer_delay]
    if {$count < 1} continue
    dict set padding $child $count
    foreach pin [subtree_pins $child] {
      dict set shifts $pin [expr {$count * $buffer_delay}]
    }
  }

  # crossing, with the planned subtree buffers counted in
  set clk_times {}
  dict for {pin found} [dict get $crossing_pins clk] {
    set name [string map {\\ {}} $pin]
    if {![dict exists $latencies $name]} continue
    set shift [expr {[dict exists $shifts $name] ? [dict get $shifts $name] : 0.0}]
    lappend clk_times [expr {[dict get $latencies $name] + $shift}]
  }
  if {![llength $clk_times]} {
    error "clock: no clk register on a crossing"
  }
  set gap [expr {[mean $clk_times] - [mean $aclk_times]}]
  set early [expr {$gap > 0 ? "aclk" : "clk"}]
  set root_count [expr {abs($gap) > $crossing_balance_ps ? int(round(abs($gap) / $buffer_delay)) : 0}]
  puts [format "clock: routed crossing latency clk %.1f, aclk %.1f ps with the subtree buffers" [mean $clk_times] \
    [mean $aclk_times]]

  set added 0
  dict for {child count} $padding {
    lassign [pin_location [$child findITerm Y]] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [[$child findITerm Y] getNet]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_buffer \
        -buffer_name clk_routed_subtree_$added -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
    }
  }
  for {set index 0} {$index < $root_count} {incr index} {
    set root_net [[$block findBTerm $early] getNet]
    lassign [pin_location [lindex [$root_net getITerms] 0]] x y
    insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $clock_buffer \
      -buffer_name ${early}_routed_balance_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "clock: routed balance with $added subtree buffers and $root_count buffers at the $early root"
}
