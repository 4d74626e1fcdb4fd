include = "signoff/ohp_port.limits.toml"
design = "designs/ohp_port.json"

[files]
synth = "build/synth/ohp_port/ohp_port.v"
def = "build/ohp_port/results/asap7/ohp_port/base/6_final.def"
gds = "build/ohp_port/results/asap7/ohp_port/base/6_final.gds"

[[mode]]
name = "func_400g"
sdc = ["constraints/ohp_port_func_400g.sdc"]

[[mode]]
name = "func_4x100g"
sdc = ["constraints/ohp_port_func_4x100g.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ohp_port_scan_shift.sdc"]

# the bench's top holds the SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# port budgets, from the top's input registers and into its output stage
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rx_l*_data*"
modes = ["func_400g", "func_4x100g"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["grp_*_arm", "reg_valid", "reg_write", "reg_address*", "reg_wdata*"]
modes = ["func_400g", "func_4x100g"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["fab_*", "txs_*", "grp_*_switch", "grp_*_unarmed", "reg_rvalid", "reg_rdata*"]
modes = ["func_400g", "func_4x100g"]
output_ns = [0.0, 0.34]

# every data port against the shift clock
[[timing.port]]
name = ["scan_in*", "rx_l*_data*", "grp_*_arm", "reg_valid", "reg_write", "reg_address*", "reg_wdata*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*", "fab_*", "txs_*", "grp_*_switch", "grp_*_unarmed", "reg_rvalid", "reg_rdata*"]
modes = ["scan_shift"]
output_ns = [0.0, 1.0]

# crossings
[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
to = ["g_lane*.g_slice.u_slice.u_fifo.u_write_cleared.flag"]
reason = "the FIFO's cleared flag is cleared at once by either reset pin and set in the write clock, and both FIFO sides read it through their own synchronizers, so that a stopped lane clock still leaves the read side empty"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
reason = "asynchronous reset pins, each into its own domain's reset synchronizer, the core-side port reset synchronizer and the FIFO write side's core reset synchronizer"

[[crossing]]
scheme = "static"
from = ["rx_mode_400g", "reg_rounds*"]
reason = "the mode and FRAME_ROUNDS change only while the port is in reset"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.g_slice.u_slice.u_fifo.memory*"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.g_slice.u_slice.u_calendar.instance_number*", "g_lane*.g_slice.u_group_number.hold*"]
reason = "the instance number and the group number are held while a synchronized toggle or request announces them"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.g_slice.u_slice.u_fifo.write_gray*"]
reason = "Gray-coded FIFO write pointer"

[[crossing]]
scheme = "qualified"
from = ["state_hold*"]
to = ["port_state_core*"]
reason = "PHY lock and rotation are held in state_hold while the toggle request and its acknowledge are in flight, and the core copy is loaded only once the synchronized request differs from state_taken"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.g_slice.u_slice.*", "g_lane*.g_slice.u_group_number.*", "grp_l*_arm", "state_request", "state_taken"]
reason = "single-bit levels, event toggles and handshakes, each through its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock tree"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition holds no clock gate, and scan_mode stays on its ports so that every partition and the top's wiring keep one port list"
