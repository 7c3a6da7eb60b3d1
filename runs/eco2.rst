Runs 19 to 21: release 1.3, revision 0x03 as a metal-only ECO
================================================================

Release 1.3 is revision 0x03 (an accepted START clears IRQ_STATUS[0], ID 0x03) made on release
1.2's routed database from its spare cells alone. The design plan's section "Release 1.3:
metal-only ECO of revision 0x03" gives the cones, the spares and the bounds; this record gives what
the runs measured. The RTL and testbench changes are ``eco/rtl_0x03.patch`` and
``eco/bench_0x03.patch`` on top of revision 0x02's, applied to a copy in
``build/rumilly_pta_eco2/src/``, and the ECO is ``make eco2`` (``eco2.mk``). Its sign-off
configuration is ``signoff/rumilly_pta_eco2.toml``.

The ECO in four steps
---------------------

1. ``flow/metal_eco.tcl`` reads release 1.2's final database, after ``make eco2-released`` has
   checked its DEF against ``eco/release_1.2_final_def.sha256``. It finds the two changed registers'
   gates by query, takes the nearest free spare of each kind, moves the spares' inputs from their
   tie nets to the logic nets and connects their outputs. It then checks that no cell changed
   master, place or orientation, and strips the wires of every net whose pins changed.
2. ``scripts/metal_eco_def.py hold`` writes a copy of that DEF in which every other routed net is a
   special net with its wires and vias as special wiring. Regular wire ends reach half a width past
   their points and special ones do not, so the copy lengthens each segment by that much; one net,
   read back, gave the same rectangles as the original.
3. ``flow/metal_eco_route.tcl`` routes the changed nets on that copy, on M2 and M3 only.
4. ``scripts/metal_eco_def.py splice`` puts their new wiring into the patched DEF, and
   ``flow/metal_eco_finish.tcl`` reads it, writes the final database, DEF and netlist, and checks
   and times them.

Trials
------

The first two edits failed equivalence and were not kept. Both were run on the development
build folder and took under a minute from edits to timing.

.. list-table::
   :header-rows: 1

   * - trial
     - edit of the read data of ``s_axi_rdata[8]``
     - result
   * - 19.1
     - NOR3 of the address registers' D nets (equal to the register values when a read finishes,
       by the random simulation of ``scripts/eco_cones.py``) and an AO32 as an OR with the old data
     - NOT-EQUIVALENT at ``s_axi_rdata[8]``
   * - 19.2
     - one AO32 of the three inverted index bits, ORed with the old data
     - NOT-EQUIVALENT at ``s_axi_rdata[8]``
   * - 19.3
     - NAND3 of the inverted index bits and OAI22 with the net that marks a response from the core
     - EQUIVALENT

The cause of the first two was the same: bit 8 of the read data is selected by register index in
the ACCEPT state and taken from the core's response in the WAIT state, and a peak store read at
0x400 also has index 0. The index decodes of the released gates are each ORed with the WAIT net;
the third edit takes that net too. The random simulation that found the D nets equal had not hit
the cases in which they differ, and ``scripts/eco_cones.py`` also missed the changed IRQ_STATUS
cone on 16,384 random patterns, because START needs about ten conditions at once. Equivalence is
the check that decides, and the plan no longer rests on either.

Two faults of the routing copy were mended before trial 19.1 routed: a special net may carry no
``NONDEFAULTRULE`` (the clock trunks' rule has the layers' own widths, so it is dropped there), and
the trunk wires' ``TAPER`` keyword is skipped for the same reason. The global router on the copy
reports that no timing is loaded (GRT-0300, GRT-0301), which the step allows.

Run 19
------

Run 19 is the ECO of trial 19.3, made at commit 81e294f and again at 7864077 (the same final DEF
byte for byte), with its views, and signed off by ``make eco2-signoff SIGNOFF_FLAGS=--record`` in
the development build folder at commit 2d225f2, the first with the testbench patch. The plan's
section on release 1.3 and the goals in the configuration were written after trial 19.3 and
committed (fba62fd) before the sign-off; they were not in place before the first layout trials.
The spares taken and the changed nets:

::

    metal_eco: AO32x1 takes spare_25_AO32x1_0, 11.5 um from the farthest of its cells
    metal_eco: NAND3x1 takes spare_25_NAND3x1_0, 9.1 um from the farthest of its cells
    metal_eco: OAI22x1 takes spare_25_OAI22x1_0, 8.4 um from the farthest of its cells
    metal_eco: 3 spares used, 12 nets to route again: _019095_ _019096_ _028652_ _043008_ _046331_
        _046334_ eco2_id_data eco2_irq_hold eco2_not_index_0 net2281 spare_25_tie_hi spare_25_tie_lo
    metal_eco_def: 67944 nets held as special wiring, 12 left to route

