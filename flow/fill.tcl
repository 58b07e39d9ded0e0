# Filler cells

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
load_stage 10_drt {slow fast} 1

# Fill the gaps in the rows
# Filler cells only: the kit's decap cells break a Metal1 spacing rule beside routed wires.
puts "fill: filler cells"
filler_placement $filler_cells
global_connect
check_placement

report_figures 11_fill [cell_figures]
save_stage 11_fill
