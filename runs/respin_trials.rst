Trials before the layout run
----------------------------

The respin's flow was built and tried on the patched copy before the review of its plan and after
it. Each trial ran the whole flow from synthesis to GDS in a build folder of its own, from the
commit named with the settings of the variant as they then stood, and was timed by the sign-off
command on the checks named. Their figures decided the settings of the layout run.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - result
   * - 16.1 (after 5fd6545)
     - islands of 16 cells; SRAM clocks on any tree net, with delay cells; the layout tool's power
       recovery keeping 28 ps; routed hold margin 8 ps
     - 83.90 mW; setup +33.4 ps; hold +4.3 ps at FF in shift (under the goal); 360 hold buffers,
       none on the bank write data
   * - 16.2
     - routed hold margin 10 ps; recovery keeping 20 ps, which took its whole pass back
     - 83.99 mW; cell area 10,029 um2 (over the goal); setup +33.8 ps; hold +8.3 ps; 454 hold
       buffers. Structure, equivalence, crossings, LVS, electrical, frozen, grid, macros,
       routing and clocks passed
   * - 16.3
     - 16.2 with clock trees of ``BUFx4`` to ``BUFx12f`` and clusters of 32 sinks
     - 83.52 mW (clock network 6.11 mW against 6.60); insertion 237.7 ps, own skew 70.8 ps; hold
       +5.8 ps; but 929 hold buffers
   * - 16.4
     - islands of 18 cells; SRAM clock bound 67 ps; recovery keeping 5 ps, taken back again
     - 84.13 mW; setup +31.4 ps; hold +7.3 ps; 466 hold buffers, 6 on the bank write data; the
       spare check with release 1.1's change end by end passed
   * - 16.5
     - 16.4 with the clock trees of 16.3 and the layout tool's recovery keeping 28 ps, which kept
       3,690 changes
     - a core_clk tree of seven levels (five in 16.3) with 304 ps of insertion at the tree stage and
       1,551 hold buffers; stopped
   * - 16.6
     - 16.4 with ``BUFx4`` to ``BUFx12f`` and release 1.0's clusters of 24
     - 848 hold buffers at the tree stage alone; stopped
   * - 16.7
     - 16.4 with the layout tool's recovery keeping 28 ps
     - the recovery changed nothing; the layout equals 16.4's

The layout tool's own recovery kept its pass in two trials of five and took it back or did nothing
in the others, so the stage now makes its own changes by slack (commit 7c3952e). The smaller clock
buffers and larger clusters saved 0.5 mW in one trial and gave deep trees and hundreds of hold
buffers in the next two, so the respin keeps release 1.0's tree settings.
