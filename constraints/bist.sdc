# SRAM BIST mode

# Give the SRAM ports to the BIST, so that the March test paths are timed
set_case_analysis 1 [get_ports bist_en]

# Hold the scan controls low, as the tester does outside the scan modes
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source [file join [file dirname [info script]] mission.sdc]
