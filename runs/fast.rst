Release 1.5: the 20 GBd grade
=============================

Release 1.5 lays out revision 0x03 with release 1.4's clock gates at 800 ps (core_clk and the lane
clocks), in release 1.4's outline and pins, with the variant ``fast`` of the flow: release 1.4's
stages and settings at the grade's constraints. We first timed release 1.4's final layout at the new
constraints (design plan, section Release 1.5), which left 4,103 endpoints failing setup at SS in
ten classes, worst -112.3 ps, no hold miss and every port budget met. The full table is in
``fast_classes_release_1.4``.

Synthesis at 800 ps
-------------------

The gated RTL synthesized at the grade's constraints meets 800 ps by the synthesis estimate, with
20.3% of its cells SLVT against 9.5% at 941 ps and 3.2% more logic area. The trials below start from
that netlist, with no RTL change but the strobe window (class K of the plan), which the review of
the plan found and which entered before run 28.

Trials 28.1 and 28.2: the bank launch branches
----------------------------------------------

Trial 28.1 (at 3d0673f, before the window change) reached placement with -5.3 ps of setup slack
and -10 ps in all. At the tree stage it hung each FFT datapath gate on the tree where its latest
register would come level with the latest of the rest. The two gates' registers were 5.1 and 2.1 ps
short, and a tap buffer overshot by 12 and 15 ps, which widened the skew to 70.8 ps, so the gates
were left where the builder put them. The tree stage then put in 1,985 hold buffers, 1,468 of them
on the FFT bank write data.

The datapath gate clocks the whole datapath (1,643 and 1,620 registers), so its latest register says
little about the bank words. Timing one bank input before repair showed the real cause:

.. code-block:: text

   at FF, estimated wires, trial 28.1
   launch  first_word[3] clock pin         147.9 ps
   capture u_bank0 clock pin               176.7 ps   (feed BUFx12f, two BUFx2 delay cells, leaf BUFx12f)
   hold    50.0 ps, slack +9.4 ps before repair; u_bank1's inputs down to -34 ps

At SS the same bank clock stood about 5 ps after the bank words; at FF it stood 29 ps after them.
The SRAM clocks are scheduled at SS against the skew bound, and the BUFx2 delay cells that bring a
pin to its time there scale far less from SS to FF than the tree's large buffers do.

Trial 28.2 padded instead each leaf that clocks a bank word, address or write select register
until its latest register reached the tree's latest, allowing an overshoot as large as the
shortfall. 37 of 78 leaves took a cell, the latest register moved from 283.2 to 294.7 ps, the skew
reached 70.0 ps, and the bank clocks, scheduled against the later register, came later still:
2,577 hold buffers. The leaves now take a delay cell only while their latest register stays within
3 ps of the tree's latest.

Run 28
------

Run 28 lays out the copy with the window change (286b1cc) with the flow at afa44e6: the leaves as
above and BUFx4f delay cells on the SRAM clocks. Synthesis gave 53,108 cells. Placement met 800 ps
(+3.3 ps, no failing endpoint). At the tree stage no bank launch leaf could take a cell (the latest
register of each was 251.4 ps or later against 265.6 ps), and the bank clocks came to 224 to 237 ps
at SS. Hold repair at the tree stage put in 1,158 buffers, 516 on the bank write data. Power
recovery first stopped on a hold buffer inside a lane's capture region, which the resizer refuses to
remove; such buffers are now left alone (afa44e6), and the stage took out 326 of the 596 hold
buffers that had room. Routing ended with no violations.

.. list-table:: run 28 against release 1.4 (run 24)
   :header-rows: 1

   * - figure
     - release 1.4 at 941 ps
     - run 28 at 800 ps
   * - setup WNS at SS, func (sign-off command)
     - +29.0 ps
     - +27.3 ps
   * - hold WNS at FF (sign-off command)
     - +6.4 ps
     - +9.1 ps
   * - workload power (sign-off command)
     - 75.19 mW
     - 89.09 mW
   * - standard-cell area with the spares (sign-off command)
     - 9,497.8 um2
     - 9,616.3 um2
   * - SLVT share of placed cells, own check
     - 4.3%
     - 7.5%
   * - failing setup endpoints at 800 ps
     - 4,103, worst -112.3 ps
     - none; the closest class, ``product_low`` to ``product``, +27.2 ps
   * - hold buffers, all / on the bank write data
     - 2,366 / 1,120
     - 1,556 / 345
   * - core_clk skew, own check at SS
     - 69.7 ps (bound 70)
     - 64.7 ps (bound 68)
   * - core_clk insertion at SS
     - 285.1 ps
     - 265.3 ps

Run 28's sign-off (``signoff run signoff/rumilly_pta_fast.toml -j 8 --record`` at d206cdc, on
the layout above) gave SIGNOFF PASS with 29 checks passed and its four goals met, and wrote the
grade's rows of ``signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS rumilly_pta_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The classes of release 1.4's table, timed again on run 28's layout with the sign-off parasitics, are
in ``fast_classes_run28``: every one now has at least 27.2 ps of setup slack at SS, and no endpoint
fails in either mode at either corner.

Hold buffers by class on the final database at FF, against release 1.4:

.. code-block:: text

   class                              release 1.4   run 28
   scan shift (SI)                            461      430
   fakeram7_64x256 write data (banks)        1120      345
   fakeregfile_128x64 write data               78      167
   from input ports on axi_clk                161      249
   axi_clk/core_clk boundary                   31       60
   fakeram_256x64 write data                   95       54
   fakeram7_128x64 write data                  88       93
   rest                                       332      158
   all                                       2366     1556


