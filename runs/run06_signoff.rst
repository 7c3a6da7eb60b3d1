Run 6: the first whole sign-off that passes
===========================================

Run 6 built the block from synthesis to GDS and the views at commit 91b5396 in a fresh build
folder, then ran the sign-off command on its final layout, with the figures recorded in
``runs/signoff.csv``, and then the project's own checks. The clock tree stage now adds a lane
matching stage where shift-mode hold is short (lane XI took one), which cleared the last miss of
the run before it:

::

    FAIL  slack        39 of 42 items passed
            fail hold/shift/FF: -0.008606 ns (at least 0), lane_xi_sync to g_lane[0].u_capture.rise_sync$_DFF_P_/D

The sign-off run, abridged:

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  crossings    5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 27890 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 138 pin shapes on M6; VSS over its 138 pin shapes on M6
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS rumilly_pta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of run 6
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / FF
     - +36.9 / +95.6 ps
   * - hold slack, func, SS / FF
     - +31.4 / +11.5 ps
   * - hold slack, shift, SS / FF
     - +28.0 / +7.6 ps
   * - core_clk skew / latency at SS
     - 49.2 / 223.0 ps
   * - clock slew at TT
     - 54.4 ps
   * - port skew
     - 37.1 ps
   * - static IR drop
     - 0.61% (4.3 mV)
   * - power of the workload run
     - 84.5 mW, 54.0 of it the SRAMs
   * - placed cells, utilization
     - 68,610, 60.3%
   * - coverage, lines / branches
     - 99.6% / 99.5%
   * - mutants caught, all / control
     - 90% / 90%

The own checks on the same layout, at SS (FF in parentheses):

::

    pass  core_clk insertion 256.9 ps (162.8), over 10484 sinks with 10 of 10 macros' clock pins, limit 350
    pass  core_clk skew 58.0 ps (36.8), limit 80
    pass  lclk_yq insertion 172.5 ps (99.6), the largest of the four lanes, limit 350
    pass  lclk_xi data less clock at the capture flops spreads 20.4 ps (9.6), the largest, limit 40
    pass  lane xi: every capture flop inside the window, setup 63.9 ps and hold 93.7 ps at least
    pass  SLVT 8.2% of 68610 cells, limit 35%
    note  chain  1:  1496 flops on the rise edge, not inverting, 1496 cycles (all 16 chains shift)
    reset_x: 7 control outputs known after reset (RTL, synthesized and final netlists)

The own skew figure (58.0 ps) is larger than the sign-off command's (49.2 ps) because it takes the
latest late arrival less the earliest early one with no credit for the common path. The per-lane
margin table at both corners is written to ``build/rumilly_pta/reports/lane_margins.rst``; its
minimum rows at SS were:

.. list-table::
   :header-rows: 1

   * - lane
     - least setup ps
     - least hold ps
   * - XI
     - 63.9 (``lane_xi_sync``, fall)
     - 93.7
   * - XQ
     - 86.8
     - 75.6
   * - YI
     - 86.4
     - 77.1
   * - YQ
     - 78.2
     - 77.9

Not judged by either: the SRAMs' inner timing (typical-only views, 10% derate, so their paths are
estimates), devices inside the SRAM macros (black boxes in LVS), and DRC outside the 68 windows
the deck drew.
