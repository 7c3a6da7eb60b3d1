# Release 1.4, the full-layer respin of revision 0x03 with clock gates in the RTL: release 1.2's
# settings, and these over them. The design plan's section on release 1.4 derives each figure.

source [file join [file dirname [info script]] respin.tcl]

# Release 1.4 drops into release 1.3's place, so it keeps the outline that the cells of revision
# 0x03 gave release 1.0; the gated cells alone would size a core 2.6 um narrower and 4.1 um shorter.
set core_size {125.172 250.29}

# core_clk skew at most 70 ps: the SRAM clocks stand no more than 60 ps ahead of the latest
# register at the tree stage, and routing and repair moved the two 5 to 7 ps further apart in the
# trials
set macro_skew_room 60

# A list entry's gate drives 32 registers; clusters of 16 split it evenly where clusters of 24
# left one leaf of 8, whose earlier arrival widened the spread of the registers' latencies.
set clock_sink_cluster_size 16

# Hold buffers that the tree stage put in on estimated wires come out again after routing where
# their paths keep the routed rounds' margin without them. That margin is 12 ps here, 2 ps over
# release 1.2's: run 23's reroute after power recovery took the worst path at FF from 10 ps in the
# flow to 5.1 ps at sign-off, under the 5.5 ps goal.
set eco_hold_margin 12
set hold_recovery_margin 12
