# Picture of the worst setup paths

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage [setting_from_env PATH_STAGE 13_eco]
set path_dir [file normalize [setting_from_env PATH_DIR $report_dir]]
set path_list [file normalize [setting_from_env PATH_LIST $path_dir/${stage}_paths.tsv]]
set picture [file normalize [setting_from_env PATH_PICTURE $path_dir/${stage}_paths.png]]
set picture_width [setting_from_env PATH_PICTURE_WIDTH 900]
set title [setting_from_env PATH_TITLE "$stage, worst setup paths"]

# Read the saved layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout_dir/$stage.def
set block [ord::get_db_block]
puts "paths: read $stage"

# Read the paths
set channel [open $path_list]
set paths {}
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#" || [string match rank\t* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "$path_list: not seven fields in: $line"
  }
  lappend paths $fields
}
close $channel
if {[llength $paths] == 0} {
  error "$path_list lists no path"
}

# Put the paths into highlight groups by kind, or by rank in two halves
# The colours are those of the viewer's highlight groups.
set grouping [setting_from_env PATH_GROUPS kind]
set group_colors {green yellow cyan magenta red #00aa00 #aa00aa blue}
set half [expr {([llength $paths] + 1) / 2}]
set keys {}
set path_keys {}
foreach path $paths {
  lassign $path rank slack kind
  switch $grouping {
    kind {
      set key [string map {_ " "} $kind]
    }
    rank {
      set key [expr {$rank <= $half ? "ranks 1-$half" : "ranks [expr {$half + 1}]-[llength $paths]"}]
    }
    default {
      error "PATH_GROUPS is $grouping, not kind or rank"
    }
  }
  lappend path_keys $key
  if {$key ni $keys} {
    lappend keys $key
  }
}
if {[llength $keys] > [llength $group_colors]} {
  error "[llength $keys] groups of paths, more than the [llength $group_colors] highlight groups"
}

# Highlight the cells and the nets of each path
foreach path $paths key $path_keys {
  lassign $path rank slack kind startpoint endpoint instances nets
  set group [lsearch $keys $key]
  foreach name [split $instances " "] {
    if {[$block findInst $name] eq "NULL"} {
      error "no instance $name of path $rank in $stage"
    }
    gui::highlight_inst $name $group
  }
  foreach name [split $nets " "] {
    if {[$block findNet $name] eq "NULL"} {
      error "no net $name of path $rank in $stage"
    }
    gui::highlight_net $name $group
  }
  puts "paths: highlighted path $rank, $key"
}

# Frame the die with a band above it for the title and the key
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($units)}]
set die_y0 [expr {[$die yMin] / double($units)}]
set die_x1 [expr {[$die xMax] / double($units)}]
set die_y1 [expr {[$die yMax] / double($units)}]
set margin [expr {0.01 * ($die_x1 - $die_x0)}]
set microns_per_pixel [expr {($die_x1 - $die_x0 + 2 * $margin) / $picture_width}]
set text_size 10
set line_height [expr {1.6 * $text_size * $microns_per_pixel}]
set char_width [expr {0.8 * $text_size * $microns_per_pixel}]
set band [expr {2.4 * $line_height}]
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
  [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin + $band}]]

# Label each path's slack at its endpoint cell, moving a label down past those it would cover
set placed {}
foreach path $paths key $path_keys {
  lassign $path rank slack kind startpoint endpoint instances
  if {$instances eq ""} {
    error "path $rank has no cell to label"
  }
  set inst [$block findInst [lindex [split $instances " "] end]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set text [format "%d: %+.3f" $rank $slack]
  set width [expr {[string length $text] * $char_width}]
  set left [expr {$x + $width + 4 * $char_width > $die_x1}]
  set x [expr {$left ? $x - 2 * $char_width - $width : $x + 2 * $char_width}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other $placed {
      lassign $other ox oy owidth
      if {abs($y - $oy) < 0.99 * $line_height && $x < $ox + $owidth && $ox < $x + $width} {
        set y [expr {$oy - $line_height}]
        set moved 1
      }
    }
  }
  lappend placed [list $x $y $width]
  add_label -position [list $x $y] -anchor "left center" -color [lindex $group_colors [lsearch $keys $key]] \
    -size $text_size $text
}

# Write the title and the key of the groups
set top [expr {$die_y1 + $margin + $band - 0.2 * $line_height}]
add_label -position [list $die_x0 $top] -anchor "top left" -color white -size [expr {$text_size + 2}] $title
set x $die_x0
set y [expr {$top - 1.2 * $line_height}]
set note "slack in ns:"
add_label -position [list $x $y] -anchor "top left" -color white -size $text_size $note
set x [expr {$x + ([string length $note] + 2) * $char_width}]
foreach key $keys color [lrange $group_colors 0 [llength $keys]-1] {
  add_label -position [list $x $y] -anchor "top left" -color $color -size $text_size $key
  set x [expr {$x + ([string length $key] + 3) * $char_width}]
}

# Draw the macros and the paths in the die outline, without cells, rows, regions or other wires
# The regions of the row registers only go when hidden through the display controls, which
# save_image's own options leave drawn.
foreach control {Nets/* Instances/StdCells/* Instances/Physical/* Rows/CoreSite Blockages/Placement \
    Blockages/Routing Misc/Regions Misc/Instances/Names Misc/Instances/Pins} {
  gui::set_display_controls $control visible false
}
save_image -area $area -width $picture_width $picture
puts [format "paths: wrote %s with %d paths of %s, %.0f kB" $picture [llength $paths] $stage \
  [expr {[file size $picture] / 1024.0}]]
