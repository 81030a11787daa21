source $::env(FLOW_SETUP)
source scripts/scan_lib.tcl

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SCAN_DB)
}
set block [ord::get_db_block]
set off_chain [concat u_tap.* $scan_exclude]
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
}

proc off_chain {inst} {
  global off_chain
  foreach pattern $off_chain {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Each chain is traced backwards from scan_out, because a scan input pin has exactly one driver while a
# chain link also fans out to functional loads and repair buffers.
set chains {}
set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL"} {
    fault "no port $out_port"
    continue
  }
  set net [$bterm getNet]
  set inversions 0
  set cells {}
  set traced 0
  for {set step 0} {$step < 100000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      fault "chain $chain: net [expr {$net eq "NULL" ? "(none)" : [$net getName]}] has no driver"
      break
    }
    if {[string match "*BTerm*" $driver]} {
      if {[$driver getName] eq $in_port} {
        set traced 1
      } else {
        fault "chain $chain: reaches port [$driver getName], not $in_port"
      }
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[off_chain $inst]} {
      fault "chain $chain: passes through $name"
      break
    }
    if {[dict exists $seen $name]} {
      fault "chain $chain: meets $name a second time"
      break
    }
    dict set seen $name $chain
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      incr inversions
      lappend cells [list cell $name [clock_root [$inst findITerm CLK]] $inversions]
      set next SI
    } elseif {[string match DLL* $master]} {
      lappend cells [list lockup $name [clock_root [$inst findITerm CLK]]]
      set next D
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next A
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set next A
    } else {
      fault "chain $chain: cannot pass $name ($master)"
      break
    }
    set net [[$inst findITerm $next] getNet]
  }
  if {!$traced} {
    if {$step == 100000} {
      fault "chain $chain: no end found from $out_port"
    }
    continue
  }

  set cells [lreverse $cells]
  set flops [lsearch -all -inline -index 0 $cells cell]
  if {![llength $flops]} {
    fault "chain $chain: no scan cell between $in_port and $out_port"
    continue
  }
  set last [$block findInst [lindex $flops end 1]]
  if {[synchronizer_first_stage $last]} {
    fault "chain $chain: ends on synchronizer stage [$last getName]"
  }
  dict set chains $chain [list $in_port $out_port [expr {$inversions % 2}] $cells]
}

# lengths and coverage
set lengths {}
dict for {chain record} $chains {
  lappend lengths [llength [lsearch -all -index 0 [lindex $record 3] cell]]
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 5} {
  fault "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] differ by more than five"
}
set missing {}
foreach {inst root} [chain_flops] {
  if {![dict exists $seen [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  fault "[llength $missing] scan flops are on no chain, first [lindex $missing 0]"
}

if {[llength $faults]} {
  puts "SCAN CHAINS FAILED\n  [join $faults "\n  "]"
  exit 1
}

# definition file
set out [open $::env(SCAN_DEF) w]
puts $out "# $design scan chains, plain table format, one record a line, fields separated by spaces"
puts $out "# chain NAME scan_in PORT scan_out PORT enable PORT VALUE mode PORT VALUE clocks PORT,... length FLOPS inversion 0|1"
puts $out "# cell NAME POSITION INSTANCE CLOCK INVERSION"
puts $out "# lockup NAME INSTANCE CLOCK"
puts $out "# Cells are listed from scan_in (position 0) to scan_out. A cell's inversion is 1 when it captures the scan_in"
puts $out "# bit inverted, and the chain's when scan_out gives it inverted. A lockup latch stands between the cells"
puts $out "# before and after it, is clocked by the tree named, and adds no shift cycle. In shift, clk and aclk pulse"
puts $out "# together at 10 ns, scan_in is applied and scan_out strobed once a cycle."
set lockups 0
dict for {chain record} $chains {
  lassign $record in_port out_port parity cells
  set flops [lsearch -all -inline -index 0 $cells cell]
  set clocks [lsort -unique [lmap cell $flops { lindex $cell 2 }]]
  puts $out [format "chain chain%d scan_in %s scan_out %s enable scan_en 1 mode scan_mode 1 clocks %s length %d inversion %d" \
    $chain $in_port $out_port [join $clocks ,] [llength $flops] $parity]
  set position 0
  foreach cell $cells {
    lassign $cell kind name root to_out
    if {$kind eq "lockup"} {
      puts $out "lockup chain$chain [string map {\\ {}} $name] $root"
      incr lockups
      continue
    }
    # to_out counts the inversions from this cell's SI to scan_out
    puts $out "cell chain$chain $position [string map {\\ {}} $name] $root [expr {($parity + $to_out) % 2}]"
    incr position
  }
}
close $out
puts "scan chains: [dict size $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $lockups lockup latches, written to $::env(SCAN_DEF)"
