# Rumilly-PTA at its 20 GBd speed grade, as one flat block: core_clk and the lane clocks at 1.25 GHz.
# These are the grade's limits: clocks, port budgets, supply drop, layers and throughput. The outline,
# pins and macros are those of the 17 GBd grade, so the block drops into the same chip floorplan.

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
max_delay_ns = 0.8

# Scan shift enters on core_clk at 200 MHz, as in the 17 GBd grade, so its entry stands ahead of
# the functional one.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# The same PLL jitter and margin as the 17 GBd grade, in picoseconds.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

# The core PLL divided by 2 in the chip clock controller, edge-aligned with core_clk.
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.056]

# Forwarded converter lane clocks, double data rate, 16 samples a cycle at 20 GBd.
[[timing.clock]]
name = ["lclk_xi", "lclk_xq", "lclk_yi", "lclk_yq"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

# Lane data and sync strobe are valid 127 ps either side of each edge of their own clock at the
# pins, the 17 GBd grade's share of the unit interval (150 of 470.6 ps) taken at 400 ps and
# rounded down, so each edge sees at most 400 - 127 ps of launch delay and at least 127 ps of hold.
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.127, 0.273]
against = "pin"
both_edges = true

# AXI4-Lite on axi_clk. The fabric is as far as in the 17 GBd grade, and its delay is wire delay,
# so the budget stays 1,035 ps in and out.
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

# Estimate record to timing recovery, which abuts and runs on the same clock: 40% of the period,
# as 376 of 941 ps in the 17 GBd grade.
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Memory power for the drop analysis, per instance: the 17 GBd grade's 1.5 and 1.0 mW scaled by
# 1.25 / 1.0625 and rounded up.
[power.macro_mw]
fakeram7_64x256 = 1.77
fakeram_256x64 = 1.77
fakeram7_128x64 = 1.18
fakeregfile_128x64 = 1.18

# Capture done to record posted: at most 13,000 core cycles with two butterflies per polarization,
# scaling inversely with the butterfly count, for the slowest acquisition of any testbench run.
# The testbench prints both figures.
[[goal]]
figure = "acquisition_cycles_at_two_butterflies"
value = "bench_max_acquisition_cycles * bench_butterflies / 2"
max = 13000

# The 17 GBd grade's outline (127.33 x 252.45 um); the bound allows only rounding.
[[goal]]
figure = "die_area_um2"
max = 32150
