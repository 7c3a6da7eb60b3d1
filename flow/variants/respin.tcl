# Release 1.2, the full-layer respin of revision 0x02: its settings over those of release 1.0. The
# design plan's section on release 1.2 derives each figure.

dict set stage_inputs spares scan_swap
dict set stage_inputs global_place spares
dict set stage_inputs power_recovery eco
dict set stage_inputs finish power_recovery

# Spare islands: kind (LVT, x1 drive) and count. Each island also has one TIELOx1 and one TIEHIx1,
# which hold every input of the island; the NAND inputs take the high tie, all others the low one.
set spare_cells {INVx1 2 NAND2x1 2 NOR2x1 1 NAND3x1 1 NOR3x1 2 AOI22x1 1 OAI22x1 1 AO32x1 2 XOR2x1 1 BUFx2 1 DFFHQNx1 2}
set spare_tied_high {NAND2x1/A NAND2x1/B NAND3x1/A NAND3x1/B NAND3x1/C}
set spare_island_rows 2
set spare_pitch 25.0
set spare_grid_slip 8.0
set spare_reach 20.0
set spare_reach_margin 2.0

# SRAM clocks: every SRAM clock pin may hang on any net of its tree, however far its driver, so that
# the pin reaches its planned advance; the feed buffer at that driver keeps the long wire off the
# registers below it.
set tap_reach 1000
# Of those nets the pin takes the one that brings it nearest its time from below, and then delay
# cells ahead of its leaf buffer until it is within 3 ps of its time and its early arrival no
# earlier than 70 ps before the latest register.
set tap_pad_cell BUFx2_ASAP7_75t_L

# Hold at FF reads up to 4 ps worse in sign-off than in the flow, on scan paths between gated and
# ungated leaves: the routed rounds keep 10 ps in hand where release 1.0 kept 8.
set eco_hold_margin 10

# Power recovery restores 20 ps of setup slack in the flow's timing, which read 8 ps under
# sign-off's in the first trial, so about 28 ps at sign-off against the 18.8 ps kept for metal ECOs.
set power_setup_margin 20

# The SRAM clocks' bound stands 3 ps inside release 1.0's: in the first trials routing and repair
# moved the earliest SRAM clock and the latest register 7 ps further apart than the tree stage saw,
# to 77 ps of the 80 ps skew limit.
set macro_skew_room 67
