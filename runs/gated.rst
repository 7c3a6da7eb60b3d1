Runs 22 and 23: release 1.4, revision 0x03 with clock gating
=============================================================

Release 1.4 is revision 0x03 laid out again on all layers with 154 clock gates added in the RTL
(``eco/rtl_gated.patch``) and the enable check in the testbench (``eco/bench_gated.patch``). The
design plan's section "Release 1.4: full-layer respin of revision 0x03 with clock gating" gives the
groups, the power estimate and the goals; this record gives what the trials and the layout runs
measured. The gated copy is built in ``build/rumilly_pta_gated/src/`` by ``gated.mk``, and the layout
is the variant ``gated`` of the flow (``flow/variants/gated.*``). The sign-off configuration is
``signoff/rumilly_pta_gated.toml``.

Trials
------

Every trial took the gated RTL at 747ff7f through the whole flow to GDS in a folder of its own
(``build/gated_tN``), each in 10 to 20 minutes at 8 threads. Skew is the flow's last report at SS on
extracted wires, which equalled the own clock check to 0.1 ps where both were run (trial 22.1:
72.2 and 72.1 ps). Hold buffers are counted by ``scripts/hold_classes.tcl`` on the final database
with wires estimated from placement, except in trial 22.1, where the sign-off parasitics were read.

.. list-table::
   :header-rows: 1

   * - trial
     - settings over release 1.2's
     - core_clk skew
     - hold buffers, all / bank write data
     - setup at SS (flow)
     - result
   * - 22.1
     - SRAM clock room 60 ps (67 in release 1.2)
     - 72.1 ps (own check; sign-off command 66.2)
     - 2,157 / 992
     - +22.6 ps
     - power 75.19 mW and cell area 9,460 um2 at the sign-off command's power and placement
       checks; the gates' setup at the tree stage 41 ps at least
   * - 22.2
     - 22.1 and hold buffer recovery, each buffer's slow-corner delay taken off its slack, 12 ps kept
     - 72.3 ps
     - not counted
     - +22.7 ps
     - 120 of 2,157 buffers had room; the slow-corner delay (about twice the fast one) left too
       little, so the step now takes the fast-corner delay, where hold binds
   * - 22.3
     - room 56 ps, recovery as in 22.2
     - 62.8 ps
     - about 2,230 (2,353 put in, 119 out)
     - +20.0 ps
     - a smaller room only moved the SRAM clocks later, and the bank inputs took more buffers
   * - 22.4
     - room 60 ps, recovery at the fast-corner delay, 10 ps kept
     - 72.2 ps
     - 1,609 / 579
     - +22.8 ps
     - 550 buffers out
   * - 22.5
     - room 64 ps, recovery as in 22.4
     - 73.1 ps
     - 1,359 / 386
     - +21.0 ps
     - the best hold figure, with skew over 70 ps
   * - 22.6
     - room 60 ps, recovery as in 22.4, clock sink clusters of 16 (24 before)
     - 66.8 ps
     - 1,529 / 670
     - +19.2 ps
     - skew met; kept for the layout run
   * - 22.7
     - 22.6 and a BUFx2 ahead of the clock pin of the six gates whose registers launch into the
       FFT banks, to bring those registers later than the SRAM clocks
     - 105.7 ps at the tree stage
     - not reached
     - -30.3 ps at the tree stage
     - the BUFx2 driving an ICGx8 added over 30 ps; stopped at the tree stage
   * - 22.8
     - room 63 ps, clusters of 16, recovery as in 22.4
     - 69.0 ps
     - 1,489 / 666
     - +21.6 ps
     - no better than 22.6

Why the hold buffers stay
~~~~~~~~~~~~~~~~~~~~~~~~~

Before any repair, at the tree stage of trial 22.1, 326 inputs of the FFT banks missed hold by up to
16 ps (2,550 ps in all), against 2 in release 1.2. One such path, from
``g_polarization[0].u_engine.first_word[123]`` to its bank, at FF with estimated wires:

.. code-block:: text

   release 1.2:  launch clock 160.4 ps, bank clock 165.2 ps, slack  +2.8 ps
   trial 22.1:   launch clock 148.2 ps, bank clock 174.0 ps, slack -15.3 ps

