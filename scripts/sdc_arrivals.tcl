source $::env(FLOW_SETUP)

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set build $::env(BUILD_DIR)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $build/final_$corner.spef

# Where the mode holds a clock gate's SE pin at 1, OpenSTA lets the kit ICG's conditional fall arc displace
# its default arc and the gated registers lose their clock. Sign-off reads an ICG view without that condition.
# Here and in the delivered SDC such an SE pin is held at 0 instead, before any reference pin is chosen.
set text [read [set file [open constraints/$mode.sdc]]]
close $file
foreach line [regexp -all -inline -line {^set_case_analysis [01] \[get_ports \w+\]$} $text] {
  eval $line
}
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"} {
    lappend gates [get_full_name $enable]
    set_case_analysis 0 $enable
  }
}

# the mode's own SDC picks each clock's reference pin, as sign-off reads it
set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# A port delay with a reference pin counts from that pin's clock path, the late one on a launch
# and the early one on a capture, so both are written out in the session's time unit.
set out [open $::env(VIEW_ARRIVALS) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    dict for {edge seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $edge name _ direction
      if {$name eq $clock && $direction eq "rise"} {
        dict set times $side [sta::time_sta_ui $seconds]
      }
    }
  }
  if {[dict size $times] != 2} {
    error "no rising clock arrival of $clock at [get_full_name $pin]"
  }
  puts $out [format "arrival %s %s %.4f %.4f" $clock [get_full_name $pin] [dict get $times max] [dict get $times min]]
}
foreach gate $gates {
  puts $out "gate $gate"
}
close $out
