# Settings of every mode

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Transition limits of the specification, section Transition limits
# The Liberty limits still apply where they are tighter, as at the SRAM inputs at the fast corner.
set_max_transition 0.50 [current_design]
set_max_transition 0.22 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive the inputs as a neighbour's buffer would. A timing view is written
# without them (::timing_view), because the view would add the driver's delay
# to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Load the outputs
set_load 0.010 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
