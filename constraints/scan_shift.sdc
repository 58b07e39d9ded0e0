# Scan shift mode

# Bypass the reset synchronizers and hand the clock gates to scan_en
set_case_analysis 1 [get_ports scan_mode]

# Select the scan input of every flop and open every clock gate
# The tester holds scan_en high through every shift, and its changes are timed in the scan capture mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] scan.sdc]
