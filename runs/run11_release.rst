Runs 11 and 12: the closure flow signed off, and release 1.0
==========================================================

Run 11 took commit bec7d60 from an empty build folder through the whole flow, the hand-off views,
the sign-off command and the project's own checks. It holds the balanced scan chains
(``scan_chains``), the SRAM clocks scheduled ahead of their registers and hold repair kept to the
ends that miss the margin (``hold_classes``), and the outline goal of the locked limits.

It was started as ``make release`` with the release bars and the record in one run. The flow and
the views passed, but the command refused the pair:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command was then run on the same layout with ``--record`` alone, and gave SIGNOFF
PASS with 28 checks passed and 6 not applicable (frozen, antenna, rebuilt, levels, faults,
record). Its figures were committed in ``runs/signoff.csv`` (commit 6cb672e), and ``make release``
now runs the command with ``--release`` alone (commit 80dce91). The own checks passed on the same
layout, and ``make check-own-bad`` saw each of them reject its bad input.

Run 12 is ``make release`` from an empty build folder at commit 6cb672e, the release commit of
release 1.0. It gave SIGNOFF PASS under the release bars, with 29 checks passed and 5 not
applicable. The record check passed all 18 of its items against ``runs/signoff.csv``. Every
own check passed on its layout, and each rejected its bad input. Its final DEF equals run 11's byte
for byte, so the figures below hold for both. The verdict lines of the release run:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  crossings    4 of 4 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  parasitics   3 of 3 items passed, 519 s
    PASS  electrical   13 of 13 items passed, 519 s
    PASS  slack        42 of 42 items passed, 521 s
    PASS  corners      11 of 11 items passed, 521 s
    PASS  bench        19 of 19 items passed, 758 s
    PASS  coverage     3 of 3 items passed, 947 s
    PASS  rtl          7 of 7 items passed, 1034 s
    PASS  power        8 of 8 items passed, 1111 s
    PASS  macros       19 of 19 items passed, 1166 s
    PASS  routing      6 of 6 items passed, 1239 s
    PASS  constrained  19 of 19 items passed, 1376 s
    PASS  exceptions   3 of 3 items passed, 1376 s
    PASS  clocks       25 of 25 items passed, 1376 s
    PASS  sdc          27 of 27 items passed, 1377 s
    PASS  gatesim      22 of 22 items passed, 1479 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 1534 s
    PASS  mutants      2 of 2 items passed, 1696 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rumilly_pta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

Sign-off figures are from the command's report of run 11, own figures from the project's
scripts on run 11's layout and extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7 (6c4bec1)
     - run 11 (bec7d60)
   * - setup slack, func at SS / FF
     - +36.9 / +95.6 ps
     - +35.9 / +97.7 ps
   * - hold slack, func at SS / FF
     - +31.4 / +11.5 ps
     - +22.1 / +5.5 ps
   * - setup slack, shift at SS / FF
     - +615.9 / +768.3 ps
     - +706.2 / +807.4 ps
   * - hold slack, shift at SS / FF
     - +28.0 / +7.6 ps
     - +25.9 / +5.5 ps
   * - placed cells, of them hold buffers
     - 68,610, 6,452
     - 63,638, 1,225
   * - cell area
     - 10,345 um2
     - 10,000 um2
   * - die area (goal 32,150 um2)
     - 32,145 um2
     - 32,145 um2
   * - ``core_clk`` skew, sign-off / own script with no common-path credit, SS
     - 49.2 / 58.0 ps
     - 41.5 / 67.4 ps
   * - ``core_clk`` latest insertion, SS (own script)
     - 256.9 ps
     - 258.3 ps
   * - lane clock insertion, SS (own script)
     - 155.5 to 172.5 ps
     - 156.2 to 166.2 ps
   * - lane data-against-clock spread, SS / FF
     - 20.4 / 9.6 ps
     - 12.4 / 7.1 ps
   * - SLVT share of placed cells
     - 8.2%
     - 9.8%
   * - longest scan chain, lock-up latches
     - 1,496 flops, none
     - 715 flops, 5
   * - static IR drop, worst rail
     - 0.61%
     - 0.82% (5.8 mV)
   * - power of the workload run
     - 84.5 mW
     - 84.1 mW
   * - mutants caught, all / control
     - 90% / 90%
     - 96.7% / 90%

