Hold buffers by endpoint class: SRAM clocks ahead of their registers, repair to the margin only
===============================================================================================

The final layout of run 7 holds 6,452 hold buffers, 9% of its 68,610 placed cells: 4,454 from the
clock tree stage, 1,039 from global route and 959 from the ECO. The hold report
(``scripts/hold_classes.tcl``, ``make hold-classes``) follows every hold buffer chain to the
endpoints that it feeds and classes them: each SRAM kind's address, write data, mask and enable
inputs, the lane capture flops, paths between ``axi_clk`` and ``core_clk``, scan inputs (shift
only) and the rest by cell pin and module. On the checkpoint that the clock tree stage now writes
before repair (``cts_trees.odb``) it lists the endpoints under the flow's hold margin by the same
classes, one corner and mode a session.

Three layouts are compared below, each built from synthesis to GDS and timed by the sign-off
command (``--only timing,power``) with its own extraction: run 7 (commit 6c4bec1, the reference),
the flow of commit 0d7130e in a fresh build folder (the new scan chains, with the scan order step
still empty), and that flow with the changes of this record (commits 77e9212, 0069346 and
84d05db). The hold classes are taken in the functional mode at FF, where nearly all misses lie.

.. list-table:: Hold buffers of the final layout by endpoint class
   :header-rows: 1

   * - class
     - run 7
     - 0d7130e
     - this record
   * - ``fakeram7_64x256`` write data
     - 2,758
     - 3,044
     - 966
   * - scan inputs (shift only)
     - 1,636
     - 1,808
     - 393
   * - ``fakeregfile_128x64`` write data (lane capture buffers)
     - 1,104
     - 1,015
     - 77
   * - ``fakeram_256x64`` and ``fakeram7_128x64`` write data
     - 267
     - 307
     - 0
   * - SRAM addresses and enables, every kind
     - 356
     - 336
     - 97
   * - ``SDFH/D`` in the peak search
     - 106
     - 89
     - 13
   * - registers behind the AXI input ports
     - 114
     - 67
     - 18
   * - between ``axi_clk`` and ``core_clk``
     - 18
     - 9
     - 2
   * - the rest
     - 93
     - 134
     - 2
   * - total
     - 6,452
     - 6,809
     - 1,568

The groups of the first quick count are explained by the endpoints. ``INV/A``, ``AND2/B`` and the
``AO32`` pins are the write data path of the FFT banks, whose chains end on ``wd_in`` of a
``fakeram7_64x256`` through one or two gates. ``SDFH/D`` is spread over the peak search input
registers, the AXI request registers behind ``s_axi_*`` and a few engine registers. The boundary
between ``axi_clk`` and ``core_clk`` took only 9 to 18 buffers, because the ``axi_clk`` tree is
already matched to the mean of ``core_clk``, so it was left as it is.

Cause: SRAM clocks behind their registers
-----------------------------------------

Every input of the four SRAM kinds has a hold time of 50 ps in its typical-only Liberty view, at
every corner. With the 8 ps of hold uncertainty and the ECO's margin of 8 ps, the data must
arrive 66 ps after the SRAM clock. A register launching on the same edge gives about 28 ps of
clock-to-Q at FF (``SDFHx1``), so every input needed close to 40 ps of hold delay unless its
clock came early. It came late instead: the clock tree stage hung each SRAM clock pin through a
buffer beside it on the net that fed the nearest leaf buffers, 23 to 40 um away for the banks,
and the pins landed behind the registers' mean. The stage log of 0d7130e, and the final layout at
SS, where the latest ``core_clk`` sink was a capture buffer's read clock:

::

    cts: g_polarization\[0\].u_engine.u_bank0.u_macro/clk through g_polarization_0_u_engine_u_bank0_u_macro_clk_leaf on clknet_4_8__f_core_clk_root, 40.0 um from its nearest pin
    pass  core_clk skew 74.7 ps, from u_estimator.window_magnitude[209]$_DFFE_PP_/CLK to g_lane[2].u_buffer.u_macro/rclk, limit 80

