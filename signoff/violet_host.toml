include = "signoff/violet_host.limits.toml"
design = "design.json"

# The placed DEF serves CI. A whole run takes the filled layout: -D layout=13_fill.
# -D flow=NAME reads another flow folder under build/.
[vars]
layout = "7_timing_place"
flow = "flow"
synth = "flow"

[files]
synth = "build/$synth/1_synth.v"
def = "build/$flow/$layout.def"
gds = "build/$flow/violet_host.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch between the clk and regclk parts of scan chain 0, added by the scan stitching"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "rel_addr[0]", "rel_addr[1]"]
reason = "byte address bits of 32-bit words; the interface note says they are ignored and the block does not read them"

# CROSSINGS
# The register port (regclk) and the core (clk) meet in u_regs by a four-phase handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done", "u_regs.port_req"]
reason = "request level into clk and completion level into regclk, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage1", "u_reset_reg.stage1"]
reason = "rst_n is asynchronous at the port and meets a two-flop reset synchroniser in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_wr", "u_regs.port_addr", "u_regs.port_wdata"]
to = ["u_regs.access_wr", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "held on regclk while the request is high; clk takes them when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_data", "u_regs.result_err"]
to = ["u_regs.rdata_flop", "u_regs.err_flop"]
reason = "held on clk while done is high; regclk takes them when the synchronised done rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after placement"

# The clocks and the reset come from the same drivers as the budgeted ports.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "regclk"
driver = "BUFx4_ASAP7_75t_R"

# rst_n is bounded by set_max_delay; its zero input delay only starts the timer.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

# In func each scan port meets an AND with scan_en, which is 0, so the ports carry no path.
# They keep the shift budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift the neighbours shift too; every other port takes the scan ports' budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# HAND-OFF VIEWS
# The committed views equal the ones that make handoff builds from the layout.
[[rebuilt]]
committed = "handoff/violet_host.lef"
built = "build/handoff/views/violet_host.lef"

[[rebuilt]]
committed = "handoff/violet_host_ss.lib"
built = "build/handoff/views/violet_host_ss.lib"

[[rebuilt]]
committed = "handoff/violet_host_tt.lib"
built = "build/handoff/views/violet_host_tt.lib"

[[rebuilt]]
committed = "handoff/violet_host_ff.lib"
built = "build/handoff/views/violet_host_ff.lib"

[[rebuilt]]
committed = "handoff/violet_host_func_ss.sdc"
built = "build/handoff/views/violet_host_func_ss.sdc"

[[rebuilt]]
committed = "handoff/violet_host_func_tt.sdc"
built = "build/handoff/views/violet_host_func_tt.sdc"

[[rebuilt]]
committed = "handoff/violet_host_func_ff.sdc"
built = "build/handoff/views/violet_host_func_ff.sdc"

[[rebuilt]]
committed = "handoff/violet_host_shift_ss.sdc"
built = "build/handoff/views/violet_host_shift_ss.sdc"

[[rebuilt]]
committed = "handoff/violet_host_shift_tt.sdc"
built = "build/handoff/views/violet_host_shift_tt.sdc"

[[rebuilt]]
committed = "handoff/violet_host_shift_ff.sdc"
built = "build/handoff/views/violet_host_shift_ff.sdc"

[[rebuilt]]
committed = "handoff/feedthrough_pin_order.txt"
built = "build/handoff/views/feedthrough_pin_order.txt"

# FAULTS
# Each patch rebuilds the bench (about 2 minutes); they run at a release.
[[fault]]
patch = "tests/faults/ft_third_station.patch"
fails = "bench:run/test=latency"                # prints FIGURE feedthrough_cycles 3
release = true

[[fault]]
patch = "tests/faults/wake_three_stages.patch"
fails = "bench:run/test=latency"                # prints FIGURE release_to_fetch_cycles 13
release = true

[[fault]]
patch = "tests/faults/dr1_last_trial_unwaited.patch"
fails = "bench:run/test=dr1_dr2"                # prints reset in cycle 18575 with 3 expected methods not dispatched
release = true