The thinnest margin of the block is now hold at FF, +5.5 ps in both modes, at the address input
of an FFT bank SRAM (``g_polarization[1].u_engine.bank_address[1]`` to ``u_bank0/addr_in[1]``).
Hold repair now stops at its margin rather than padding every end, so the least slack sits closer
to the margin than before. It rests on the SRAMs' typical-only view and is an estimate.

Lane capture margins
--------------------

Least slack in ps of each lane's capture flops against the pin window, from ``own-lanes`` on run
11 with sign-off's extraction. The hand-off view ``doc/lane_margins.rst`` gives every flop from the
views' own extraction of the same layout, and agrees with these minima within 0.8 ps.

.. list-table::
   :header-rows: 1

   * - lane
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - XI
     - 78.9
     - 75.5
     - 104.5
     - 104.2
   * - XQ
     - 79.9
     - 73.8
     - 105.2
     - 103.2
   * - YI
     - 78.8
     - 75.5
     - 103.8
     - 104.1
   * - YQ
     - 65.4
     - 82.4
     - 97.7
     - 106.5

Hold buffers by class
---------------------

``make hold-classes`` on run 11's final database with sign-off's FF extraction, functional mode.
Run 7's figures by the same classes are in ``hold_classes``.

.. list-table::
   :header-rows: 1

   * - class
     - chains
     - buffers
   * - ``fakeram7_64x256`` write data
     - 432
     - 1,001
   * - ``fakeregfile_128x64`` write data (lane capture buffers)
     - 76
     - 76
   * - ``fakeram7_64x256`` address
     - 20
     - 53
   * - registers behind the AXI input ports
     - 19
     - 24
   * - scan inputs (shift only)
     - 18
     - 19
   * - ``fakeregfile_128x64`` read address
     - 14
     - 20
   * - SRAM enables, every kind
     - 7
     - 14
   * - ``SDFH/D`` in the loaders, peak search and lane control
     - 14
     - 14
   * - between ``axi_clk`` and ``core_clk``
     - 1
     - 2
   * - ``fakeram7_128x64`` address
     - 1
     - 2
   * - total
     - 602
     - 1,225

The FFT banks' write data remain the largest class: at the clock tree stage the bank clocks land
20 to 40 ps short of the 40 ps advance that the stage aims at, because the upper tree nets lie far
from the bank pins.

Scan chains
-----------

The scan shift simulation on run 11's final netlist shifted every chain. Chains 0 to 3 hold a
lane's flops, falling edge first, then core flops behind a lock-up latch; chain 4 holds the AXI
flops and core flops behind a latch; chains 5 to 15 hold core flops only.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - lock-up latches each
     - inverting
   * - 0, 1
     - 715
     - 1
     - yes
   * - 2, 3
     - 714
     - 1
     - no
   * - 4
     - 714
     - 1
     - no
   * - 5 to 15
     - 714
     - 0
     - no

DRC with further seeds
----------------------

The command checks DRC on 68 of the die's 338 windows of 10 um, drawn by a seed. Besides the
default draw of runs 11 and 12, two further draws were run on run 11's GDS.

Run 12's GDS equals run 11's but for the time stamps of its records, so these draws hold for the
release layout too.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - markers in rules that stock blocks break too, not judged
     - time
   * - default (run 11)
     - 68 of 338
     - 0
     - 27,676
     - 23 min
   * - ``--seed 2``
     - 68 of 338
     - 0
     - 27,037 in 15 rules
     - 23 min
   * - ``--seed 3``
     - 68 of 338
     - 0
     - 28,143 in 13 rules
     - 25 min

The three draws may share windows, so together they cover at most 204 of the 338 windows; the
command names no window in its report, so the union was not counted. The same two seeds also
passed on run 7's layout.

Not checked
-----------

The SRAM paths, the hold figures at SRAM inputs included, rest on typical-only views with a 10%
derate. The SRAMs are black boxes in DRC and LVS, LVS traces metal and vias only, and DRC saw 68
windows in each draw.