In release 1.2 the FFT datapath gate hung on the root net with three buffer levels below it, so the
bank words were among the latest registers of the tree, and the bank clocks, bounded by the latest
register and the skew room, ran 22 to 24 ps ahead of them. With 156 gates the tree builder hangs the
datapath gate on a leaf of the root tree with two levels below it: its registers spread from 266 to
281 ps at SS (late) against 287 to 292 ps, while the latest register of the whole tree is a peak
search register at 283 ps. The bank clocks, bounded by that register, then reach the bank word
registers' time or later. Skew at most 70 ps and the bank inputs' 50 ps of hold cannot both be met
with a tree whose registers spread this much; every trial that met one missed the other. Other
classes grew too (scan shift paths 273 buffers, AXI inputs 168, in trial 22.6), since the gated
branches' spread reaches every path between them.

Run 22: the outline
-------------------

Run 22 laid out the gated RTL with trial 22.6's settings (the DEF equalled trial 22.6's byte for
byte) and was stopped in its sign-off, whose frozen check failed on the outline and on 347 pins:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed
        fail pins: 347 changes: axi_aresetn (was M5 64.128 252.366 ..., is M5 62.832 247.236 ...) ...
        fail outline: 2 changes: core (was 1.08 1.08 126.252 251.37, is 1.08 1.08 123.606 246.24),
                      die (was 0.0 0.0 127.332 252.45, is 0.0 0.0 124.686 247.32)

The floorplan sizes the core from the synthesized cells at 54% utilization, and the gated netlist
is 700 um2 smaller than revision 0x03's, so the core came out 2.6 um narrower and 5.1 um shorter,
and every pin moved with its edge. All trials had the same fault. The flow now takes the core's
size from the variant where one is given (``core_size``); the gated variant gives release 1.0's
125.172 x 250.29 um, and the floorplan check holds such a core to that size and reports its
utilization (51.7% at the floorplan) instead of judging it against 54%.

Run 23: hold at FF
------------------

Run 23 laid out the gated RTL in the kept outline at d7662c1. Its sign-off (``make gated-signoff
SIGNOFF_FLAGS=--record`` at 39430ea) passed every check but one goal:

.. code-block:: text

   FAIL  goals        5 of 6 items passed
   figures: ... cell_area_um2=9468.3 power_mw=75.148 setup_slack_ns=0.028626 hold_slack_ns=0.005145
   hold/func/FF 0.005145 ns, u_registers.u_slave.request_data[6]$_DFF_P_/QN to u_pilot_store.u_macro/wd_in[38]

The worst hold path at FF runs from the AXI slave's write data into the pilot store's write data,
one of the SRAM inputs that need 50 ps. The flow's own timing after power recovery read 6.4 ps at
FF: the recovery's hold repair leaves 10 ps, and its reroute of about 12,000 nets, whose cells it
resized, then takes a few ps back, as the respin's variant notes for sign-off against the flow. In
the larger core the tree also put in more hold buffers than in the trials (1,983, 1,010 of them on
the FFT bank write data). The sign-off was stopped before the own checks, and run 23's rows of
``runs/signoff.csv`` were not kept. The routed rounds' hold margin is now 12 ps in the gated
variant, for the ECO round, the hold buffer recovery and the recovery's own repair.

Run 24: release 1.4
-------------------

Run 24 laid out the gated RTL at 0d7cabc, with 12 ps of hold margin in the routed rounds
(``make gated-views``, 20 minutes from synthesis at 8 threads), and ``make gated-signoff
SIGNOFF_FLAGS=--record`` judged it at 3117503. The power recovery took 999 of the 1,762 hold
buffers that had room back out, and repaired 37. The sign-off command's verdict:

.. code-block:: text

   PASS  goals        6 of 6 items passed
   figures: synth_cells=51931 die_area_um2=32145 core_area_um2=31329 cell_area_um2=9497.8
            power_mw=75.186 setup_slack_ns=0.028964 hold_slack_ns=0.006433
   SIGNOFF PASS rumilly_pta_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: release 1.3 (run 19) and release 1.4 (run 24)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - workload power
     - 83.96 mW
     - 75.19 mW
   * - standard-cell area, spares included
     - 10,014.8 um2
     - 9,497.8 um2
   * - setup slack at SS / hold slack at FF
     - +24.8 / +7.3 ps
     - +29.0 / +6.4 ps
   * - core_clk skew at SS, own check (sign-off command)
     - 76.7 ps (78.3)
     - 69.7 ps (53.6)
   * - core_clk insertion at SS, latest sink
     - 286.8 ps
     - 285.1 ps
   * - hold buffers, all / FFT bank write data
     - 480 / 6
     - 2,366 / 1,120
   * - placed cells, synthesized cells
     - 63,873, 58,595
     - 59,975, 51,931
   * - IR drop
     - 0.61%
     - 0.61%

