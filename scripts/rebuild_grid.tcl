source $::env(FLOW_SETUP)
source flow/lib.tcl

set build $::env(BUILD_DIR)
read_db $build/final.odb
set block [ord::get_db_block]

# supply shapes by layer, a via under the name of its two metals
proc supply_shapes {block} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          dict lappend shapes $layer [list $name [$via getName] {*}[$box getViaXY]]
        } else {
          set layer [[$box getTechLayer] getName]
          dict lappend shapes $layer [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc report_shapes {label shapes} {
  foreach layer [lsort [dict keys $shapes]] {
    puts [format "grid: %-6s %-6s %7d" $label $layer [llength [dict get $shapes $layer]]]
  }
}

set before [supply_shapes $block]
report_shapes before $before

# old wiring and pins of both supplies
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

source $::env(FLOW_BLOCK_DIR)/pdn.tcl

set after [supply_shapes $block]
report_shapes after $after

# Signal routes were drawn around the old grid on M1 to M7, so every shape there, vias up to M6-M7 included,
# must come back exactly.
set changed {}
foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  if {[regexp {M[89]} $layer]} {
    continue
  }
  set old {}
  set new {}
  if {[dict exists $before $layer]} {
    set old [lsort [dict get $before $layer]]
  }
  if {[dict exists $after $layer]} {
    set new [lsort [dict get $after $layer]]
  }
  if {$old ne $new} {
    lappend changed $layer
  }
}
if {[llength $changed]} {
  error "supply shapes changed on [join $changed {, }]"
}
puts "grid: M1 to M7 unchanged"

check_supplies
save_stage final
write_def $build/final.def

# gds
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec python3 scripts/stream_gds.py --tech $klayout_tech --def $build/final.def --top $design \
  --lef {*}$lefs --gds {*}$cell_gds --empty [join $empty_cells |] --out $build/final.gds >@ stdout 2>@ stderr
