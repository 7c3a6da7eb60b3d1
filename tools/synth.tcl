# Synthesis at the slow corner
# gatesyn tools/synth.tcl OUTPUT_DIR RTL_FILES..

set output_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
read_liberty -dont_use $dont_use_cells {*}$slow_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# Registers keep their names and are neither joined nor dropped as constant, so that the
# sign-off RTL check can pair them; flops keep the RTL's polarity for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Scan outputs stay tied low until the chains are stitched; each needs a tie cell of its own.
set_tie_cells -per_port -low [list $tie_low_cell L] -high [list $tie_high_cell H]

read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

# clock wires as the layout will route them
set_wire_rc -clock -layer $clock_wire_layer

synthesize -effort medium -stages $output_dir/synth_stages
report_results
report_cell_usage -flat

write_netlist $output_dir/synth.v
