# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage [setting_from_env LAYOUT_PICTURE_STAGE 7_place]
set picture [setting_from_env LAYOUT_PICTURE $report_dir/$stage.png]
set picture_width [setting_from_env LAYOUT_PICTURE_WIDTH 1600]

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
set wires [setting_from_env LAYOUT_PICTURE_WIRES $routed]
save_image -width $picture_width -display_option {Rows/CoreSite false} \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  -display_option [list Instances/Physical/Fill\ cell [expr {!$routed}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Scale\ bar true} $picture
puts "picture: wrote $picture"
