run,date,rtl_commit,stage,cells,std_cell_area_um2,die_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth-1,2026-12-23,before 6d60449,synthesis,188984,2444684,,-1.785,-3748.3,,,,ideal clocks and fan-out wires before repair; BIST compare from raw SRAM outputs
place-1,2026-12-23,before 6d60449,placement,188973,2709000,6114000,-1.857,-24.08,,,,BIST compare from raw SRAM outputs; 118 failing endpoints
synth-2,2026-12-23,6d60449,synthesis,179746,2351928,,-1.382,,,,,estimate of the layout met with 0.08 ns to spare
place-2,2026-12-23,6d60449,placement,179735,2617020,5969583,0.195,0.000,,,,slow corner with OCV and uncertainty; ideal clocks
