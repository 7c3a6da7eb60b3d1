Scan chains: balanced, with lock-up latches, ordered after the clock trees
==========================================================================

Up to run 7 every chain stayed inside one clock domain and edge. Seven chains held the 10,472
core flops, 1,496 each, beside one AXI chain of 98 and eight lane chains of 181 rising-edge and
33 falling-edge flops. A pattern shifts for as long as the longest chain, so the 1,496 cycles
were about twice the 715 that sixteen even chains need. The stitch step logged:

::

    scan_stitch: chain  1  core_clk rise   1496 flops
    scan_stitch: chain  8  lclk_xi fall      33 flops
    scan_stitch: chain  9  lclk_xi rise     181 flops

The second cause was in the hold buffers. The final layout of run 7 holds 6,452 of them, and the
hold report by endpoint class (shift mode at FF, on ``build/rumilly_pta/final.odb``) traces 1,414
of their 3,111 chains, with 1,636 buffers, to an SI pin. Those paths exist only in shift mode
and the scan flop's SI hold time is close to zero, so each comes from clock skew between two
neighbours of a chain on different leaves of the core tree. The stitch orders flops by place and
never looks at the tree, which it runs ahead of.

Fix
---

The stitch now gives every clock other than ``core_clk`` the head of one chain, falling-edge
flops first, and fills all sixteen chains with core flops up to the mean. Where a chain leaves a
lane or the AXI tree for the core tree it passes a lock-up latch clocked by the tree that it
leaves, so the core flop behind it has half a shift period against any skew between trees. The
plan's Scan section gives the reasoning for the edge order and the latches. The floorplan check
follows chains through latches and holds them to the edge order, the lock-up rule, the end rule
and 10% balance. It rejects a new bad case, ``bad_chains.def``, for exactly the chain and balance
rules (``make check-floorplan-bad``).

A scan order step runs in the clock tree stage before repair. It reorders each stretch of a
chain between latches and edge changes leaf by leaf, from the latest shift-mode clock arrival at
FF to the earliest, and prefers the next leaf under the same clock gate. A first version that took
single flops within 3 ps of the latest arrival still left SI misses, all of them between
leaves and most between a gated and an ungated subtree, so the step now takes whole leaves with a
1.5 ps window. The stage log of this run:

::

    scan_order: 189 SI pins under the 5.0 ps hold margin before, 7 after
    scan_order: 451 steps with a later capture clock before, 7 after (window 1.5 ps); scan wire 29197 um before, 30363 um after; 5 buffers removed

The lane chains used to end on scan outputs, which the crossing entry for lane registers to
``scan_out`` covered. That entry took no crossing any more and was removed. The lock-up latches
are listed as allowed latches. No constraint changed: in the functional mode a latch output
reaches only an SI pin, which ``scan_en`` at 0 deselects, and the lane-to-core bound covers it.

Results
-------

This run is commit 1f7eded built from synthesis to GDS in ``build/scan-dev``, with the timing
part of sign-off in ``build/signoff/scan-dev-timing``, crossings and structure in
``build/signoff/scan-dev``, and the scan shift simulation on the final netlist. To separate the
scan order from the rest of the back end, the same commit was also taken to global route with
the order step left empty (``build/scan-dev/noorder``). Hold buffer counts come from the hold
report by endpoint class in shift mode at FF, on estimated parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - order step empty
     - this run
   * - chain lengths, flops
     - 7 x 1,496, 98, 4 x 181, 4 x 33
     - 714 or 715
     - 714 or 715 (longest 0.1% over the mean)
   * - shift cycles a pattern
     - 1,496
     - 715
     - 715
   * - lock-up latches
     - 0
     - 5
     - 5
   * - SI hold chains (buffers) at global route
     - 677 (837)
     - 246 (275)
     - 10 (11)
   * - SI hold chains (buffers) on the final layout
     - 1,414 (1,636)
     - not run
     - 18 (19)
   * - all hold buffers on the final layout
     - 6,452
     - not run
     - 1,225
   * - shift hold WNS, SS / FF
     - +28.0 / +7.6 ps
     - not run
     - +25.9 / +5.5 ps
   * - worst SI hold in shift mode, SS / FF
     - not recorded / +11.5 ps
     - not run
     - +25.9 / +7.6 ps
   * - func hold WNS, SS / FF
     - +31.4 / +11.5 ps
     - not run
     - +22.1 / +5.5 ps
   * - func setup WNS at SS
     - +36.9 ps
     - not run
     - +35.9 ps
   * - core_clk skew and latency at SS
     - 49.2 and 223.0 ps
     - not run
     - 41.5 and 232.6 ps

The sign-off figures of run 7 are those of ``build/signoff/rumilly_pta``, and this run's come from
the timing part of sign-off, which passed every item:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       25 of 25 items passed
    figures: period_ns=0.94118 setup_slack_ns=0.035852 hold_slack_ns=0.005451 timed_endpoints=49020 exceptions=12 excepted_endpoints=140 max_delays_ns=0.94

The shift hold WNS at FF is now on an SRAM address pin, and the same path sets the functional
figure. The worst SI is the second line (shift mode at FF, from the sign-off's timing table):

::

    slack min hold 0 0.005451 g_polarization[1].u_engine.u_bank0.u_macro/addr_in[1] g_polarization[1].u_engine.bank_address[1]$_DFF_P_/QN
    slack min hold 0 0.007553 g_polarization[1].u_search.key[90]$_DFF_P_/SI g_polarization[1].u_search.input_value[113]$_DFF_P_/QN

The SRAM path follows the SRAM clocking change in the clock tree stage, which landed beside this
work and repairs hold only up to the 5 ps margin. Both stay non-negative. The SI paths are now
left near the repair margin instead of padded by buffers, so their worst slack at FF fell from
+11.5 to +7.6 ps.

The chains of this run, as the scan shift simulation traced them on the final netlist (a chain
inverts when it holds an odd number of flops, and the delay counts the cycles from a bit at
``scan_in`` to the same bit at ``scan_out`` in the testbench):

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - lock-up latches
     - inverts
     - delay, cycles
   * - 0, 1 (lanes XI, XQ)
     - 715
     - 1
     - yes
     - 714
   * - 2, 3 (lanes YI, YQ)
     - 714
     - 1
     - no
     - 713
   * - 4 (AXI)
     - 714
     - 1
     - no
     - 714
   * - 5 to 15
     - 714
     - 0
     - no
     - 714

Crossings and structure passed on the final layout too, the latter with its note ``latches that
are listed: 5``.

Most of the drop in all hold buffers (6,452 to 1,225) belongs to the clock tree and repair changes
that landed beside this work (SRAM clocks ahead of their registers, repair held to its margin).
The SI rows are this work's: with the same back end and the order step empty there are 246 SI
hold chains at global route, against 10 with it. The scan shift simulation on the final netlist
shifts 778 or 779 bits through each of the 16 chains and passes, and the floorplan check of
f8667cc, which differs from 1f7eded in the check alone, passes on the placed and the final layout.

Not run on this layout: the rest of sign-off (DRC, LVS, equivalence, bench, power and IR) and the
own checks other than scan shift. The stitch and order are in the flow, so ``make signoff`` will
carry them through the next whole run.
