include = "signoff/ohp_top.limits.toml"
design = "build/eco1/ohp_top.json"

[files]
synth = "build/eco1/synth/ohp_top/ohp_top.v"
def = "build/ohp_top/results/asap7/ohp_top/eco1/6_final.def"
gds = "build/ohp_top/results/asap7/ohp_top/eco1/6_final.gds"

# release 1.2 is a metal-only ECO on release 1.1's routed top
[frozen]
start = "build/ohp_top/results/asap7/ohp_top/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the ECO rewires spare cells placed at release 1.1 and changes metal only"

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

# The patch touches 153 nets, as its plan prints them before routing: 66 new nets through the
# spare cells, 24 tie nets that lose the taken cells' inputs, and 63 nets of the released top that
# gain or lose a pin. The detailed router also moves the nets around each new wire that it must
# clear, and in the pin field between P2 and the SRAM column, where the output stage stands, it
# moved 15 to 17 for each touched net in the trial runs that differed in routing alone (record
# 022, runs 7 to 9). Bound: 153 x (1 + 17).
[[goal]]
figure = "nets_rerouted"
max = 2754

[[mode]]
name = "func_400g"
sdc = ["constraints/ohp_top_func_400g.sdc"]

[[mode]]
name = "func_4x100g"
sdc = ["constraints/ohp_top_func_4x100g.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ohp_top_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# the hardened partition, four copies
[[macro]]
name = "ohp_port"
lef = "build/ohp_port/abstract/ohp_port.lef"
gds = "build/ohp_port/results/asap7/ohp_port/base/6_final.gds"
lib = { slow = "build/ohp_port/abstract/ohp_port_slow.lib", typical = "build/ohp_port/abstract/ohp_port_typical.lib", fast = "build/ohp_port/abstract/ohp_port_fast.lib" }
report = "build/signoff/ohp_port/report.json"

# every data port against the shift clock
[[timing.port]]
name = ["scan_in*", "rx_p*_l*_data*", "mgt_tready", "ring_in_*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*", "fab_*", "txs_*", "mgt_tdata*", "mgt_tvalid", "mgt_tlast", "mgt_tid*", "mgt_tuser", "ring_out_*"]
modes = ["scan_shift"]
output_ns = [0.0, 1.0]

# crossings
[[crossing]]
scheme = "other"
from = ["lane_data_p*_l*"]
to = ["u_port*.rx_l*_data"]
modes = ["func_4x100g"]
reason = "the partition's timing view serves both modes, so each lane input is related to all four slice clocks; in 4x100G mode only the lane's own slice clock captures it, the other arcs are disabled in the constraints, and the partition's own crossing check finds no path between slices"

[[crossing]]
scheme = "other"
from = ["rx_p*_rst_n", "core_rst_n"]
to = ["u_port*.rx_rst_n", "u_port*.core_rst_n"]
reason = "each partition synchronizes its reset pins itself, and its own sign-off checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["rx_p*_rst_n", "core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into its own domain's reset synchronizer and the core-side port reset synchronizers"

[[crossing]]
scheme = "static"
from = ["rx_p*_mode_400g", "ring_node_id*", "u_regs.frame_rounds*"]
reason = "the mode pins and FRAME_ROUNDS change only while the ports are in reset, and the node number is a strap"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_port*.scan_in*"]
reason = "the partitions' chain inputs stand still outside shift"

[[crossing]]
scheme = "other"
from = ["u_group_align.arm*"]
to = ["u_port*.grp_l*_arm"]
reason = "each arm level is synchronized in its slice clock inside the partition"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.hold_*", "u_ring_core.response_*"]
reason = "the ring hold fields and the held response are stable while the synchronized request or acknowledge announces them"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*_clock_mux*.u_sync_a.*", "u_port*_clock_mux*.u_sync_b.*"]
reason = "each slice clock mux enable is synchronized in the other source's domain before it opens its gate"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.*", "u_ring_core.*", "u_core_reset_sync.*"]
reason = "ring request, acknowledge and the core reset in the ring domain, each through a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement; the RTL ties the top's scan outputs low and passes the partitions' chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock tree"

# coverage
[[coverage.exclude]]
module = "ohp_mgt_writer"
text = ["if (continuing) begin"]
reason = "a start block reaches the writer inside an open message only after an abort word, since the slice's own parser flags every such start as a restart; port and core resets and lock losses close the message in the writer too, so the branch needs a port reset pulse shorter than the specified minimum"