Run 29: the clock port
----------------------

Run 28's views failed one comparison: the Liberty models were up to 3.0 ps looser than the block
on 92 to 284 port checks per mode and corner (record and scan ports in mode func, most ports in mode
shift), against the 2.0 ps that the comparison allows for table interpolation, where release 1.4's
models kept within it. The offset was nearly the same on every port of a clock, and the model's
``core_clk`` pin loaded 12.3 fF against release 1.4's 2.7 fF. The builder had cloned the core_clk
root buffer and drawn its own first buffer, ``clkbuf_0_core_clk``, 87 um west to sit between the
two, so the clock pin drove a long wire, which the model lumps into the pin and the block times as
a wire. The port's buffer now stands at the core's edge beside the pin (45b2f3e, for this variant
only), and run 29 repeats run 28 with that change.

.. list-table:: run 29 against run 28
   :header-rows: 1

   * - figure
     - run 28
     - run 29
   * - ``core_clk`` pin load in the slow model
     - 12.3 fF
     - 2.6 fF
   * - models against the block, worst looseness
     - 3.0 ps, 92 to 284 checks over 2.0 ps
     - every check within 2.0 ps
   * - setup / hold WNS (sign-off command)
     - +27.3 / +9.1 ps
     - +28.7 / +8.8 ps
   * - workload power, cell area
     - 89.09 mW, 9,616 um2
     - 89.06 mW, 9,600 um2
   * - core_clk skew and insertion at SS, own check
     - 64.7 ps, 265.3 ps
     - 59.7 ps, 247.7 ps
   * - hold buffers, all / on the bank write data
     - 1,556 / 345
     - 1,506 / 366
   * - SLVT share
     - 7.5%
     - 7.6%

The ten macros stand at release 1.4's places in both runs (their DEF lines are equal). Run 29 was
laid out in a clone at d206cdc with the change uncommitted, the same text as 45b2f3e.
Its sign-off there passed 27 checks and stopped at the frozen check, whose reference, release
1.4's final DEF, was not in that clone's build folder; its own checks passed but the spare check's
release 1.1 item (below). Run 29.1 rebuilt the layout from the committed files at 48fd208 in the
working folder, checked the final DEF against run 29's checksum (af834db5...), and ran the whole
sign-off with ``--record`` and every own check (``make fast-signoff``).

The class table of run 29.1's layout (``fast_classes_run29``) has no failing endpoint in either mode
at either corner; the closest setup class has +28.5 ps at SS. Run 29.1 gave the same DEF (af834db5...) and SIGNOFF PASS with 29 checks and its goals met, with
run 29's figures: 89.06 mW, 9,600 um2, setup +28.7 ps at SS and hold +8.8 ps at FF. Its own checks
gave 59.7 ps of core_clk skew and 247.7 ps of insertion, lanes of 149 to 171 ps with a spread of
7.7 / 5.7 ps, lane margins of at least 29.9 ps setup and 56.6 ps hold against the 127 ps window at
SS, SLVT 7.6%, 1,506 / 366 hold buffers, scan shift through all 16 chains, four-state reset, the
floorplan targets, EQUIVALENT against the copy's RTL and the gate activity of all 156 gates. Run
29.2 signed the same layout off under the release bars (``signoff run signoff/rumilly_pta_fast.toml
--release`` with an output folder of its own): SIGNOFF PASS, 30 checks passed, the record check
finding every figure equal to ``signoff.csv``. Run 30 rebuilt every release from an empty folder in a clone at 48fd208, layouts and ECOs only: each
final DEF, release 1.5's included, equalled its recorded checksum.

Run 31 was ``make release`` at 160b581 in a clone, from an empty build folder, with 8 threads; it
ended with no make error after 4 h 32 min (10:32 to 15:04 on 2026-12-26). All six final DEFs were
rebuilt to their checksums. Under the release bars releases 1.0, 1.1, 1.3, 1.4 and 1.5 gave
SIGNOFF PASS (28, 29, 29, 29 and 29 checks passed; the lock check is not applicable outside the
project's own folder) and release 1.2 SIGNOFF OPEN (its two pending goals); each record check
found every figure equal to ``signoff.csv``. The own core_clk skew figures were 67.4, 67.5, 76.7,
76.7, 69.7 and 59.7 ps at SS, as recorded. Every own check passed, with release 1.4's hold buffer
limits and release 1.5's spare item (below) reported open as listed in ``signoff/pending``, and 44
bad inputs were rejected.

The spare check passes 17 of its 18 items in runs 28 and 29, whose placement is the same. Release
1.1's change, the check's test case of a metal ECO, does not fit at one of its three ends:

.. code-block:: text

   FAIL  release 1.1 change at u_registers.u_slave.s_axi_rdata[8]: 10 gates (INVx1 2, NOR2x1 1,
         NOR3x1 6, AO32x1 1) from the 2 islands within 20 um of the register and its cone, less what
         the ends before it took: NOR3x1 2 short

The islands are release 1.4's in content, share (1.36% of placed cells) and reach (every point
within 17.4 um of one); at the grade that register is placed within 20 um of two of them, which hold
four NOR3 gates. It stands open in ``signoff/pending``.

.. toctree::

   fast_classes_release_1.4
   fast_classes_run28
   fast_classes_run29
