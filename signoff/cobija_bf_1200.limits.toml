# Cobija-BF sign-off limits for the 1.2 GHz grade, from the specification and the grade's period
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry the chip's grid
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.4    # the specification's 3 mW at 1.06 GHz, scaled to 1.2 GHz
macro_mw.fakeram_256x128 = 5.7   # the specification's 5 mW at 1.06 GHz, scaled to 1.2 GHz

[timing]
max_delay_ns = 0.833           # a crossing or asynchronous input settles within one compute period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833              # 1.2 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# PORTS
# The external delays are those of the 1.06 GHz grade, in ps: the CFAR's output and the wire to
# the tracker do not shrink with the period.
[[timing.port]]
name = ["det_*"]               # the CFAR detector abuts the notch
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["pk_*"]                # the tracking DSP is across the die
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
load_ff = 20

[[timing.port]]
name = ["h*"]                  # AHB-Lite on hclk
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]                   # every port during scan shift at 100 MHz
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_detection_cycles"   # the workload's FIGURE detection_cycles
max = 2200

[[goal]]
figure = "die_area_um2"             # the fixed outline of the 1.06 GHz grade
max = 33828
