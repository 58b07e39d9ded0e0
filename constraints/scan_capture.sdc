# Scan capture mode

# Bypass the reset synchronizers and hand the clock gates to scan_en
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] scan.sdc]

# Scan enable
# The tester lowers scan_en after the last shift and raises it again after the capture pulse, 5 to 10 ns
# after a rising edge of the scan clock (specification, section Scan). Each change must reach every scan
# flop and clock gate before the next edge, which leaves it 30 ns less the setup time. Bound the flight of
# scan_en to one core period instead, well inside that time, because the timer then holds the whole
# enable tree to one figure whatever the clock arrival at its loads.
set_max_delay 7.86 -ignore_clock_latency -from [get_ports scan_en]
# The change comes at least 5 ns after the edge, later than the clock reaches any flop or clock gate
# (insertion at most 3.0 ns), so it never falls inside the hold window of that edge. The scan enable
# check times this hold with the change at 5 ns.
set_false_path -hold -from [get_ports scan_en]
