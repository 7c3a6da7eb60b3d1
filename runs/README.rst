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
     - RUN5_COMMIT
     - ECO, stopped at extraction
     - RUN5_WNS
     - 0
     - RUN5_HOLD
     - as run 4
     - 7
     - RUN5_AREA
     - RUN5_CELLS

.. toctree::

   run02_capture_pin_short
   run03_unread_address_bits
   run05_eco_pin_shorts
