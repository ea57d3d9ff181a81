# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the nine chains are stitched after a first placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "pred_tdata[10]", "pred_tdata[11]", "pred_tdata[12]", "pred_tdata[13]", "pred_tdata[14]", "pred_tdata[15]",
  "pred_tdata[26]", "pred_tdata[27]", "pred_tdata[28]", "pred_tdata[29]", "pred_tdata[30]", "pred_tdata[31]",
  "pred_tdata[42]", "pred_tdata[43]", "pred_tdata[44]", "pred_tdata[45]", "pred_tdata[46]", "pred_tdata[47]",
  "pred_tdata[58]", "pred_tdata[59]", "pred_tdata[60]", "pred_tdata[61]", "pred_tdata[62]", "pred_tdata[63]",
  "pred_tdata[74]", "pred_tdata[75]", "pred_tdata[76]", "pred_tdata[77]", "pred_tdata[78]", "pred_tdata[79]",
  "pred_tdata[90]", "pred_tdata[91]", "pred_tdata[92]", "pred_tdata[93]", "pred_tdata[94]", "pred_tdata[95]",
  "pred_tdata[106]", "pred_tdata[107]", "pred_tdata[108]", "pred_tdata[109]", "pred_tdata[110]",
  "pred_tdata[111]", "pred_tdata[122]", "pred_tdata[123]", "pred_tdata[124]", "pred_tdata[125]",
  "pred_tdata[126]", "pred_tdata[127]"
]
reason = "samples are at most 10 bits in 16-bit containers, so the top six bits of every prediction lane are 0"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[80]", "cmd_data[81]", "cmd_data[82]", "cmd_data[83]", "cmd_data[84]", "cmd_data[85]",
  "cmd_data[86]", "cmd_data[87]", "cmd_data[88]", "cmd_data[89]", "cmd_data[90]", "cmd_data[91]",
  "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]"
]
reason = "command bits 95 to 80 are reserved and ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.rst"]
reason = "the core reset asserts asynchronously and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.rst"]
reason = "the ring reset asserts asynchronously and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.mode_request", "u_core_regs.ready", "u_mode_crossing.request", "u_mode_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "request and acknowledge of the four-phase mode and status handshakes, the core's request for a mode set and its not-ready level"

[[crossing]]
scheme = "reset"
from = ["u_mode_crossing.awake", "u_status_crossing.awake"]
reason = "each handshake side's view that the other side is out of reset, a level that follows the far reset and is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_mode_crossing.held_data"]
to = ["u_core_regs.mode"]
reason = "the mode word is held stable by the ring side while the request is up and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_data"]
to = ["u_ring_regs.block_count", "u_ring_regs.cmd_count", "u_ring_regs.core_busy", "u_ring_regs.error_count", "u_ring_regs.window_error_count"]
reason = "the status word is held stable by the core side while the request is up and taken by the ring only on the synchronized request"

# FAULTS
# A ring status copy that survives a ring reset shows the held count in the first answered cycle after the
# release, where the cleared copy reads 0
[[fault]]
patch = "tests/faults/ring_copy_kept.patch"
fails = "bench"
