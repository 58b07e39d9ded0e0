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

# Draw cells, macros, halos and pins, leaving out rows, wires and the grid
save_image -width 1600 -display_option {Rows/CoreSite false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Scale\ bar true} $picture
puts "picture: wrote $picture"
