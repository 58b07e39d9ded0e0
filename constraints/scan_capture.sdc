# Scan capture mode

# Bypass the reset synchronizers and hand the clock gates to scan_en
set_case_analysis 1 [get_ports scan_mode]

# Capture through the functional inputs of the flops
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] scan.sdc]
