# vectoring slice, eight-lane derivative: the specification's limits

kind = "block"
kit = "sky130hd"
cells = 40000    # the specification's planned size of the derivative

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# nine 512-word macros, banks and corner turn alike
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# ports
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["frame_*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# throughput and latency: 48 groups a symbol, one every 224 / 8 cycles
[[goal]]
figure = "bench_group_interval_cycles"
max = 28

[[goal]]
figure = "bench_max_latency_cycles"
max = 80

# outline, from RTL freeze: about 2:1 at 45% utilization (cells with taps and the nine macros over the core),
# core 3,791.8 x 1,895.8 um inside a 10 um margin
[[goal]]
figure = "die_area_um2"
max = 7310000

# power at the workload, from the first routed layout (113.1 mW, of it 48.9 mW without the macros, whose figure
# carries the SRAM budgets above)
[[goal]]
figure = "power_mw"
max = 115.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 50.0
