Run 17: release 1.2, the full-layer respin of revision 0x02
===========================================================

Release 1.2 lays out revision 0x02's function again on every layer, with spare-cell islands, the
SRAM clocks moved ahead of their registers, and a power recovery stage after routing. The design
plan's section "Release 1.2: full-layer respin of revision 0x02" derives its sizes and targets; this
record gives what the layout runs measured. The respin is the layout variant ``respin`` of the flow
(``flow/variants/respin.tcl`` and ``.mk``) on the patched copy in ``build/rumilly_pta_respin/src/``,
with two stages of its own (``flow/spares.tcl`` before global placement, ``flow/power_recovery.tcl``
between the routed ECO round and the finish). Its sign-off configuration is
``signoff/rumilly_pta_respin.toml``.

Releases 1.0 and 1.1 stay as they were. Every change that the respin made to shared scripts takes a
default that leaves release 1.0's stages as they were, and after the last of them both were rebuilt
from their stages and compared with their recorded checksums (``make eco-rebuilt``):

::

    eco: build/rumilly_pta/final.def is release 1.0's (99c32a1bfec6)
    eco: build/rumilly_pta_eco1/final.def is release 1.1's (afc462176375)

The ECO's checksum is kept in ``eco/release_1.1_final_def.sha256`` beside release 1.0's.

.. include:: respin_trials.rst

Run 17
------

Run 17 is the respin's layout from synthesis to GDS at commit 7c3952e (the flow of every later
commit up to the record is the same), signed off with ``make respin-signoff SIGNOFF_FLAGS=--record``
at commit 1e30f08, which also ran the project's own checks, the equivalence step, the spare and
hold buffer checks, the view comparison against release 1.1 and the respin's bad inputs. The
sign-off command ended SIGNOFF OPEN: every check passed but the goals on power and cell area, which
stand in ``signoff/pending`` with their figures.

.. code-block:: text

    SIGNOFF OPEN rumilly_pta_respin (not signed off): 28 passed; open: goals; not applicable:
    antenna, rebuilt, levels, faults, record
    OPEN  goals        4 of 6 items passed
            fail power_mw: 83.963 (at most 82)
            fail cell_area_um2: 10015 (at most 10000)
    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       25 of 25 items passed

The record check is not applicable to a configuration's first recorded run; the run wrote the
respin's 16 rows of ``runs/signoff.csv`` beside releases 1.0's and 1.1's. The own checks on the same
layout all passed: ``core_clk`` insertion 286.8 ps and skew 76.7 ps at SS (no common-path credit),
lane insertion 155.2 to 159.0 ps, every lane inside its window at SS and FF, SLVT 4.6% of cells,
all 16 chains shifting, seven control outputs known after reset on the patched RTL and on both
netlists, and the abstract matching the layout. The floorplan, M7 and scan targets held on the final
DEF. The final netlist without its 828 spare cells was proved EQUIVALENT to the patched RTL. Every
own check of the respin rejected its bad input (seven cases).

Release 1.1 against release 1.2, from the two sign-off reports:

.. include:: respin_figures.rst

Power
-----

The workload power fell from 84.12 mW to 83.96 mW, 0.16 mW of the 2.1 mW asked for. The
breakdowns below come from ``scripts/power_breakdown.py`` on each run's sign-off folder.

.. include:: respin_power.rst

Against release 1.1, the hold buffers gave 0.18 mW and the recovery took 0.09 mW from the peak
search logic and 0.08 mW from the registers' data power, while repair buffers grew by 0.15 mW and
the clock nets by 0.07 mW in the new placement. The registers' clock pins, 14.2 mW, did not move.

Three different attempts were made at the layout's levers, each from its cause in the breakdown:

.. list-table::
   :header-rows: 1

   * - attempt
     - lever
     - power
   * - trial 16.1
     - SRAM clocks ahead of their registers, so that hold repair leaves the bank write data alone
       (1,225 hold buffers down to 360), and the layout tool's recovery by slack
     - 83.90 mW
   * - trial 16.3
     - clock trees of ``BUFx4`` to ``BUFx12f`` in clusters of 32 sinks, against the clock tree
       cells' 2.55 mW and the clock nets' 4.10 mW
     - 83.52 mW (the clock network 0.49 mW less), but trials 16.5 and 16.6 with the same settings
       built trees of seven levels or left 800 to 1,500 hold buffers, so it was not kept
   * - run 17
     - recovery by slack in the flow's own terms: 5,410 cells a size down or from SLVT to LVT
     - 83.96 mW

The target is missed. The registers' clock pins take 14.2 mW of the 30 mW outside the SRAMs in
every layout, and no placement, tree or sizing changes them; clock gating of the rarely written
registers in the RTL would (the design plan gives the figures). The best routed database, run 17's,
goes on as release 1.2 with the miss listed.

