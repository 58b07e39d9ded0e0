# Headers of the hand-off views

# Name the run that the views come from
# make views passes VIEWS_RUN, so that a new run needs no change of the settings, which every layout
# stage reads.
set views_run [setting_from_env VIEWS_RUN $views_run]

# Copy a view that the tool wrote, with the project's header in place of the tool's own
# The header names the make target, the script and the layout run, so that a fresh build of the same run
# equals the committed copy.
proc write_view {raw path header} {
  set channel [open $raw]
  set lines [split [read $channel] \n]
  close $channel
  while {[llength $lines] > 0 && [regexp {^\s*(#|/\*).*generated-by:} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set channel [open $path w]
  puts -nonewline $channel $header
  puts -nonewline $channel [join $lines \n]
  close $channel
  file delete $raw
}
