Layout runs
===========

Each row is one run of the flow on the commit named, at SS for setup and at SS and FF for hold, in
mode ``func`` unless the column says otherwise. Slack before the clock tree is with ideal clocks.
Cells are placed cells without taps, fill and decap; area is their area in um2. The records below
the table explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS ps
     - TNS ps
     - hold WNS ps (SS / FF)
     - overflow
     - DRC
     - area um2
     - cells
   * - 1
     - RTL before d91d9a8
     - placement
     - +2.6 (ideal)
     - 0
     - not timed
     - not run
     - not run
     - 9,675
     - 61,437
   * - 2
     - RTL before d91d9a8
     - detailed route, stopped at extraction
     - +21.6 (global route)
     - 0
     - +23.5 / +7.7; shift FF +2.2
     - 15 tracks on 14 edges
     - 3
     - 10,329
     - about 63,000
   * - 3
     - 65d0afa
     - clock tree, stopped at its checks
     - +25.3
     - 0
     - +11.7 / +5.4
     - not run
     - not run
     - 10,206
     - about 63,000
   * - 4
     - d20ef1c
     - detailed route
     - +29.2
     - 0
     - +21.8 / +8.5; shift -9.2 / -9.4
     - 19 tracks on 19 edges
     - 0
     - 10,357
     - 60,748 at placement
   * - 5
     - d20ef1c
     - ECO, stopped at extraction
     - +29.1
     - 0
     - +29.3 / +12.4; shift -9.2 / -9.4
     - as run 4
     - 7
     - 10,427
     - 69,000
   * - 6
     - 91b5396
     - sign-off, SIGNOFF PASS
     - +36.9
     - 0
     - +31.4 / +11.5; shift +28.0 / +7.6
     - 10 to 19 edges, all with free tracks
     - 0
     - 10,345
     - 68,610
   * - 7
     - 6c4bec1
     - ``make signoff`` from an empty build folder, SIGNOFF PASS
     - +36.9
     - 0
     - as run 6
     - as run 6
     - 0
     - 10,345
     - 68,610
   * - 8
     - 0d7130e
     - GDS, sign-off timing and power only
     - +25.7
     - 0
     - +29.5 / +11.5; shift +29.5 / +6.4
     - 25 tracks on 24 edges, none short
     - not run
     - 10,382
     - 68,957
   * - 9
     - 0d7130e with 77e9212, 0069346 and 84d05db
     - GDS, sign-off timing and power only
     - +25.7
     - 0
     - +22.8 / +5.0; shift +22.8 / +5.0
     - 12 tracks on 12 edges, none short
     - not run
     - 9,997
     - 63,902
   * - 10
     - 1f7eded
     - GDS, sign-off without the function checks
     - +35.9
     - 0
     - +22.1 / +5.5; shift +25.9 / +5.5
     - 13 tracks on 13 edges, none short
     - 0
     - 10,000
     - 63,638
   * - 11
     - bec7d60
     - flow from an empty build folder, then sign-off with ``--record``: SIGNOFF PASS
     - +35.9
     - 0
     - +22.1 / +5.5; shift +25.9 / +5.5
     - 13 tracks on 13 edges, none short
     - 0
     - 10,000
     - 63,638
   * - 12
     - 6cb672e
     - ``make release`` from an empty build folder, SIGNOFF PASS under the release bars
     - +35.9
     - 0
     - +22.1 / +5.5; shift +25.9 / +5.5
     - 13 tracks on 13 edges, none short
     - 0
     - 10,000
     - 63,638
   * - 13
     - a1aa2d6 to 544a36d
     - revision 0x02: functional ECO on run 12's database, sign-off without the function checks
     - +35.7
     - 0
     - +22.1 / +5.5; shift +25.9 / +5.5
     - no global route (incremental routing of 75 nets)
     - 0
     - 10,001
     - 63,643
   * - 14
     - d8010d6
     - revision 0x02: sign-off with ``--record`` on run 13's layout, SIGNOFF PASS
     - +35.7
     - 0
     - +22.1 / +5.5; shift +25.9 / +5.5
     - as run 13
     - 0
     - 10,001
     - 63,643
   * - 15
     - 7596fce
     - ``make release`` from an empty build folder, both revisions, SIGNOFF PASS under the release
       bars for each
     - +35.9 (1.0), +35.7 (0x02)
     - 0
     - +22.1 / +5.5; shift +25.9 / +5.5
     - 13 tracks on 13 edges, none short (1.0)
     - 0
     - 10,000 / 10,001
     - 63,638 / 63,643
   * - 16
     - 5fd6545 to 7c3952e
     - release 1.2: seven trials of the respin, synthesis to GDS, sign-off in part (``runs/respin.rst``)
     - +24.8 to +33.8
     - 0
     - +4.3 to +8.3 at FF
     - not compared
     - 0 where checked
     - 10,015 to 10,029 where measured
     - about 63,900
   * - 17
     - 7c3952e (flow), 1e30f08 (record)
     - release 1.2: the respin from synthesis to GDS, sign-off with ``--record``, SIGNOFF OPEN with
       the power and cell area goals pending
     - +24.8
     - 0
     - +29.2 / +7.3; shift +24.0 / +7.3
     - 5 tracks on 5 edges, none short
     - 0
     - 10,015
     - 63,873
   * - 18
     - 454fea0
     - releases 1.0 and 1.1 rebuilt byte for byte at the final flow, the sign-off command on each:
       SIGNOFF PASS (29 and 30 checks passed, record 18 of 18 for 1.1), own checks passed
     - +35.9 / +35.7
     - 0
     - +22.1 / +5.5; shift +25.9 / +5.5
     - as run 15
     - 0
     - 10,000 / 10,001
     - 63,638 / 63,643
   * - 19
     - 81e294f (ECO), 2d225f2 (record)
     - release 1.3: metal-only ECO of revision 0x03 on release 1.2 from three spares, 13 nets
       rerouted on M1 to M4, sign-off with ``--record``: SIGNOFF PASS, goals 9 of 9
     - +24.8
     - 0
     - +29.2 / +7.3; shift +24.0 / +7.3
     - none on the 12 routed nets
     - 0
     - 10,015
     - 63,873
   * - 20
     - 1f2bc79
     - ``make signoff`` from an empty build folder, releases 1.0 to 1.2: each final DEF equal to its
       checksum; SIGNOFF PASS, PASS, OPEN (goals); own checks and 17 bad inputs passed
     - as runs 15 and 17
     - 0
     - as runs 15 and 17
     - as runs 15 and 17
     - 0
     - as runs 15 and 17
     - as runs 15 and 17
   * - 21
     - 9590110, 3149a94 (rules)
     - ``make release`` from an empty build folder, all four releases: every final DEF equal to its
       checksum; 1.0 and 1.1 SIGNOFF PASS under the release bars; 1.2 and 1.3 stopped on two make
       rule faults, fixed, and their sign-offs started again in the same folder: 1.3 SIGNOFF PASS
       under the release bars, 1.2 SIGNOFF OPEN (goals), own checks passed
     - as runs 15, 17 and 19
     - 0
     - as runs 15, 17 and 19
     - as runs 15, 17 and 19
     - 0
     - as runs 15, 17 and 19
     - as runs 15, 17 and 19
   * - 22.1 to 22.8
     - 747ff7f (gated RTL), trial settings
     - eight trials of release 1.4 to GDS, each in a folder of its own (``gated``)
     - +19.2 to +22.8 (flow)
     - 0
     - flow only; 22.1 at sign-off: hold buffers 2,157 / 992 on the bank write data
     - not judged
     - not run
     - 9,460 (22.1)
     - about 59,000
   * - 22
     - 3084bf8
     - sign-off, stopped: frozen failed on the outline and 347 pins (the core sized from the gated cells)
     - as trial 22.6
     - 0
     - as trial 22.6
     - as trial 22.6
     - not run
     - as trial 22.6
     - as trial 22.6
   * - 23
     - d7662c1
     - sign-off, SIGNOFF FAIL: the hold goal (+5.1 ps at FF against +5.5)
     - +28.6
     - 0
     - +5.1 at FF (sign-off)
     - none left
     - 0
     - 9,468
     - about 60,000
   * - 24
     - 0d7cabc, signed off at 3117503
     - sign-off, SIGNOFF PASS; own hold buffer limits missed (2,366 / 1,120)
     - +29.0
     - 0
     - +21.5 / +6.4
     - none left
     - 0
     - 9,498
     - 59,975
   * - 25
     - 3117503
     - ``make release`` from an empty build folder: all five final DEFs equal to their checksums;
       releases 1.0, 1.1 and 1.3 SIGNOFF PASS under the release bars, 1.2 SIGNOFF OPEN (goals); 1.4 not finished (``gated``)
     - as runs 12, 15, 17, 19 and 24
     - 0
     - as runs 12, 15, 17, 19 and 24
     - as runs 12, 15, 17, 19 and 24
     - 0
     - as runs 12, 15, 17, 19 and 24
     - as runs 12, 15, 17, 19 and 24
   * - 26
     - cafd7cf
     - ``make release`` from an empty build folder: all five final DEFs equal to their checksums;
       releases 1.0, 1.1, 1.3 and 1.4 SIGNOFF PASS under the release bars, 1.2 SIGNOFF OPEN (goals);
       release 1.4's floorplan check failed (bank polarization by logic depth) (``gated``)
     - as runs 12, 15, 17, 19 and 24
     - 0
     - as runs 12, 15, 17, 19 and 24
     - as runs 12, 15, 17, 19 and 24
     - 0
     - as runs 12, 15, 17, 19 and 24
     - as runs 12, 15, 17, 19 and 24
   * - 26.1
     - bb523ed
     - release 1.4's sign-off and own checks again in run 26's folder, under the release bars:
       SIGNOFF PASS; every own check passed, the hold buffer limits open (pending) (``gated``)
     - +29.0
     - 0
     - +21.5 / +6.4
     - none left
     - 0
     - 9,498
     - 59,975
   * - 27
     - 5a7bdda
     - ``make release`` from an empty build folder, passed in one piece (3 h 35 min): all five
       final DEFs equal to their checksums; releases 1.0, 1.1, 1.3 and 1.4 SIGNOFF PASS under the
       release bars, 1.2 SIGNOFF OPEN (goals); every own check passed, 31 bad inputs rejected,
       release 1.4's hold buffer limits open (pending) (``gated``)
     - as runs 12, 15, 17, 19 and 24
     - 0
     - as runs 12, 15, 17, 19 and 24
     - as runs 12, 15, 17, 19 and 24
     - 0
     - as runs 12, 15, 17, 19 and 24
     - as runs 12, 15, 17, 19 and 24
   * - 27.1
     - 9c5e8d7
     - release 1.4's sign-off and own checks in run 27's folder with the levels run's six cases,
       under the release bars: SIGNOFF PASS; every own check passed, the hold buffer limits open
       (pending) (``gated``)
     - +29.0
     - 0
     - +21.5 / +6.4
     - none left
     - 0
     - 9,498
     - 59,975
   * - 28.1
     - 3d0673f (RTL before the window change)
     - release 1.5 to the tree stage at 800 ps: the FFT datapath gates not moved (a tap overshot);
       1,985 hold buffers at the tree stage, 1,468 on the bank write data (``fast``)
     - -5.3 (placement), +6.7 (tree stage, flow)
     - -10 (placement)
     - flow only
     - not run
     - not run
     - not judged
     - about 60,000
   * - 28.2
     - 3d0673f with bank launch leaves padded past the tree's latest register
     - release 1.5 to the tree stage: skew 70.0 ps at the tree stage, 2,577 hold buffers (``fast``)
     - +20.8 (tree stage, flow)
     - 0
     - flow only
     - not run
     - not run
     - not judged
     - about 60,000
   * - 28
     - RTL at 286b1cc, flow at afa44e6, signed off at d206cdc
     - release 1.5 to GDS and sign-off at 800 ps: SIGNOFF PASS, goals 4 of 4; hold buffers
       1,556 / 345 (``fast``)
     - +27.3
     - 0
     - +9.1 at FF (sign-off)
     - none left
     - 0
     - 9,616
     - 60,703
   * - 29
     - d206cdc with 45b2f3e's flow, in a clone
     - as run 28 with the core_clk port buffer beside its pin: models within 2.0 ps; sign-off
       stopped at frozen, whose reference DEF was not in the clone (``fast``)
     - +28.7
     - 0
     - +8.8 at FF (sign-off)
     - none left
     - 0
     - 9,600
     - 60,587
   * - 29.1
     - 48fd208
     - run 29 rebuilt from the committed files to its checksum (af834db5...), ``make fast-signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF PASS, goals 4 of 4; own checks passed but the spare
       check's release 1.1 item (pending) (``fast``)
     - +28.7
     - 0
     - +8.8 at FF (sign-off)
     - none left
     - 0
     - 9,600
     - 60,587
   * - 29.2
     - 48fd208
     - run 29.1's layout signed off under the release bars (``--release``, its own output folder):
       SIGNOFF PASS, 30 checks, every figure equal to ``signoff.csv`` (``fast``)
     - +28.7
     - 0
     - +8.8 at FF (sign-off)
     - none left
     - 0
     - 9,600
     - 60,587
   * - 30
     - 48fd208
     - every release's layout and ECO rebuilt from an empty folder in a clone: all six final DEFs
       equal to their checksums; no sign-off (``fast``)
     - as runs 12, 15, 17, 19, 24 and 29.1
     - 0
     - as runs 12, 15, 17, 19, 24 and 29.1
     - as runs 12, 15, 17, 19, 24 and 29.1
     - 0
     - as runs 12, 15, 17, 19, 24 and 29.1
     - as runs 12, 15, 17, 19, 24 and 29.1
   * - 31
     - 160b581
     - ``make release`` from an empty build folder, passed in one piece (4 h 32 min): all six
       final DEFs equal to their checksums; releases 1.0, 1.1, 1.3, 1.4 and 1.5 SIGNOFF PASS under
       the release bars, 1.2 SIGNOFF OPEN (goals); every record check equal to ``signoff.csv``;
       every own check passed, 44 bad inputs rejected, release 1.4's hold buffer limits and
       release 1.5's spare item open (pending) (``fast``)
     - as runs 12, 15, 17, 19, 24 and 29.1
     - 0
     - as runs 12, 15, 17, 19, 24 and 29.1
     - as runs 12, 15, 17, 19, 24 and 29.1
     - 0
     - as runs 12, 15, 17, 19, 24 and 29.1
     - as runs 12, 15, 17, 19, 24 and 29.1