Hold buffers
------------

``make hold-classes`` classes every hold buffer by the endpoints that it serves, here on each final
database at FF in the functional mode.

.. csv-table:: release 1.1 (run 15's layout), functional mode at FF; generated by
   ``scripts/hold_classes.tcl``
   :file: respin_hold_release_1.1.csv
   :header-rows: 1

.. csv-table:: release 1.2 (run 17), functional mode at FF; generated by ``scripts/hold_classes.tcl``
   :file: respin_hold_release_1.2.csv
   :header-rows: 1

The FFT banks' write data went from 1,001 buffers to 6, and all hold buffers from 1,225 to 480. The
capture buffers' write data took more (155 against 76), since their write clocks hang on the lane
trees' roots, which the schedule cannot bring earlier, and the scan shift paths took 112 against
19 in the new placement and tree. Both limits hold (``make respin-hold``: 480 of 500, 6 of 200).

SRAM clocks
-----------

``scripts/sram_clocks.tcl`` gives every SRAM clock pin's arrival at SS, midway between early and
late, against the mean of its clock's registers, on each final layout with its sign-off
parasitics. The plan's aim is 40 ps, bounded by the skew limit.

Release 1.1 (run 15's layout and parasitics):

.. code-block:: text

    | SRAM clock pin                                   | clock    |   early |    late |    mean |  advance | to latest |
    | g_lane[0].u_buffer.u_macro/wclk                  | lclk_xi  |    95.3 |   112.3 |   103.8 |     33.1 |     60.8 |
    | g_lane[0].u_buffer.u_macro/rclk                  | core_clk |   197.9 |   229.6 |   213.7 |     16.4 |     60.4 |
    | g_lane[1].u_buffer.u_macro/wclk                  | lclk_xq  |    95.7 |   112.7 |   104.2 |     32.8 |     61.8 |
    | g_lane[1].u_buffer.u_macro/rclk                  | core_clk |   199.7 |   231.4 |   215.6 |     14.6 |     58.5 |
    | g_lane[2].u_buffer.u_macro/wclk                  | lclk_yi  |    95.8 |   112.8 |   104.3 |     32.3 |     61.1 |
    | g_lane[2].u_buffer.u_macro/rclk                  | core_clk |   203.1 |   234.8 |   218.9 |     11.2 |     55.2 |
    | g_lane[3].u_buffer.u_macro/wclk                  | lclk_yq  |    99.9 |   117.1 |   108.5 |     38.5 |     66.3 |
    | g_lane[3].u_buffer.u_macro/rclk                  | core_clk |   202.2 |   234.1 |   218.1 |     12.0 |     56.0 |
    | g_polarization[0].u_engine.u_bank0.u_macro/clk   | core_clk |   201.4 |   233.6 |   217.5 |     12.7 |     56.8 |
    | g_polarization[0].u_engine.u_bank1.u_macro/clk   | core_clk |   198.2 |   228.9 |   213.5 |     16.6 |     60.0 |
    | g_polarization[1].u_engine.u_bank0.u_macro/clk   | core_clk |   210.1 |   243.1 |   226.6 |      3.6 |     48.2 |
    | g_polarization[1].u_engine.u_bank1.u_macro/clk   | core_clk |   203.7 |   235.7 |   219.7 |     10.5 |     54.6 |
    | u_peak_store.u_macro/clk                         | core_clk |   190.8 |   220.4 |   205.6 |     24.6 |     67.5 |
    | u_pilot_store.u_macro/clk                        | core_clk |   192.3 |   222.2 |   207.2 |     23.0 |     65.9 |
    | ps at SS with derates; advance is the mean of the clock's registers less the pin's mean, to
    | latest is the latest late register less the pin's early arrival

Release 1.2 (run 17):

.. code-block:: text

    | SRAM clock pin                                   | clock    |   early |    late |    mean |  advance | to latest |
    | g_lane[0].u_buffer.u_macro/wclk                  | lclk_xi  |    95.2 |   112.1 |   103.6 |     32.7 |     61.6 |
    | g_lane[0].u_buffer.u_macro/rclk                  | core_clk |   226.8 |   263.3 |   245.1 |     12.3 |     60.0 |
    | g_lane[1].u_buffer.u_macro/wclk                  | lclk_xq  |    94.5 |   111.5 |   103.0 |     32.7 |     60.7 |
    | g_lane[1].u_buffer.u_macro/rclk                  | core_clk |   227.7 |   264.5 |   246.1 |     11.3 |     59.1 |
    | g_lane[2].u_buffer.u_macro/wclk                  | lclk_yi  |    97.0 |   113.9 |   105.4 |     33.6 |     62.0 |
    | g_lane[2].u_buffer.u_macro/rclk                  | core_clk |   220.7 |   256.2 |   238.4 |     19.0 |     66.1 |
    | g_lane[3].u_buffer.u_macro/wclk                  | lclk_yq  |    96.2 |   113.1 |   104.6 |     33.9 |     62.1 |
    | g_lane[3].u_buffer.u_macro/rclk                  | core_clk |   221.7 |   256.7 |   239.2 |     18.2 |     65.1 |
    | g_polarization[0].u_engine.u_bank0.u_macro/clk   | core_clk |   217.8 |   252.5 |   235.2 |     22.2 |     68.9 |
    | g_polarization[0].u_engine.u_bank1.u_macro/clk   | core_clk |   215.8 |   250.1 |   233.0 |     24.4 |     71.0 |
    | g_polarization[1].u_engine.u_bank0.u_macro/clk   | core_clk |   216.8 |   250.7 |   233.8 |     23.6 |     70.0 |
    | g_polarization[1].u_engine.u_bank1.u_macro/clk   | core_clk |   216.2 |   250.6 |   233.4 |     24.0 |     70.6 |
    | u_peak_store.u_macro/clk                         | core_clk |   214.9 |   249.7 |   232.3 |     25.1 |     71.9 |
    | u_pilot_store.u_macro/clk                        | core_clk |   210.1 |   244.4 |   227.2 |     30.1 |     76.7 |
    | ps at SS with derates; advance is the mean of the clock's registers less the pin's mean, to
    | latest is the latest late register less the pin's early arrival

The banks stand 22 to 24 ps ahead of the registers' mean, against 4 to 17 ps in release 1.1 and the
plan's aim of 40 ps. The skew bound, not the aim, stops them: the pilot store's clock, 30 ps ahead,
is the earliest sink, 76.7 ps before the latest register of the 80 ps limit. The capture buffers'
write clocks hang on their lane trees' roots and stay at their 33 ps.

Spares
------

``make respin-spares`` on the final layout:

.. code-block:: text

    pass  content: 46 islands of 18 cells (INVx1 2, NAND2x1 2, NOR2x1 1, NAND3x1 1, NOR3x1 2,
          AOI22x1 1, OAI22x1 1, AO32x1 2, XOR2x1 1, BUFx2 1, DFFHQNx1 2, TIELOx1 1, TIEHIx1 1)
    pass  share: 828 of 63873 placed cells are spares, 1.30%
    pass  reach: worst point (9.72, 32.53) um is 17.41 um from island 08 (at most 20 um)
    pass  inputs: every input of the 736 spare gates and flops on its island's tie net
    pass  outputs: every spare gate and flop output open
    pass  clock nets: no clock net reaches a spare
    pass  release 1.1 change at u_control.acquisition_end: 14 gates from the 2 islands within 20 um
    pass  release 1.1 change at u_registers.u_slave.s_axi_rdata[9]: 9 gates from the 2 islands
    pass  release 1.1 change at u_registers.u_slave.s_axi_rdata[8]: 10 gates from the 4 islands
    check_spares: all 18 checks pass

The spares are 1.3% of the placed cells, above the "about 1%" asked for, because each island carries
a second AO32 and NOR3 for release 1.1's change end by end (a review finding). Each end of that change
has two to four islands within 20 um and takes all it needs from them, with no margin to spare on
the ``s_axi_rdata[9]`` end, whose four AO32 use both of its islands'.

The table of islands for metal ECOs is a hand-off view (``views/spare_islands.rst``) and is
reproduced in the integration notes.

What failed along the way
-------------------------

- The first trial ran two layout makes on one build folder at once, which wrote over each other's
  logs; both runs were stopped and redone.
- Repeaters on the way to the SRAM clock pins cost 22 ps a stage and were dropped.
- The layout tool's power recovery kept its changes in two trials of five and took them back or
  did nothing in the others; it was replaced by the flow's own recovery by slack.
- With the spare islands in, the own clock and lane checks stopped on the spares' unloaded outputs
  and tied clock pins (a review finding); they now pass over those and still stop on any other
  register without a clock.
- Trial 16.1 missed the hold goal by 1.2 ps on a scan path; the routed rounds now keep 10 ps.
- A recovery threshold of 40 ps in place of 60 left the cell area where it was and took hold at FF
  in shift mode to 4.4 ps, under the goal, so 60 ps was kept.
- A make of the ECO's views reached the respin's targets through a shared rule and started a second
  layout run in the respin's folder; the rules of the ECO and the respin are now seen only by the
  top make.

What was not checked
--------------------

- Whether a metal-only ECO can in fact be routed from the spares: the allocation counts gates within
  20 um of each changed register, and no ECO was routed with them.
- The spare flops' behaviour once clocked: they are plain flops with no scan path, which the
  integration notes state.
- A second seed of the mutants on the respin (the sign-off command ran its default draw), and DRC
  beyond the command's draw of windows.
