source scripts/scan_lib.tcl
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# macros off the tree
# The tree builder gives the macros a tree of their own that clocks them well ahead of their registers,
# so their clock pins are detached here and joined to the register tree afterwards.
# A macro rejoins the tree only beside a register of its own net, never one behind a clock gate.
set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macro_clock_nets [$inst getName] [[[$inst findITerm clk] getNet] getName]
}
set net_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [[$clock_pin getNet] getName]
  if {$net in [dict values $macro_clock_nets]} {
    dict lappend net_registers $net $inst
  }
}
dict for {name net} $macro_clock_nets {
  if {![dict exists $net_registers $net]} {
    error "clock: no register shares $name's clock net $net"
  }
  [[$block findInst $name] findITerm clk] disconnect
}

# trees for clk, aclk and tck
# Non-default rules on the root nets stop the later timing repair (ODB-0445), so none are applied.
# The tree builder finds no physical master for its dummy loads (CTS-0118), so it adds none.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tree buffers beside their loads
# A branch point that falls on a macro is legalized to the macro's nearest edge, often the side away from the
# branch's loads, and its buffer then drives up to 16 leaf buffers over 150 um of wire, which reached the far
# end 100 ps late on routed parasitics. Such a buffer moves to the centre of its loads, leaves first and the
# root last, so the long wire lands on its parent's net, where it has a single load.
proc tree_level {name} {
  if {[string match clkbuf_leaf_* $name]} {
    return 99
  }
  if {[regexp {^clkbuf_([0-9]+)_} $name -> level]} {
    return $level
  }
  return -1
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers [list [tree_level [$inst getName]] $inst]
  }
}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $tree_buffers] {
  set inst [lindex $entry 1]
  set output [$inst findITerm Y]
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set box [$inst getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {[ord::dbu_to_microns $offset] <= $clock_buffer_offset_um} continue
  $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "clock: $moved tree buffers moved to their loads"

# macros onto the register tree
# Each macro clock pin joins the leaf net of the nearest register on its own clock.

dict for {name net} $macro_clock_nets {
  set pin [[$block findInst $name] findITerm clk]
  lassign [pin_location $pin] x y
  set best ""
  set best_distance Inf
  foreach register [dict get $net_registers $net] {
    set clock_pin [$register findITerm CLK]
    lassign [pin_location $clock_pin] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best [$clock_pin getNet]
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "clock: %s on %s, %.1f um from its register" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# subtree balance
# The tree builder clocked one half of the register tree 15 to 25 ps later than the other, while the subtrees
# below each half were within a few ps of each other, and routing doubled the gap. Most failing setup paths
# then ran from late registers to early ones. At the top branch points, from the lowest up, a subtree whose
# registers are clocked earlier than its latest sibling's by more than half a buffer delay gets buffers at
# its root. Deeper branch points are left as built, since padding every level to its latest subtree raised
# the whole tree by 60 ps and widened the spread.
proc tree_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_tree_buffer {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_buffer}]
}

# register clock pins below a tree buffer, through any buffers added here
proc subtree_pins {inst} {
  set pins {}
  foreach iterm [tree_loads $inst] {
    set load [$iterm getInst]
    if {[is_tree_buffer $load]} {
      lappend pins {*}[subtree_pins $load]
    } else {
      lappend pins [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc register_latencies {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  dict for {pin corners} [dict get $latencies clk] {
    if {[dict exists $corners slow]} {
      dict set found [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return $found
}

proc subtree_mean {inst latencies} {
  set times {}
  foreach pin [subtree_pins $inst] {
    if {[dict exists $latencies $pin]} {
      lappend times [dict get $latencies $pin]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [mean $times]
}

# children of the top branch points by depth, as built
set root [$block findInst clkbuf_0_clk_regs]
if {$root eq "NULL"} {
  error "clock: no root buffer clkbuf_0_clk_regs"
}
set branches {}
set level [list $root]
set depth 0
while {[llength $level] && $depth <= $subtree_balance_depth} {
  set next {}
  foreach inst $level {
    set children {}
    foreach iterm [tree_loads $inst] {
      set load [$iterm getInst]
      if {[is_tree_buffer $load] && ![string match clkbuf_leaf_* [$load getName]]} {
        lappend children $load
      }
    }
    if {[llength $children] > 1} {
      dict lappend branches $depth $children
    }
    lappend next {*}$children
  }
  set level $next
  incr depth
}

read_constraints_on_tree
estimate_parasitics -placement
set added 0
foreach depth [lsort -integer -decreasing [dict keys $branches]] {
  for {set pass 0} {$pass < 2} {incr pass} {
    set latencies [register_latencies]
    set inserted 0
    foreach children [dict get $branches $depth] {
      set means {}
      foreach child $children {
        lappend means [subtree_mean $child $latencies]
      }
      set known [lsearch -all -inline -not -exact $means ""]
      if {[llength $known] < 2} continue
      set latest [tcl::mathfunc::max {*}$known]
      foreach child $children child_mean $means {
        if {$child_mean eq ""} continue
        set gap [expr {$latest - $child_mean}]
        if {$gap <= $subtree_balance_ps / 2} continue
        set count [expr {max(1, int(round($gap / $subtree_balance_ps)))}]
        lassign [pin_location [$child findITerm Y]] x y
        for {set index 0} {$index < $count} {incr index} {
          set net [[$child findITerm Y] getNet]
          insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_buffer \
            -buffer_name clk_subtree_$added -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
          incr added
          incr inserted
        }
      }
    }
    if {!$inserted} break
    estimate_parasitics -placement
  }
}
set means [register_latencies]
set times [dict values $means]
puts [format "clock: %d subtree buffers, clk registers %.1f to %.1f ps" $added [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# crossing balance
# clk and aclk are timed together, so the mean latency at the registers on clk to aclk paths and back is matched
# by delaying the earlier tree at its root.
proc crossing_latencies {} {
  global crossing_paths
  set pins [crossing_clock_pins clk aclk $crossing_paths]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  foreach clock {clk aclk} {
    set times [clock_latencies $latencies $clock slow [dict get $pins $clock]]
    if {![llength $times]} {
      error "clock: no $clock register on a crossing"
    }
    dict set means $clock [mean $times]
  }
  return $means
}

read_constraints_on_tree
estimate_parasitics -placement
set step 0
set count 1
set last_gap ""
while 1 {
  set means [crossing_latencies]
  set gap [expr {[dict get $means clk] - [dict get $means aclk]}]
  puts [format "clock: crossing latency clk %.1f, aclk %.1f ps" [dict get $means clk] [dict get $means aclk]]
  if {abs($gap) <= $crossing_balance_ps} break
  # A root buffer moves the tree by 20 ps or more, so a gap that changes sign is as close as buffers get.
  # Buffering the other tree as well would only add insertion delay to both.
  if {$last_gap ne "" && $gap * $last_gap < 0} {
    if {abs($gap) > $crossing_skew_limit_ps} {
      error "clock: crossing stays [format %.1f $gap] ps apart"
    }
    break
  }
  if {$step >= 40} {
    error "clock: crossing stays [format %.1f $gap] ps apart"
  }

  # one buffer first, then as many as its measured delay asks for
  if {$last_gap ne "" && abs($last_gap) - abs($gap) > 1.0} {
    set count [expr {max(1, int(round(abs($gap) * $count / (abs($last_gap) - abs($gap)))))}]
  }
  set early [expr {$gap > 0 ? "aclk" : "clk"}]
  for {set index 0} {$index < $count} {incr index} {
    set root_net [[$block findBTerm $early] getNet]
    lassign [pin_location [lindex [$root_net getITerms] 0]] x y
    insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $clock_buffer -buffer_name ${early}_balance_$step \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr step
  }
  set last_gap $gap
  estimate_parasitics -placement
}