Runs 1 to 5 were judged by the flow's own timing reports; run 6 by the sign-off command, whose
extraction and one-corner sessions give slightly different figures from the flow's (for example
+36.9 ps of setup slack against the flow's +25.2 ps).

Runs 8 to 10 took the balanced scan chains (``scan_chains``) and the hold repairs by endpoint
class (``hold_classes``) through the whole flow, each in a build folder of its own. Run 11 is the
whole flow and sign-off at the commit that holds both, and run 12 repeats it under the release
bars (``run11_release``). Runs 13 to 15 take revision 0x02 as a functional ECO on run 12's routed
database (``eco1``). Runs 19 to 21 take revision 0x03 as a metal-only ECO on release 1.2 and
rebuild every release from an empty folder (``eco2``). Trials 22.1 to 22.8 and runs 22 to 24 lay out
release 1.4, revision 0x03 with clock gates (``gated``). Trials 28.1 and 28.2 and runs 28 to 30 lay
out release 1.5, the 20 GBd grade (``fast``). Overflow is the global router's figure after its repair, with free tracks
at every edge.

.. toctree::

   sizing
   run02_capture_pin_short
   run03_unread_address_bits
   run05_eco_pin_shorts
   run06_signoff
   handoff_views
   hold_classes
   scan_chains
   run11_release
   eco1
   respin
   gated
   eco2
   fast