The power by part, from each sign-off run's instance table (``scripts/power_breakdown.py``; the
registers' row is their whole power, clock pins included):

.. list-table:: workload power by part (mW)
   :header-rows: 1

   * - part
     - release 1.3 (run 19)
     - release 1.4 (run 24)
   * - SRAMs
     - 54.04
     - 54.04
   * - registers (11,443)
     - 15.34
     - 8.60
   * - clock nets, wire and clock pins
     - 4.17
     - 2.75
   * - clock tree cells
     - 2.50 (730 cells)
     - 1.82 (945 cells)
   * - clock gates
     - 0.01 (2)
     - 0.13 (156)
   * - logic of the FFT engines / the peak searches
     - 3.49 / 1.48
     - 3.42 / 1.63
   * - timing and slew repair buffers
     - 1.63 (3,624)
     - 1.22 (2,600)
   * - hold buffers
     - 0.05 (480)
     - 0.33 (2,366)
   * - the rest
     - 1.25
     - 1.25
   * - all
     - 83.96
     - 75.19

The own checks on the same layout:

- clocks: core_clk skew 69.7 ps against the release's 70 ps, from a peak list key register to a
  peak search register, insertion 285.1 ps; at FF 46.8 ps. Lanes, window margins at SS and FF,
  SLVT 4.3%, scan shift through all 16 chains, four-state reset on the gated RTL and both netlists,
  the abstract, M7 and scan targets: all pass. The floorplan check missed one target on the final
  DEF, which this record first gave as passed: it read ``g_polarization[1].u_engine.u_bank1`` as a
  bank of polarization X, because it took a bank's polarization from its logic depth behind the
  capture buffers, and the hold buffers on the bank write data changed that depth. The bank sits
  where releases 1.0 to 1.3 put it. The check now takes the polarization from the instance name
  (bb523ed), and passes on this layout (run 26).
- gate activity: 156 gates open in the power activity as their enables in the RTL workload run,
  largest difference under 0.00001.
- enable check: all 11 runs pass; both bad copies (the control counters' gate held open, the
  response gate mutant) fail with "open while".
- comparison with revision 0x03 (the sign-off command's rtl check against the 0x03 RTL): pass,
  with 10,442 of 11,438 next states proved and 996 of 36,214 compare points, the FFT product
  registers, on 20,000 random cycles.
- equivalence of the final netlist, spares taken out, with the gated RTL: EQUIVALENT.
- hold buffers: 2,366 against 500 and 1,120 on the bank write data against 200, missed
  (``signoff/pending``). By class: bank write data 1,120, scan shift 461, AXI inputs 161, the
  peak search's data 139, the other SRAM write data 261.
- gates and clusters (``scripts/gate_clusters.tcl``): a gate stands 1.7 um from the middle of its
  registers at the median and 16.1 um at most; 146 of 156 drive their registers through one buffer
  level.

The spare check could not run at first: it looked for release 1.1's changed registers by their
synthesized names, whose suffix the gated RTL changes. It now takes the name without the suffix,
and gave all 18 checks passed on run 24's layout, with release 1.2's result unchanged; the check of
the bad pooled layout still fails as before.

Run 25: make release from an empty build folder
-----------------------------------------------

Run 25 started ``make release`` at commit 3117503 in a clone with an empty build folder, after
run 24's layout and before its sign-off had ended. Every layout was rebuilt first, and each final
DEF equalled its recorded checksum: release 1.0 99c32a1b..., 1.1 afc46217..., 1.2 ee920d65...,
1.3 4476f87b... and 1.4 07ca5f8d..., run 24's. The sign-offs followed in release order. Two faults
that run 24's own checks found after run 25 had started (release 1.4's spare check could not find
a renamed register, and its hold buffer check failed instead of reporting the pending miss) were
mended at 7a74db1, so run 25 cannot pass in one piece; it was left running to show the rest.

