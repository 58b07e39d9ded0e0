# Functional mode

# Scan controls
# The layout flow sets ::test_controls_free, so that shift paths get their hold
# repair at clk_core. Sign-off reads this file without it.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
  # Hold scan_mode and scan_en low, as the tester does outside the scan modes
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# Keep the SRAM BIST off, so that the SRAMs serve the engine and the bus
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] mission.sdc]
