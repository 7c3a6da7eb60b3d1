# Rumilly-PTA scan shift mode at the 20 GBd grade: the 17 GBd grade's shift, with the resets
# bounded to the grade's functional core period (ps, fF)

set shift_period 5000

# every domain shifts on core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The root muxes of axi_clk and the lane clocks take core_clk in test, which is what shift means.
set_case_analysis 1 [get_ports scan_mode]

# Scan enable is held high for the whole shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# scan ports and the functional ports, a fifth of the shift period each
set core_reference [at_mean_arrival core_clk]
set reset_ports [get_ports {core_rst_n axi_aresetn}]
set data_inputs [get_ports {lane_* s_axi_* est_* scan_in*} -filter "direction == input"]
set_input_delay {*}$core_reference -max 1000 $data_inputs
set_input_delay {*}$core_reference -min 0 $data_inputs
set_output_delay {*}$core_reference -max 1000 [all_outputs]
set_output_delay {*}$core_reference -min 0 [all_outputs]

# The resets assert asynchronously and are released through each domain's rumilly_reset_sync,
# so only their arrival within one functional core period is bounded.
set_max_delay 800 -ignore_clock_latency -from $reset_ports

# Reset assertion has no hold relation to the clock; release is retimed by the synchronizers.
set_false_path -hold -from $reset_ports
