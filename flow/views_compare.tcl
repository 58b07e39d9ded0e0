# Port slack of the block at a small top, through its timing model or its netlist

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set stage $::env(VIEWS_STAGE)
set views_dir [file normalize $::env(VIEWS_DIR)]
set result [file normalize $::env(VIEWS_RESULT)]

# Load the block as its timing model in the top, as its netlist in the top, or as its netlist alone
read_lef $tech_lef
read_lef $cell_lef
if {$side eq "liberty"} {
  read_lef $views_dir/$design.lef
  read_liberty [lindex [set ${corner}_libs] 0]
  read_liberty [file normalize $::env(VIEWS_LIBERTY)]
  read_verilog [file normalize $::env(VIEWS_TOP)]
  link_design views_top
} else {
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_verilog $layout_dir/$stage.v
  if {$side eq "flat"} {
    read_verilog [file normalize $::env(VIEWS_TOP)]
    link_design -hier views_top
  } else {
    link_design $design
  }
}

# Drive the data inputs and load the outputs as the neighbours do
# The clock ports get ideal edges, as in the sessions that wrote the models.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_ahb}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]

# Apply the top's on-chip variation to every cell, the timing model included
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {$side eq "flat"} {
  read_spef -path u_slice $layout_dir/extracted_$corner.spef
} elseif {$side eq "block"} {
  read_spef $layout_dir/extracted_$corner.spef
}

# Read the integration constraints with the published clock arrival of this corner
source [file normalize $::env(VIEWS_ARRIVAL)]
read_sdc [file normalize $::env(VIEWS_SDC)]

set channel [open $result w]

# Measure the clock arrival at the registers of the netlist
# The mean checks the published figure, and the earliest arrival bounds every clock-to-output arc.
if {$side ne "liberty"} {
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  foreach clock {clk_core clk_ahb} {
    set earliest ""
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
      }
    }
    puts $channel [format "arrival %s %.4f %s" $clock [mean_clock_arrival $clock] $earliest]
  }
}

# Report the worst setup and hold slack through every port
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst none
    foreach path [find_timing_paths $end $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $channel "slack $name $direction $check $worst"
  }
}
close $channel
puts "views: $side at the $corner corner in $result"
