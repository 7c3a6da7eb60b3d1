# Release 1.5, the 20 GBd grade: release 1.4's stages (read by the Makefile when FLOW_VARIANT =
# fast), at the grade's constraints.
include flow/variants/gated.mk
VARIANT_SETTINGS += flow/variants/gated.tcl
FUNC_SDC := constraints/fast/func.sdc
SHIFT_SDC := constraints/fast/shift.sdc
# the lane table names the grade's window
LANE_WINDOW_PS := 127
