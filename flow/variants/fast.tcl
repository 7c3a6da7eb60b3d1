# Release 1.5, the 20 GBd grade: release 1.4's settings, and these over them, at the grade's
# constraints. The design plan's section on release 1.5 derives each figure.

source [file join [file dirname [info script]] gated.tcl]

set func_sdc $root_dir/constraints/fast/func.sdc
set shift_sdc $root_dir/constraints/fast/shift.sdc

# core_clk skew at most 68 ps at the grade: the SRAM clocks stand no more than 58 ps ahead of the
# latest register at the tree stage, 10 ps under the bound as release 1.4 kept 60 ps under 70.
set macro_skew_room 58

# The FFT datapath gates launch the bank words, addresses and write selects into the banks; their
# branches are built so that their latest register is level with the latest of the tree.
set bank_launch_gates {g_polarization*.u_engine.u_datapath_gate.*}
