# Violet-HOST derivative: the specification's limits for the level violet_host8 (flat block, SLOTS = 8, 17 macros).
# Targets from the requirements: 900 MHz at SS, hold at FF, 33 ps setup and 8 ps hold
# uncertainty, register port at 200 MHz, scan shift at 100 MHz, port budgets by
# interface, routing M1 to M7, 2% static IR drop per rail, macro powers at full rate.

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells, planned at eight slots

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0      # watch ways
macro_mw.fakeram_256x64 = 2.0       # channel state
macro_mw.fakeregfile_128x64 = 1.5   # method FIFOs
macro_mw.fakeram7_256x32 = 1.0      # runlist

# Clocks. The first entry that matches binds, so each names its modes.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "regclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets in the functional mode, counted from the mean clock arrival.
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hub_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ft_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in shift, against the 10 ns test clock.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and the two fixed latencies, from the bench's FIGURE lines.
[[goal]]
figure = "bench_dispatch_pct"
min = 98

[[goal]]
figure = "bench_release_to_fetch_cycles"
max = 12

[[goal]]
figure = "bench_feedthrough_cycles"
min = 2
max = 2
