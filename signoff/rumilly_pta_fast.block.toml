# Sign-off settings of the block at the 20 GBd grade: those of the 17 GBd grade (modes, macro models,
# port budgets, inserted scan, the lock-up latches and the crossings), with the grade's constraints
# and the record port's budget of the grade on the idle scan data ports.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# own models: the kit ships none for the fakeram7 macros, and the fakeregfile's has other ports
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan data ports are idle in the functional mode; they take the record port's budget on core_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# In shift mode every data port is timed on core_clk at 5 ns with a fifth of the period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every port is driven by a mid-size LVT buffer and loads a few fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Where a chain leaves a lane's or the AXI tree for the core tree it passes a lock-up latch on the
# tree it leaves, which holds the bit through the high phase so that the core tree's skew cannot
# race it. Each latch is on a scan path only, and scan_en holds it off the function.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches between clock trees on the scan chains, passing data in shift mode only"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Lane events leave as toggles and the done flag as a level, and arm returns as a level, each
# through a two-flop synchronizer of the receiving domain.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_capture.heartbeat_toggle", "g_lane[*].u_capture.start_toggle", "g_lane[*].u_capture.strobe_toggle", "g_lane[*].u_capture.done", "u_control.arm"]
to = ["u_control.g_lane[*].u_*_sync.first_stage", "g_lane[*].u_capture.u_arm_sync.first_stage"]
reason = "toggles and levels held for many cycles of the receiving clock, through rumilly_sync"

# Each domain's synchronizer asserts at once and releases on its own clock; the functional mode
# holds the scan bypass of the asynchronous stages off.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_aresetn"]
to = ["u_core_reset_sync.*", "u_axi_reset_sync.*", "g_lane[*].u_reset_sync.*"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release in rumilly_reset_sync, one for each domain"