Before repair, the endpoints under the 5 ps margin at FF were, by class:

.. list-table:: Hold misses on ``cts_trees.odb``, functional mode at FF, placement parasitics
   :header-rows: 1

   * - class
     - 0d7130e: ends, worst, summed lack
     - this record: ends, worst, summed lack
   * - ``fakeram7_64x256`` write data
     - 787, -37.2 ps, 12,867 ps
     - 347, -14.6 ps, 2,241 ps
   * - ``fakeregfile_128x64`` write data
     - 256, -31.0 ps, 6,316 ps
     - 20, +2.4 ps, 17 ps
   * - scan inputs
     - 194, -21.8 ps, 962 ps
     - 189, -21.6 ps, 965 ps
   * - ``fakeram_256x64`` and ``fakeram7_128x64`` write data
     - 91, -12.3 ps, 903 ps
     - none
   * - SRAM addresses and enables
     - 98, -37.7 ps, 1,711 ps
     - 33, -15.1 ps, 317 ps

Fix: each SRAM clock pin now takes its own buffer beside the pin, fed by a second buffer at the
driver of a ``core_clk`` tree net higher up, so that no tree net carries a long branch. The stage
times each net whose driver lies within 100 um and keeps the one that brings the pin nearest
40 ps ahead of the registers' mean (38 ps from the figures above, rounded up), but never more
than 70 ps before the latest register, because the macros count in the 80 ps skew limit. The
capture buffers' write clocks may also hang on a lane tree net within 40 um through one buffer,
since the lane trees bind no skew. The SRAM inputs' setup and the read paths lose nothing that
they need: at SS on the final layout the least SRAM input setup slack is 140.7 ps (81.3 before)
and the least read path slack is 393.0 ps (313.7 before), since the hold buffers that left these
paths cost more than the earlier clock. The clock pins now arrive at 189 to 210 ps (early, SS)
where they arrived at 222 to 235 ps, and the capture buffers' write clocks at 96 to 100 ps where
they arrived at 121 to 133 ps. At the clock tree stage the banks stay 20 to 40 ps short of the
time aimed at (219 to 229 ps against 190 ps, midway between early and late), because the tree's
upper nets lie far from their pins; the remaining 966 buffers on their write data make up for
that.

::

    cts: g_polarization\[0\].u_engine.u_bank1.u_macro/clk through g_polarization_0_u_engine_u_bank1_u_macro_clk_leaf on clknet_2_2_0_core_clk_root (feed), core_clk at 219.2 ps against 190.4 ps wanted
    cts: g_lane\[0\].u_buffer.u_macro/wclk through g_lane_0_u_buffer_u_macro_wclk_leaf on _012851_ (direct), lclk_xi at 110.4 ps against 82.1 ps wanted

Cause: hold repair padded ends that met the margin
--------------------------------------------------

Each stage added about a thousand buffers more than its misses asked for. A first run with the
SRAM change alone (two buffers for every SRAM clock pin, lane ones included) ended with 4,740 hold
buffers and 67,524 placed cells. In its ECO the tool's own view held 9 ends under the 8 ps margin, all lane 0 capture flops
whose data chains are left alone on purpose, yet the repair added 1,150 buffers, 852 of them on
scan inputs that met the margin. Global route did the same with 868 buffers for 8 ends:

::

    [INFO RSZ-0046] Found 9 endpoints with hold violations.
        final |      62 |    1027 |            0 |    +0.4% |   7.368 |   0.000 | g_lane\[0\].u_capture.rise_data\[1\]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1027 hold buffers.

The layout tool's hold repair pads ends that already meet the margin unless told otherwise. Fix:
the three repairs now mend only the ends that miss the margin (a hook in the tool layer), since
the margins already hold what the later stages and sign-off need. With both fixes the stages
add 1,300, 76 and 192 hold buffers, against 4,822, 996 and 991 for commit 0d7130e.

Results
-------

