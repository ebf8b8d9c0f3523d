# Corncockle-WCB sign-off settings shared by the frozen design and its ECO

# clk_cfg comes from the same generator as clk_core, phase-aligned at half its
# rate, and the constraints time every path between the two.
related_clocks = [["clk_cfg", "clk_core"]]

# Workload for power
# Only the sustained stream of full-block writes is counted, without the
# bench's reset, register set-up and final drain.
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers sit at word offsets and address bits 1:0 are ignored, as the register port section of the interface specifies"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
  "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "every writable register field lies in bits 15:0, and the upper half of each register is read-only or reads zero"

# Crossings between clk_media and the other two clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_core.write_gray", "u_egress_media.read_gray"]
reason = "block write and read pointers, Gray counts that step by one per source cycle, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_core.fence_request", "u_egress_media.fence_ack", "u_egress_media.resync_request", "u_egress_core.resync_answer",
  "u_egress_core.restart_request", "u_egress_media.restart_ack"]
reason = "levels of the four-phase fence, media resynchronization and core-reset handshakes, each held until the other side answers"

[[crossing]]
scheme = "other"
from = ["u_egress_core.fence_point"]
reason = "the fence's block count P, binary data qualified by the four-phase fence request: it passes a two-flop stage into clk_media and is compared with the read pointer only while u_egress_media.fence_request_sync (from u_egress_core.fence_request) is high. P holds still from three core cycles before the request rises until the request falls, which a bench assertion in wcb_egress_core checks in every run. The structure is of the scheme other because the data stage has no enable of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_media.link_running", "u_egress_media.media_credit_overflow_toggle"]
reason = "status levels: the link state to clk_core, and the credit overflow level to clk_cfg, held eight media cycles past the last dropped credit"

[[crossing]]
scheme = "qualified"
from = ["u_egress_core.header_addr", "u_egress_core.header_mask"]
reason = "a block header is written before the write pointer publishes its slot and never changes while published, and the media side reads only slots that the synchronized write pointer has published"

# Reset pins
# The entry is for the functional mode alone. Shift mode needs none, because
# scan_en there selects the scan input of every flop, the reset
# synchronizers' first stages included, and only the chains are searched.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n", "rst_media_n"]
reason = "asynchronous reset pins, each sampled by the two-flop reset synchronizer of its clock"

# Macros with own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# Clock and reset pins, driven like the other ports
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

# Scan ports in functional mode, held by the tester
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in shift mode, from the tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
