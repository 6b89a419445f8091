# what every configuration of rds_deep's layout shares; every instance sits under u_core, and each
# configuration names its own files

[[mode]]
name = "func"
sdc = ["constraints/rds_func.sdc"]
vars = { CORE_PERIOD_PS = "1066.6" }

[[mode]]
name = "shift"
sdc = ["constraints/rds_shift.sdc"]

# power and drop on the functional workload
[power]
mode = "func"

# the seven-layer technology LEF comes from the platform build
[platform]
lef = [
  "build/platform/tech.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# the kit's models have other ports, and its RAM model ORs writes
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["mem_arsize", "mem_arburst"]
reason = "every read burst is INCR with 32-byte beats"

[[allow]]
what = "unread_input"
names = ["cmd_tlast", "cmd_tdata[40]", "cmd_tdata[41]", "cmd_tdata[42]", "cmd_tdata[43]", "cmd_tdata[44]", "cmd_tdata[45]", "cmd_tdata[46]", "cmd_tdata[47]"]
reason = "commands are single words, so cmd_tlast has no effect, and no context register is wider than 40 bits"

# live ingress, one entry per kind of crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_live*.write_pointer_gray", "u_core.u_live*.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_live*.mark_write_pointer_gray", "u_core.u_live*.mark_read_pointer_gray"]
reason = "Gray-coded line-mark queue pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_live*.cam_run", "u_core.u_live*.core_clear"]
reason = "reset handshake levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_live*.error_toggle"]
reason = "live error toggles once per padded line"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_live*.marks"]
reason = "line-mark queue entries are read only below the synchronized mark write pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cam_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released by its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cam_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the reset pins drive the logic directly during scan"

# clock gates whose enable comes straight from a valid or ready pin
[[crossing]]
scheme = "other"
from = ["cmd_tvalid", "mem_rvalid", "live0_tvalid", "live1_tvalid"]
modes = ["shift"]
reason = "scan_en holds every clock gate open in shift, so the gates that these inputs enable in the functional mode pass the clock whatever the inputs do"

[routing]
top_layer = "M7"

# the AR queue's one-hot write and read pointers keep their two bits complementary from reset
# on, and synthesis writes each queue entry from one bit alone; the next states differ only in
# pointer codes that never occur, and the placed netlist is proved equal to the RTL from reset
[[retimed]]
registers = ["u_core.u_fetch.ar_queue_*"]
reason = "queue entries written under a one-hot pointer whose complementary bits synthesis shares"
