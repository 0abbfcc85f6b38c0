# Conwy-BPU limits of the dense outline, from the specification: the 937.5 MHz block in an outline about a fifth smaller
kind = "block"
kit = "asap7"
cells = 58000                          # ceiling: twice the synthesized size of about 29,000 cells at CKPT_DEPTH 12

[limits]
ir_drop_pct = 3                        # static drop on each rail

[routing]
top_layer = "M7"                       # signals on M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 4.0      # each two-clock macro
macro_mw.fakeram_256x64 = 5.0          # each single-port macro

[timing]
max_delay_ns = 1.0                     # crossings and asynchronous inputs, within one clk_core period

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0667                     # 937.5 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 10.0                       # 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["upd_*", "rdr_*"]              # back end, across the core
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["pred_*"]                      # fetch target queue
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["cfg_*"]                       # register port, on clk_cfg
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]                           # scan, resets and clocks; every port in shift
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_sustained_blocks_per_kcycle"   # FIGURE sustained_blocks_per_kcycle: one block a cycle on a program that the unit has learned
min = 950

[[goal]]
figure = "bench_blocks_per_kcycle"     # FIGURE blocks_per_kcycle, delivered blocks on the general program: recorded, with no bound

[[goal]]
figure = "bench_override_latency_max"  # cycles from a level-0 prediction to its override
max = 5

[[goal]]
figure = "bench_redirect_latency_max"  # cycles from a redirect to the first prediction
max = 5

# OUTLINE
[[goal]]
figure = "die_area_um2"                # dense outline: die 147.42 x 118.80 um (1.25:1), the row step nearest 65% starting utilization of the frozen netlist
min = 17450
max = 17550
