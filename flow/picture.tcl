# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage [setting_from_env LAYOUT_PICTURE_STAGE 7_place]
set picture [setting_from_env LAYOUT_PICTURE $report_dir/$stage.png]

# Read the saved layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout_dir/$stage.def

# Draw cells, macros, halos and pins, leaving out rows and the grid
# A routed stage shows its signal and clock wires too, and no fillers.
set routed [expr {[scan $stage %d] >= 10}]
save_image -width 1600 -display_option {Rows/CoreSite false} \
  -display_option [list Nets/Signal $routed] -display_option [list Nets/Clock $routed] \
  -display_option [list Instances/Physical/Fill\ cell [expr {!$routed}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Scale\ bar true} $picture
puts "picture: wrote $picture"