Release 1.0 gave SIGNOFF PASS under the release bars in run 25 (28 checks passed), with its own
checks and bad inputs passed, and release 1.1 SIGNOFF PASS under the release bars (29 passed), its
DEF checked against afc46217... and its netlist EQUIVALENT to the patched RTL. Release 1.2 gave
SIGNOFF OPEN (its two pending goals, judged without the release bars), with its own checks and
bad inputs passed. Release 1.3 gave SIGNOFF PASS under the release bars (29 passed), its DEF
checked against 4476f87b..., EQUIVALENT, its bad inputs rejected, and its changed-net slack table
made in the same run, since release 1.2's parasitics now have a rule of their own. Release 1.4's
sign-off had started and was not finished when this record was written, and the run ended before
it gave a verdict.

Run 26: make release from an empty build folder
-----------------------------------------------

Run 26 ran ``make release`` at commit cafd7cf in a clone with an empty build folder, from the start
of a working day, and ended after 3 h 58 min (14,285 s) with one failed own check. Every final DEF
was rebuilt to its recorded checksum (99c32a1b..., afc46217..., ee920d65..., 4476f87b...,
07ca5f8d...). Under the release bars:

.. list-table::
   :header-rows: 1

   * - release
     - sign-off command
     - own checks and bad inputs
   * - 1.0
     - SIGNOFF PASS, 28 passed
     - all passed, 10 bad inputs rejected
   * - 1.1
     - SIGNOFF PASS, 29 passed
     - all passed, DEF checked against afc46217..., EQUIVALENT
   * - 1.2
     - SIGNOFF OPEN, 28 passed, its two pending goals (judged without the release bars)
     - all passed, EQUIVALENT, spare check 18 of 18, 7 bad inputs rejected
   * - 1.3
     - SIGNOFF PASS, 29 passed
     - all passed, EQUIVALENT, spare check 16 of 16, changed-net table made in order (as run 19's),
       5 bad inputs rejected
   * - 1.4
     - SIGNOFF PASS, 29 passed, goals 6 of 6
     - the floorplan check FAILED (below); the rest passed, the hold buffer limits reported OPEN
       (pending), EQUIVALENT, spare check 18 of 18, 7 bad inputs rejected (the enable check's two
       copies among them)

Release 1.4's floorplan check failed on one target: it read ``g_polarization[1].u_engine.u_bank1``
as a bank of polarization X and so out of its half of the east column. The check took a bank's
polarization from its logic depth behind the lane capture buffers, and the hold buffers on release
1.4's bank write data change that depth; the bank stands where every earlier release put it. Run
24's log shows the same miss, which its record had missed. The check now takes the polarization
from the bank's instance name (bb523ed). It passes on all five final DEFs and fails on a copy of
release 1.4's DEF with the names of the two polarizations' first banks swapped.

Run 26.1 then ran ``make gated-signoff SIGNOFF_FLAGS=--release`` in the same folder at commit
bb523ed, which also has the bench run ``levels`` (b72ebd7) and the RTL proof against revision 0x03
(eed3447). The sign-off command gave SIGNOFF PASS under the release bars, 29 passed, goals 6 of 6,
with the same figures as run 24 (75.186 mW, 9,497.8 um2); its bench 20 of 20, and mutants 28 of
30 and 18 of 20, the level-code mutant caught by ``levels``. Its own checks all passed (52 min with the sign-off): clocks (skew 69.7 ps), lanes, SLVT, scan shift, four-state reset, the abstract, the enable check on all 12 runs, the gate activity, the rtl check against revision 0x03 (996 points on random cycles, as before), the RTL proof against revision 0x03 (EQUIVALENT, 9 units and the top), equivalence of the final netlist with the gated RTL (EQUIVALENT), the floorplan check (all targets met), the spare check (18 of 18), the view and port slack comparisons; the hold buffer limits were reported open (pending). All 9 bad inputs were rejected, the RTL proof's and the floorplan check's new ones among them.

So every release's verdict in ``make release`` matches the README, but the run did not pass in one
piece: at its commit release 1.4's floorplan check failed.

Run 27: make release in one piece
---------------------------------

Run 27 ran ``make release`` at commit 5a7bdda, which has the floorplan check that reads a bank's
polarization from its name, in a clone with an empty build folder and 8 threads for the layout
stages. It passed in one piece: make ended with status 0 after 3 h 35 min (12,890 s). Every final
DEF was rebuilt to its recorded checksum, and every verdict and figure equals the README's:

.. list-table::
   :header-rows: 1

   * - release
     - sign-off command
     - figures
     - own checks and bad inputs
   * - 1.0
     - SIGNOFF PASS, 28 passed
     - 84.122 mW, 10,000 um2, setup +35.9 ps, hold +5.5 ps
     - all passed, skew 67.4 ps; 10 bad inputs rejected
   * - 1.1
     - SIGNOFF PASS, 29 passed
     - 84.123 mW, 10,001 um2, setup +35.7 ps, hold +5.5 ps
     - all passed, skew 67.5 ps, EQUIVALENT
   * - 1.2
     - SIGNOFF OPEN, 28 passed, its two pending goals (judged without the release bars)
     - 83.963 mW, 10,015 um2, setup +24.8 ps, hold +7.3 ps
     - all passed, skew 76.7 ps, EQUIVALENT, spare check 18 of 18; 7 bad inputs rejected
   * - 1.3
     - SIGNOFF PASS, 29 passed
     - 83.964 mW, 10,015 um2, setup +24.8 ps, hold +7.3 ps
     - all passed, skew 76.7 ps, EQUIVALENT, spare check 16 of 16, the changed-net slack table
       equal to run 26's; 5 bad inputs rejected
   * - 1.4
     - SIGNOFF PASS, 29 passed, goals 6 of 6
     - 75.186 mW, 9,497.8 um2, setup +29.0 ps, hold +6.4 ps
     - all passed, skew 69.7 ps, gate activity 156 of 156, RTL proof against revision 0x03
       EQUIVALENT (9 units and the top), final netlist EQUIVALENT, floorplan check all targets met,
       spare check 18 of 18, the hold buffer limits reported open (2,366 buffers, pending); 9 bad
       inputs rejected

The log's checksum lines, one per release::

    eco: build/rumilly_pta/final.def is release 1.0's (99c32a1bfec6)
    eco: build/rumilly_pta_eco1/final.def is release 1.1's (afc462176375)
    eco2: build/rumilly_pta_respin/final.def is release 1.2's (ee920d65b90c)
    eco2: build/rumilly_pta_eco2/final.def is release 1.3's (4476f87b1aa3)
    gated: build/rumilly_pta_gated/final.def is release 1.4's (07ca5f8dceaf)

and the sign-off command's verdicts::

    SIGNOFF PASS rumilly_pta: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumilly_pta_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rumilly_pta_respin (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumilly_pta_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumilly_pta_gated: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

A CI run (c6940ce) and a function run of release 1.4 shared the machine during the run's first
hour. The lock is not applicable in a clone, as in every release run, since the locked limits are
compared where the lock is present (``signoff lock`` in the working repository passes at 9c5e8d7).

Run 27.1: release 1.4's sign-off with the levels run's six cases
----------------------------------------------------------------

Commits 666e35f and c6940ce, made while run 27 ran, add five cases to the bench run ``levels``, so
that every window of the estimator sets the record's level alone in some case
(``doc/verification.rst``); no design, flow or check file changed. Run 27.1 ran ``make
gated-signoff SIGNOFF_FLAGS=--release`` at 9c5e8d7 in run 27's folder, which rebuilt the gated copy
with the new bench patch and kept the layout (its DEF still equal to 07ca5f8d...).

The sign-off command gave SIGNOFF PASS under the release bars, 29 passed, goals 6 of 6, with run
24's figures (75.186 mW, 9,497.8 um2, setup +29.0 ps, hold +6.4 ps); its bench 20 of 20, the levels
run with all six cases among them, lines 99.6%, branches 99.5%, and mutants 28 of 30 and 18 of 20,
the same survivors as in CI. Every own check passed (51 min with the sign-off): clocks (skew 69.7
ps), lanes, SLVT, scan shift, four-state reset, the abstract, the enable check on all 12 runs, gate
activity 156 of 156, the rtl check against revision 0x03, the RTL proof against revision 0x03
(EQUIVALENT), equivalence of the final netlist (EQUIVALENT), the floorplan check, the spare check
(18 of 18), the view and port slack comparisons; the hold buffer limits were reported open
(pending). All 9 bad inputs were rejected.
