source $::env(FLOW_SETUP)
source flow/lib.tcl

# one corner a session, so the fast view never takes the slow corner's delays
set corner $::env(VIEW_CORNER)
set build $::env(BUILD_DIR)
read_db $build/final.odb
read_cells [set ${corner}_libs]
read_spef $build/final_$corner.spef

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# the neighbour's driver belongs to the chip's timing, not to the block's arcs
set_drive 0 [all_inputs]

file mkdir $build/liberty
write_timing_model -library_name ${design}_$corner -cell_name $design $build/liberty/${design}_$corner.lib
