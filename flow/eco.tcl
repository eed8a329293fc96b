source [file join [file dirname [info script]] setup.tcl]

# port budgets count from the mean clock arrival once the tree is built
set clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]
file mkdir $build/eco
# one set of extraction rules serves both corners
read_spef $build/route/$design.spef

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# eco edits on this database
set edits [setting ECO_SCRIPT ""]
if {$edits ne ""} {
  source $edits
}
detailed_placement
global_connect

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/eco/drc.rpt
report_worst_slack -max
report_worst_slack -min

# fill every row, so that each n-well reaches a tap
filler_placement [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

save_stage eco
