# Release 1.2, the full-layer respin of revision 0x02: spare-cell islands between the scan swap and
# global placement, and power recovery between the routed ECO round and the finish (read by the
# Makefile when FLOW_VARIANT = respin).
VARIANT_LAYOUT_STAGES := spares
VARIANT_INPUT_spares := scan_swap
GLOBAL_PLACE_INPUT := spares
VARIANT_BACKEND_STAGES := power_recovery
VARIANT_INPUT_power_recovery := eco
FINISH_INPUT := power_recovery