.. list-table:: Final layouts; slack and power from the sign-off command, skew and insertion from the own clock script at SS
   :header-rows: 1

   * - figure
     - run 7
     - 0d7130e
     - this record
   * - hold buffers
     - 6,452
     - 6,809
     - 1,568
   * - placed cells (without taps and fill)
     - 68,610
     - 68,957
     - 63,902
   * - setup slack, func, SS / FF
     - +36.9 / +95.6 ps
     - +25.7 / +102.4 ps
     - +25.7 / +98.7 ps
   * - hold slack, func, SS / FF
     - +31.4 / +11.5 ps
     - +29.5 / +11.5 ps
     - +22.8 / +5.0 ps
   * - setup slack, shift, SS / FF
     - +615.9 / +768.3 ps
     - +658.4 / +784.5 ps
     - +619.0 / +768.5 ps
   * - hold slack, shift, SS / FF
     - +28.0 / +7.6 ps
     - +29.5 / +6.4 ps
     - +22.8 / +5.0 ps
   * - ``core_clk`` skew at SS (no common-path credit)
     - 58.0 ps
     - 74.7 ps
     - 68.0 ps
   * - ``core_clk`` latest insertion at SS
     - 256.9 ps
     - 274.2 ps
     - 257.3 ps
   * - power of the workload run
     - 84.5 mW
     - 84.6 mW
     - 84.0 mW

Placed cells fall by 5,055 against the same flow without the fixes, and the block now stands
28% over the specification's estimate of about 50,000 cells rather than 38%. The worst setup
path at SS (``u_estimator.window_magnitude`` to ``u_estimator.lane_level``) is the same in both
runs of commit 0d7130e and touches no SRAM. Hold at FF is thinner because no end is padded any
more: the worst is 5.0 ps, from ``g_polarization[1].u_engine.bank_address[3]`` to ``addr_in[3]``
of its bank, which the ECO held at 8 ps in its own view. In the same layout every lane clock keeps
an insertion under 167 ps and a capture spread under 13 ps at SS, every lane capture flop stays
inside its window (least setup 66.5 ps, least hold 74.4 ps at SS), and SLVT is 9.7% of the cells.
The lane trees reach their capture flops about 12 ps later than before, because the write clocks
hang on them, so the lane data matching took one more stage in each lane (132 buffers).

With the scan order
-------------------

The same fixes on commit 88b1a1b, whose scan order step reorders each chain after the trees, were
built from synthesis to GDS and judged by the sign-off command in every group but the function
checks. The stages added 1,112, 34 and 79 hold buffers, 1,225 in all, of which 1,001 are on
``fakeram7_64x256`` write data and 19 on scan inputs. The layout has 63,638 placed cells.

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  record       12 of 14 items passed
            fail cell_area_um2: 10000, recorded as 10345 (within 207)
            fail excepted_endpoints: 140, recorded as 156 (within 0.02)
    SIGNOFF FAIL rumilly_pta (not signed off): 22 passed; failed: goals, record

Setup slack is +35.9 ps at SS and hold slack +5.5 ps at FF in both modes (again a bank address
input), shift setup +706.2 ps at SS, the static drop 0.82%, workload power 84.1 mW, and the own
clock script reads a ``core_clk`` skew of 67.4 ps and a latest insertion of 258.3 ps at SS. The
goals check found no bench figure because the function checks were left out. The record check
fails on the cell area, 3.3% under run 7's because of the buffers removed, and on the excepted
endpoints, which the new scan chains bring to 140 without these fixes too.

Not checked
-----------

The function checks (bench, coverage, mutants and gate-level simulation) were not run on these
layouts, nor the own scan shift and four-state simulations, nor the hand-off views.
``runs/signoff.csv`` still holds run 7's figures, so a whole sign-off run fails its record check
until that file is brought up to date from a whole run. The pair compared in the tables above was
judged by the timing and power groups only. SRAM timing rests on typical-only views, so every SRAM
figure above is an estimate.
