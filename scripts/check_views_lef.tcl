source $::env(FLOW_SETUP)

read_lef $tech_lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "no macro $design in $::env(VIEW_LEF)"
}

proc microns {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

proc corners {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

# the design's own numbers
puts "design die [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]"
puts "design core $core_width $core_height"
puts "design signal_layers $signal_layers"
puts "design top_strap $top_strap_width $top_strap_pitch"

# the abstract
puts "size [microns [$master getWidth]] [microns [$master getHeight]]"
foreach term [$master getMTerms] {
  puts "port [$term getName] [$term getSigType] [$term getIoType]"
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      puts "shape [$term getName] [[$box getTechLayer] getName] [corners $box]"
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL"} continue
  puts "obstruction [[$box getTechLayer] getName] [corners $box]"
}