The router finished in under a second with no violation, on 125 um of global route, and
``check_drc`` on the final database found none. The layer comparison against release 1.2's DEF
(``make eco2-layers``):

::

    cells: 0 added (0 of them fillers), 0 removed (0 fillers), 0 moved or resized
    M1       changed      31 gone    33 new, on 13 nets
    M2       changed      65 gone   173 new, on 13 nets
    M3       changed      28 gone    57 new, on 12 nets
    M4       changed       3 gone     0 new, on 2 nets
    M5, M6, M7 and VIA45, VIA56, VIA67 unchanged
    VIA12    changed      31 gone    33 new, on 13 nets
    VIA23    changed      22 gone    93 new, on 12 nets
    VIA34    changed       5 gone     0 new, on 2 nets

The sign-off command:

.. code-block:: text

    SIGNOFF PASS rumilly_pta_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       16 of 16 items passed
            base_layers, ports, pins, pin_order, outline, clock_tree, layer M5 to M9, V4 to V8: 0 changes
    PASS  goals        9 of 9 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13

The record check is not applicable to a configuration's first recorded run; this one wrote release
1.3's 16 rows of ``runs/signoff.csv``. Release 1.2 against release 1.3, from the two reports:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 17)
     - goal
     - release 1.3 (run 19)
   * - setup slack, func at SS / FF
     - +24.8 / +103.3 ps
     - at least +18.8 ps at SS
     - +24.8 / +103.3 ps
   * - hold slack, func and shift at FF
     - +7.3 ps
     - at least +5.5 ps
     - +7.3 ps
   * - cells added, removed, moved, resized
     - (a new layout)
     - 0 each
     - 0 each
   * - nets rerouted
     - (a new layout)
     - at most 13
     - 13
   * - core_clk skew at SS
     - 78.3 ps
     - 80 ps (specification)
     - 78.3 ps
   * - workload power
     - 83.96 mW
     - (release 1.2's goal, 82.0 mW, not judged again)
     - 83.96 mW
   * - cell area
     - 10,014.8 um2
     - (release 1.2's goal, 10,000 um2, not judged again)
     - 10,014.8 um2
   * - static IR drop
     - 0.61%
     - 3% (specification)
     - 0.61%
   * - wire length, vias
     - 457,452 um, 705,368
     -
     - 457,540 um, 705,436
   * - mutants, all / control
     - 96.7% / 90%
     - 85% / 70% (specification)
     - 96.7% / 90%

Slack through each changed net before and after, with each layout's sign-off parasitics
(``make eco2-changed-slacks``, worst path through the net, in ps; the tie nets are untimed):

.. list-table::
   :header-rows: 1

   * - net
     - setup at SS, 1.2
     - setup at SS, 1.3
     - hold at FF, 1.2
     - hold at FF, 1.3
   * - ``_046331_`` (~(start OR reset))
     - 211.1
     - 183.0
     - 56.5
     - 62.9
   * - ``_046334_`` (~clear)
     - 526.2
     - 477.7
     - 17.9
     - 37.2
   * - ``eco2_irq_hold`` (new)
     -
     - 183.0
     -
     - 37.2
   * - ``_043008_`` (inverted old read data)
     - 473.2
     - 440.1
     - 43.3
     - 56.2
   * - ``eco2_not_index_0`` (new)
     -
     - 1,427.4
     -
     - 108.0
   * - ``eco2_id_data`` (new)
     -
     - 440.1
     -
     - 56.2
   * - ``_019095_``, ``_019096_``, ``_028652_`` (inverted index bits)
     - 1,228.3 to 1,357.4
     - 1,202.2 to 1,319.0
     - 99.5 to 142.9
     - 108.0 to 131.2
   * - ``net2281`` (response from the core)
     - 1,165.3
     - 1,139.6
     - 114.7
     - 125.2
   * - ``_043009_`` (old read data, removed)
     - 473.2
     -
     - 43.3
     -

The worst path through ``~(start OR reset)`` is the page registers' enable; it lost 28 ps to the
new load and keeps 183 ps. IRQ_STATUS's next state now takes the START cone and has 183 ps. The
block's worst paths are elsewhere and did not move.

The project's own checks on the same layout all passed: ``core_clk`` insertion 286.8 ps and skew
76.7 ps at SS (no common-path credit), lane insertion 155.2 to 159.0 ps, every lane inside its
window at SS and FF (setup 77.7 ps and hold 73.8 ps at least at SS), the SLVT share, all 16 chains
shifting, every control output known after reset on the 0x03 RTL and both netlists, the abstract,
and the floorplan, M7 and scan targets on the final DEF. The final netlist with the 825 unused
spares taken out of a copy and the three used ones kept was proved EQUIVALENT to the 0x03 RTL. The
spare check passed 16 of 16 on the spares left and listed the three used; release 1.1's change,
which revision 0x03 carries in logic, is no longer judged there, and from what is left it would now
be short of one OAI22 at ``acquisition_end``, one NAND3 and one AO32 at ``s_axi_rdata[9]`` and one
NOR3 at ``s_axi_rdata[8]``. The view comparison passed (LEF and all 349 pins equal, the same arcs;
the largest change is the setup constraint of ``est_ready``, up 32.2 ps at SS).

In the first pass of ``make eco2-check-own-bad`` four of the five bad inputs were rejected and the
fifth, release 1.1's DEF in place of release 1.2's, stopped on a quote in its expected message; the
sub-make also rebuilt release 1.1's ECO, whose inputs had changed with the ECO tools' make include,
and gave its DEF again byte for byte. With the message fixed and release 1.1's DEF taken as made,
all five were rejected:

::

    pass  spares_used_free rejects its bad input
    pass  spares_wired_output_after_eco rejects its bad input
    pass  drop_spares_keep rejects its bad input
    pass  compare_views_after_eco rejects its bad input
    pass  released_1_2 rejects its bad input

Run 20
------

Run 20 is ``make signoff`` from an empty build folder in a clone at commit 1f2bc79, before release
1.3 existed, started at the beginning of this work so that the three earlier releases were rebuilt
from nothing. It took 2 h 16 min. Each final DEF equalled its recorded checksum, release 1.2's
(ee920d65...) included, which is the database that the ECO starts from. The verdicts were SIGNOFF
PASS for releases 1.0 (28 passed) and 1.1 (29 passed) and SIGNOFF OPEN for release 1.2 (28 passed,
the goals open), and the own checks and all 17 bad inputs of the three passed.

Run 21
------

Run 21 is ``make release`` from an empty build folder in a clone at commit 9590110: every layout
from synthesis, and the sign-off of releases 1.0, 1.1, 1.2 and 1.3 in that order, with the release
bars on every configuration with nothing pending (1.0, 1.1 and 1.3) and release 1.2 judged without
them. Its four layouts were each equal byte for byte to their recorded checksums: release 1.0's
(99c32a1b...), 1.1's (afc46217...), 1.2's (ee920d65...) and release 1.3's, which run 19 made
(4476f87b..., now in ``eco/release_1.3_final_def.sha256``). Releases 1.0 and 1.1 passed under the
release bars (SIGNOFF PASS, 28 and 29 checks passed). The run then failed on two faults of the make
rules, not of the design: the note that a release run prints for release 1.2 held a comma, which
make took as an argument break, so the shell stopped before release 1.2's sign-off started; and
release 1.3's sign-off needs its synthesis (``files.synth`` and the equivalence step), which no rule
built in an empty folder, so every check failed to start (SIGNOFF FAIL with 0 passed, and the own
checks that read its parasitics failed after it). Both rules were fixed at commit 3149a94, and the
two sign-offs were started again in the same build folder, release 1.3's under the release bars
first, then release 1.2's without them. Release 1.3 gave SIGNOFF PASS under the release bars (29
passed), its equivalence step EQUIVALENT, its spare check 16 of 16, and its five bad inputs were
rejected. Its own table of changed-net slacks could not run there, because it reads release 1.2's
sign-off parasitics, which ``make signoff`` makes first but this rerun had not yet made; it failed,
as a check that cannot run must. Release 1.2's sign-off followed: SIGNOFF OPEN (28 passed, the
two goals open), with its own checks, spare and hold buffer checks, view comparison and seven bad
inputs passed. ``make eco2-changed-slacks`` then ran in the same folder and gave run 19's table
exactly. Every verdict of run 21 thus matches the README; only the order of the last two
sign-offs and the rerun after the rule fixes differ from one piece of ``make release``.

Not checked
-----------

The ECO routes its nets on a copy in which the other nets are special wiring, so the router keeps
only the ordinary spacing to them; the clock trunks' double-spacing rule on M5 and M6 is not
enforced against the new wires, which stay on M2 and M3. No spare flop was used, so no clock
connection of a spare was made or timed. The SRAM paths, DRC windows, LVS and antenna limits are as
in the earlier releases.
