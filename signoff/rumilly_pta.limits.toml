# Rumilly-PTA, the dual-polarization pilot timing-acquisition engine, as one flat block.
# These are the specification's limits: clocks, port budgets, supply drop, layers and throughput.

kind = "block"
kit = "asap7"

# Planned size, set as a ceiling at twice the estimate of about 50,000 placed cells,
# because synthesis settings alone move the count by half.
cells = 100000

# axi_clk is core_clk divided by 2 outside the block, edge-aligned with it.
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

[timing]
# A crossing or an asynchronous input is bounded by one core_clk period.
max_delay_ns = 0.94

# Scan shift enters on core_clk at 200 MHz, so its entry stands ahead of the functional one.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

# The core PLL divided by 2 in the chip clock controller, edge-aligned with core_clk.
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.056]

# Forwarded converter lane clocks, double data rate.
[[timing.clock]]
name = ["lclk_xi", "lclk_xq", "lclk_yi", "lclk_yq"]
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

# Lane data and sync strobe are valid 150 ps either side of each edge of their own clock at the pins,
# so each edge sees at most 470.6 - 150 ps of launch delay and at least 150 ps of hold.
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.150, 0.3206]
against = "pin"
both_edges = true

# AXI4-Lite on axi_clk, with the fabric far away, and its interrupt.
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

# Estimate record to timing recovery, which abuts, on core_clk.
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Memory power for the drop analysis, per instance.
[power.macro_mw]
fakeram7_64x256 = 1.5
fakeram_256x64 = 1.5
fakeram7_128x64 = 1.0
fakeregfile_128x64 = 1.0

# Capture done to record posted: at most 13,000 core cycles with two butterflies per polarization,
# scaling inversely with the butterfly count, for the slowest acquisition of any testbench run.
# The testbench prints both figures.
[[goal]]
figure = "acquisition_cycles_at_two_butterflies"
value = "bench_max_acquisition_cycles * bench_butterflies / 2"
max = 13000

# Outline at RTL freeze: 54% starting utilization of the frozen netlist gives a die of
# 127.33 x 252.45 um; the bound allows only rounding.
[[goal]]
figure = "die_area_um2"
max = 32150
