include = "signoff/nnt_slice.limits.toml"
design = "design.json"

# Builds other than the default ones are named with -D on the command line
[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"
stage = "14_metal_fill"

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

# The specification's transition limit on data pins, which every mode's constraints set
[timing]
max_slew_ns = 0.50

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


# Release 2.0 lays the block out again on the outline, rows, tracks and pins of release 1.2, so that
# the top's integration stands. The start is cut from the final DEF of release 1.2.
[frozen]
start = "signoff/nnt_slice_1.2_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the same function in the outline and pins that the top has integrated"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added by the layout flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously in its own domain and is released through a two-flop reset synchronizer; into the other domain and onto the SRAM ports it passes a two-flop chain whose first flop alone it clears at once, so there it asserts and releases just after a clock edge"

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
