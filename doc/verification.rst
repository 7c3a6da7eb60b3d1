Verification
============

The block is verified against the design plan and the interface specification at three levels: a
bit-exact reference model, unit benches for the hardest units, and a self-checking top-level
testbench that drives only the ports.

Reference model
---------------

``model/rumilly_model.py`` follows the plan step by step: the window load, each forward and inverse
stage, the pilot multiply, the magnitudes, the ranking with its tie-break, the peak store words and
the record. ``model/gen_vectors.py`` writes the test cases into ``tests/cases/`` (lane words, pilot
words, the 64 expected peak words and the record), and ``model/test_model.py`` checks the model
against a floating-point correlation, checks the skew signs of both I/Q orders, and checks that the
committed cases still match the model. The model also holds the plan's 16-bit bound: a part that
would leave 16 bits raises an error.

.. list-table::
   :header-rows: 1

   * - case
     - what it exercises
   * - ``basic``, ``skew``, ``iqneg``, ``wrap``
     - aligned lanes, both signs of every skew, and the modulo-512 wrap
   * - ``noise``, ``disagree`` and their ``_rot1`` rotations
     - noise and carrier rotation; windows that disagree; a start one period later
   * - ``ties``, ``echoes``
     - equal magnitudes broken by lag, and the top eight of a window all in one insertion list
   * - ``saturate``, ``loud``, ``faint``, ``dead``
     - an over-scaled pilot, full-scale lanes, a noise-only lane and a dead lane, which drive every
       bit of the level field

Top-level testbench
-------------------

``tb/rumilly_pta_tb.sv`` runs in Verilator (as the sign-off command runs it) and in the four-state
simulator. AXI and record-port monitors run in every test: AWREADY equals WREADY, responses are
held until taken, no transfer is accepted in reset, ``est_data`` is stable while it waits, and no
control output is unknown after reset.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - 14 back-to-back acquisitions over every case, records and all 64 peak words against the
       model, the previous page re-read during the engine's writes, ``est_ready`` held low; prints
       ``acquisition_cycles`` and ``butterflies``
   * - ``align`` (two seeds)
     - START swept over the strobe period with lanes skewed by 0 and by 8 ns; peak reads at every
       list merge
   * - ``lanestop``
     - a lane clock stopped through a core reset and restarted before and after START
   * - ``phases``
     - core reset released at each phase of ``axi_clk``, commands at both phases, write-one-to-clear
       while an acquisition ends
   * - ``pilot``
     - pilot load in natural order and read-back, WSTRB, pilot access and START while busy or while
       a record waits
   * - ``registers``
     - every register and region, unmapped and read-only addresses, unaligned addresses
   * - ``errors``
     - missing lane clock and strobe (timeout), misaligned start, ABORT in every phase, the timeout
       boundary
   * - ``core_reset``, ``axi_reset``, ``random_reset``
     - each reset alone at minimum length in every state and at each cycle of a transfer, both
       together from a random start, and an access in the first cycle after

Every acquisition of every run took 11,244 cycles from capture done to record posted.

Coverage and mutants
--------------------

The benches reach 99.6% of the RTL's lines and 99.5% of its branches, and catch 27 of 30 mutants
over all modules and 18 of 20 in control logic (sign-off run 6; run 7, with the align runs' lanes
also split two and two, caught 28 of 30). Five mutants of run 6's draws survive. Each changes
nothing that the ports can show, as the following reasons give.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test can see it
   * - a low key bit stuck at 1 in the compare of one peak list
     - it matters only when a new key exceeds the last entry by 1 to 8, which needs an equal
       magnitude with a smaller lag arriving later; each list receives its lags in rising order
   * - the XI strobe toggle inverted
     - only the toggle's value after reset changes, and the core acts on changes; the one extra
       change comes before the lane counts as running
   * - one stage of the YI reset synchronizer stuck released
     - the lane leaves reset one lane cycle earlier, which no port shows
   * - the done logic taken as if a write were under way
     - it needs the address at 127 while writing is off, which only happens right after arm falls,
       where the arm branch has priority
   * - the estimator's lane-valid flag not reset
     - ``compute`` is cleared by the same reset, and the one extra pulse only reloads record bits that
       the next record overwrites before anything is posted

Unit benches
------------

``make unit`` runs the unit benches of the FFT engine (every bank word and output against the
model at one and two butterflies), of peak search and the estimator (random, tied and extreme
values within the transform's bound, back-to-back windows, resets in mid-merge), and of lane
capture, control and the AXI registers (alignment over the strobe period, a stopped lane clock,
AXI error cases). Each runs in Verilator and in the four-state simulator.
