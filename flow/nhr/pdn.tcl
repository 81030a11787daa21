add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array on a 50 um pitch, centred on the die, VDD and VSS in a checkerboard
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_columns [expr {int($die_width / $bump_pitch)}]
set bump_rows [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch: in run 2026-12-27-tap-crossings the rows of the 8 um channel between trie levels 5 and 4
# met a 5.4 um pitch through one strap pair, and the drop there read 2.50% against 2.4%; sign-off's drop script on
# that database with the grid rebuilt at 2.7 um read 1.54%
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 25.0 -offset 3.0

# M8 and M9 straps of both nets, each bump centred between a VDD and a VSS strap
set top_strap_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
# M8 ends at least one M6 pitch (5.4) below the core's top edge. A strap above the last M6 straps would lengthen
# the M7 straps, which must keep their length when the grid is rebuilt on a routed block.
set m8_offset [expr {fmod($bump_y0 - $margin_y - $top_strap_pitch / 4, $top_strap_pitch)}]
set m8_span [expr {$core_height - 5.4 - $m8_offset - ($top_strap_pitch + $top_strap_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch \
  -offset $m8_offset -number_of_straps [expr {int($m8_span / $top_strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch \
  -offset [expr {fmod($bump_x0 - $margin_x - $top_strap_pitch / 4, $top_strap_pitch)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 supply rails meet the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# bump feed points for the drop analysis
# A pad reaches every M9 strap of its own net under it, and each of these straps gets four points along the pad.
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
}
set pad_reach [expr {($bump_pad - $top_strap_width) / 2}]
set bumps [open [file join $::env(BUILD_DIR) bumps.csv] w]
puts $bumps "net,bump_x,bump_y,layer,x,y"
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set landed 0
    foreach strap [lsort -unique -real [dict get $straps $net]] {
      if {abs($strap - $x) > $pad_reach} {
        continue
      }
      incr landed
      for {set point 0} {$point < 4} {incr point} {
        set feed_y [expr {$y + ($point - 1.5) * $bump_pad / 4}]
        puts $bumps [format "%s,%.3f,%.3f,M9,%.3f,%.3f" $net $x $y $strap $feed_y]
      }
    }
    if {!$landed} {
      error "bump at ($x, $y) has no $net strap under its pad"
    }
  }
}
close $bumps
