# Release 1.5, the 20 GBd grade: release 1.4's settings, and these over them, at the grade's
# constraints. The design plan's section on release 1.5 derives each figure.

source [file join [file dirname [info script]] gated.tcl]

set func_sdc $root_dir/constraints/fast/func.sdc
set shift_sdc $root_dir/constraints/fast/shift.sdc

# core_clk skew at most 68 ps at the grade: the SRAM clocks stand no more than 58 ps ahead of the
# latest register at the tree stage, 10 ps under the bound as release 1.4 kept 60 ps under 70.
set macro_skew_room 58

# The bank words, addresses and write selects of the FFT engines launch into the banks; their
# leaves are built so that each leaf's latest register is level with the latest of the tree.
set bank_launch_registers {g_polarization*.u_engine.first_word* g_polarization*.u_engine.second_word* g_polarization*.u_engine.bank_address* g_polarization*.u_engine.write_from_second*}

# Delay cells ahead of an SRAM clock's leaf, and ahead of a bank launch leaf: a BUFx4f keeps the
# ratio of its fast to its slow delay near the tree's own buffers', where a BUFx2 driving a leaf
# buffer ran 30 ps late at FF for a pin timed at SS in the first trial.
set tap_pad_cell BUFx4f_ASAP7_75t_L

# In run 28 the builder drew its first core_clk buffer 87 um west toward the two root buffers, which
# put 12.3 fF of wire on the clock pin and left the timing models up to 3 ps looser than the block.
set clock_port_buffer_at_pin 1
