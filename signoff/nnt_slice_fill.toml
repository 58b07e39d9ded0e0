include = "signoff/nnt_slice.limits.toml"
name = "nnt_slice-fill"
design = "eco/design.json"

# Builds other than the default ones are named with -D on the command line
[vars]
synth_dir = "build/eco/synth"
layout_dir = "build/layout"
stage = "15_metal_fill"

# The patched RTL, synthesized again, is the reference of the ECO's netlist
[files]
synth = "$synth_dir/nnt_slice.synth.v"
def = "$layout_dir/$stage.def"
gds = "$layout_dir/$stage.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/nnt_sram_models.v"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = "tb/nnt_sram_models.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]


# Release 1.2 adds metal fill to the final database of release 1.1, and changes nothing else
[frozen]
start = "$layout_dir/14_bist_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "netlist", "base_layers"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: fill on Metal1 to Metal5 and TopMetal1, with every cell, wire and via kept"

# Targets of the fill, planned before its run: no cell added, removed, resized or moved, and no net
# routed again, since the fill alone meets the window density. Sign-off counts the fill itself as one
# rerouted net: the DEFs of the two releases differ in their FILLS section alone, with the NETS and
# SPECIALNETS sections the same byte for byte (run record Metal fill of release 1.2).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added by the layout flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in scan mode the tester drives every reset straight from the port, so the synchronizers are bypassed"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "the tester raises bist_start at any time; it enters a two-flop synchronizer"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Ports that the locked limits leave out: the scan modes' tester timing, and
# the drivers and loads of the clock, reset, scan and BIST ports
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches that the scan stitch places at each change of clock port within a chain"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ, and the slave serves both alike, one single transfer at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_request_fifo.read_gray", "u_ahb_bridge.u_request_fifo.write_gray", "u_ahb_bridge.u_response_fifo.read_gray", "u_ahb_bridge.u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_active"]
reason = "the core's out-of-reset state, a level, enters a two-flop synchronizer on the bus side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.u_request_fifo.g_entry[*].entry"]
to = ["u_regs.addr_q", "u_regs.size_q", "u_regs.wdata_q", "u_regs.write_q"]
reason = "request words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.u_response_fifo.g_entry[*].entry"]
to = ["u_ahb_slave.rdata", "u_ahb_slave.state"]
reason = "response words are read only once the synchronized write pointer shows them written"

# Hand-off views, committed and as make views builds them from the layout
[[rebuilt]]
committed = "views/nnt_slice.lef"
built = "$layout_dir/views/nnt_slice.lef"

[[rebuilt]]
committed = "views/nnt_slice_*.lib"
built = "$layout_dir/views/nnt_slice_*.lib"

[[rebuilt]]
committed = "views/nnt_slice_*_arrival.tcl"
built = "$layout_dir/views/nnt_slice_*_arrival.tcl"
