# Release 1.4, the full-layer respin of revision 0x03 with clock gates in the RTL: the stages of
# release 1.2's respin, and its settings under those of flow/variants/gated.tcl (read by the
# Makefile when FLOW_VARIANT = gated).
include flow/variants/respin.mk
VARIANT_SETTINGS := flow/variants/respin.tcl
