# Power of the layout under each activity

set design_def $::env(POWER_DEF)
set sdc_file $::env(POWER_SDC)
set spef_file $::env(POWER_SPEF)
set rc_script $::env(POWER_RC_SCRIPT)
set unannotated_file $::env(POWER_UNANNOTATED)

# Read the libraries of one corner and the layout
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBS) {
  read_liberty $liberty
}
puts "power: reading $design_def"
read_def $design_def

# Read the functional constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $sdc_file

# Take the extracted parasitics, or estimate them from the placement
if {$spef_file ne ""} {
  puts "power: reading $spef_file"
  read_spef $spef_file
  report_parasitic_annotation -report_unannotated > $unannotated_file
  puts "power: parasitics from $spef_file"
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "power: parasitics estimated from the placement"
}

# Without activity, report the power at the timer's default signal probabilities
if {[llength $::env(POWER_RUNS)] == 0} {
  puts "power: run default"
  report_power -digits 6
  puts "power: end of run default"
}

# Report the power of each run under its own activity
# Every activity file names the same pins, so each one replaces the whole annotation of the one before.
foreach {name activity} $::env(POWER_RUNS) {
  puts "power: run $name from $activity"
  read_saif -scope $::env(POWER_SCOPE) $activity
  report_activity_annotation
  report_power -digits 6
  puts "power: end of run $name"
}
