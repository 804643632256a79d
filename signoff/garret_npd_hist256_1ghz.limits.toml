# garret_npd_hist256_1ghz: the specification's targets for the speed grade of
# the memory derivative, its function with clk_core at 1 GHz on the same
# outline and pins
kind = "block"
kit = "asap7"

# planned size, corrected after trial synthesis at HIST_DEPTH 16: about
# 35,000 placed instances; twice this as a ceiling
cells = 70000

# SS 0.63 V 100 C for setup and power, FF for hold, TT typical
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and IR drop at SS in functional mode
[power]
mode = "func"
corner = "SS"

# IR analysis: 2.4 mW per 256x256 macro and 0.6 mW per 256x32 macro at
# 900 MHz, scaled with the clock to 1 GHz and rounded up
[power.macro_mw]
fakeram7_256x256 = 2.67
fakeram7_256x32 = 0.67

[timing]
# Gray pointer skew across the report FIFO, one clk_core period
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_noc"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.050]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_noc"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# tone stream from the FFT engine, west edge
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# report interface to the NoC, east edge
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# other ports in functional mode (clocks, resets, scan pins)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput, two tones per clk_core cycle
[[goal]]
figure = "bench_tones_per_cycle"
min = 2.0

# the memory derivative's outline: die 216.270 x 135.000 um
[[goal]]
figure = "die_area_um2"
min = 29186
max = 29206

# workload power at SS in func: the memory derivative's 26.23 mW with the
# clock, estimated at 29.0 mW
[[goal]]
figure = "power_mw"
max = 30.0

# leakage: the memory derivative's 1.176 mW and the LVT that repair at 1 GHz
# adds, estimated at 1.20 mW
[[goal]]
figure = "leakage_power_mw"
max = 1.23
