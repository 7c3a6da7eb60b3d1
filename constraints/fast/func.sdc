# Rumilly-PTA functional mode at the 20 GBd grade: core_clk and the lane clocks at 1.25 GHz (ps, fF)

set core_period 800
set axi_period [expr {2 * $core_period}]
set lane_period 800
set lanes {xi xq yi yq}

# core and AXI clocks, edge-aligned
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# forwarded lane clocks
foreach lane $lanes {
    create_clock -name lclk_$lane -period $lane_period [get_ports lclk_$lane]
}

set_clock_uncertainty -setup 30 [get_clocks {core_clk lclk_*}]
set_clock_uncertainty -setup 56 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# The root muxes of axi_clk and the lane clocks take the functional clock when scan_mode is 0,
# which is how the block runs outside test.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable is low outside test, so the flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port budgets count from the mean arrival of the clock at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# lanes: data and strobe valid 127 ps either side of each clock edge at the pins, so at most
# 400 - 127 ps of launch delay
foreach lane $lanes {
    set lane_inputs [get_ports lane_${lane}_*]
    set_input_delay -clock lclk_$lane -max 273 $lane_inputs
    set_input_delay -clock lclk_$lane -min 127 $lane_inputs
    set_input_delay -clock lclk_$lane -clock_fall -max 273 -add_delay $lane_inputs
    set_input_delay -clock lclk_$lane -clock_fall -min 127 -add_delay $lane_inputs
}

# AXI4-Lite and interrupt
set axi_reference [at_mean_arrival axi_clk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$axi_reference -max 1035 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 1035 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# estimate record: 40% of the period
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 320 [get_ports est_ready]
set_input_delay {*}$core_reference -min 0 [get_ports est_ready]
set_output_delay {*}$core_reference -max 320 [get_ports {est_valid est_data*}]
set_output_delay {*}$core_reference -min 0 [get_ports {est_valid est_data*}]

# scan data ports, idle in this mode but driven by the chains: the record port's budget
set_input_delay {*}$core_reference -max 320 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 320 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# The resets assert asynchronously and are released through each domain's rumilly_reset_sync,
# so only their arrival within one core period is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n axi_aresetn}]

# Reset assertion has no hold relation to any clock; release is retimed by the synchronizers.
set_false_path -hold -from [get_ports {core_rst_n axi_aresetn}]

# Lane to core: the strobe, heartbeat and start toggles and the done level enter rumilly_sync
# first stages on core_clk, so the wire to the first stage is bounded to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lclk_*] -to [get_clocks core_clk]

# The lane and core clocks are asynchronous, so these synchronizer inputs have no hold relation.
set_false_path -hold -from [get_clocks lclk_*] -to [get_clocks core_clk]

# Core to lane: the arm level enters a rumilly_sync first stage in each lane, bounded alike.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lclk_*]

# The arm synchronizer's input has no hold relation to the lane clock either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lclk_*]
