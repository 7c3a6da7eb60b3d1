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
simulator. It drives and reads the ports alone, because the sign-off command also runs it on the
synthesized and final netlists and on mutated designs, none of which keeps the RTL's internal
names. AXI and record-port monitors run in every test: AWREADY equals WREADY, responses are held
until taken, no transfer is accepted in reset, ``est_data`` is stable while it waits, and no
control output is unknown after reset.

Where the design plan fixes a signal that no port shows, the project's bench scripts bind a check
into the RTL (``tb/rumilly_rtl_checks.sv``), as follows.

- Every domain's synchronized reset is asserted two to three of its clock edges after the reset
  pin falls and released four to five edges after it rises. A lane whose clock was stopped through
  the low time may start its reset only when the clock returns, but must still be in reset on the
  third edge.
- A lane reset clears the strobe, heartbeat and start toggles.

Every run prints how many releases and lane reset edges these checks judged, or that they were not
compiled in. The sign-off command never compiles them, since its netlist and mutant runs have no
internal names to bind to, so what they catch does not count among its mutants.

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
   * - ``core_reset``
     - the core reset alone at minimum length while idle, in each step of an acquisition, just
       before the record, with a record waiting and at each cycle of a transfer, with an access in
       the first cycle after; then each lane's release, from the first strobe it takes (see below)
   * - ``axi_reset``, ``random_reset``
     - the AXI reset alone in the same way, and both resets together from a random start

Every acquisition of every run took 11,244 cycles from capture done to record posted.

Lane release
------------

A lane domain leaves reset on the fourth rising edge of its clock after ``core_rst_n`` rises (the
fifth only when the pin meets an edge). No port shows that edge directly, but the running rule
does: the lane flips its heartbeat 8 and 16 lane cycles after its release, and control takes strobe
events from it only from 7 core cycles after it sees the second flip. A strobe toggle flips two lane
edges after its strobe cycle and crosses through the same kind of synchronizer, so a strobe cycle on
edge 18 + n after the pin rises is seen n core cycles after that second flip.

The last part of the ``core_reset`` run restarts the lane clocks with their rising edges half a
core cycle from those of ``core_clk``, so that no edge meets the reset pin or a core edge, releases
a core reset and writes START at once. Each lane's first strobe is then placed at its own n, where
n = 8 leaves room for a release on the fifth edge.

.. list-table::
   :header-rows: 1

   * - acquisition
     - first strobes
     - start
   * - 1
     - every lane at n = 8
     - on the strobe after the first set
   * - 2 to 5
     - one lane (XI, XQ, YI, YQ in turn) at n = 6, the others at 8
     - one pilot period later

In a lane released one edge early every flip comes a cycle sooner, so control sees its strobe at
n = 7, takes it, and the capture starts a period early, which the timing of ``est_valid``, the
record and the peaks all show. The check is exact: with the lane under test at n = 7 the design
takes its strobe and the run fails. The run also passes on the synthesized and final netlists of
run 7, from three random starts and from all ones (sign-off gatesim at commit 0662549).

Coverage and mutants
--------------------

The benches reach 99.6% of the RTL's lines (1,055 of 1,059) and 99.5% of its branches (597 of
600), and catch 29 of 30 mutants over all modules and 18 of 20 in control logic (sign-off function
checks at commit f408eb9, ``--only bench,coverage,mutants``). That run drew the same mutants as
runs 6 and 7.

Two of the five mutants that survived run 6 are caught now, both by the ``core_reset`` run:

- lane YI's reset synchronizer with its first release stage stuck released, by the lane release
  check above;
- lane XI's strobe toggle inverted. It was taken to change only the toggle's value after reset,
  but the mutant inverts the register for every reader, its own hold path included, so the toggle
  flips in every lane cycle without a strobe and XI always looks live. The ``align`` runs catch it
  as well, since their lanes are also split two and two.

The other three survive because they are equivalent at the ports: no input sequence makes an output
differ, for the following reasons.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test can see it
   * - bit 3 of rank 7's key read as 1 in the compare of list 0 of polarization Y
     - The compare changes only when a new key exceeds rank 7's key by 1 to 8. A key is {m, ~lag},
       so that needs equal m and a smaller lag arriving later, or m greater by one and a lag at
       least 504 greater. Each list receives its lags in rising order, and they span 254 at most
       (list 0 takes the even lags 0 to 254), so neither can happen. A cleared rank 7 (key 0)
       would need m = 0 at a lag of 503 or more.
   * - lane XQ's done logic taken as if a write were under way
     - Done would rise with the write address at 127 while writing is off and arm is seen. The
       last write also wraps the address to 0, so the address is 127 with writing off only in the
       lane cycle after arm was not seen or the lane was in reset. Arm cannot be seen in that
       cycle: a lane reset clears the arm synchronizer, and control keeps arm low for more than
       ten core cycles between acquisitions.
   * - the estimator's lane-valid flag without its reset
     - ``compute`` is cleared by the same reset on the same edge, so the flag differs only in the
       first cycle of a reset, where it reloads bits [47:0] of the estimator's record. Those bits
       leave only with a posted record, which needs ``record_valid``, held low by the reset, and
       every record posted later has reloaded them from its own compute first.

``tests/cases/mutants/`` keeps these five as patches on the RTL, each with the verdict that the
bench must give, and ``tests/run_mutant_cases.sh`` runs the bench on a patched copy of ``rtl/``
for each (``BENCH_DIR`` places the copies). The five are run with the RTL checks left out, as the
sign-off command runs them, and the patch of the peak list changes every list, not only the drawn
one. Two more cases are for the RTL checks, with which they run: lane XI's strobe toggle leaving
reset at 1, and the AXI domain's reset synchronizer with its first release stage stuck released.
Without the checks both pass every run, so a draw of either by the sign-off command would survive.

.. list-table::
   :header-rows: 1

   * - case
     - RTL checks
     - bench
   * - ``reset_sync_stage``
     - off
     - fails ``core_reset`` (lane YI short of the running boundary)
   * - ``strobe_toggle``
     - off
     - fails both ``align`` runs
   * - ``capture_done``, ``estimator_valid``, ``peak_list_key``
     - off
     - passes every run
   * - ``strobe_toggle_reset``
     - on
     - fails ``lanestop`` (toggle at 1 after a reset edge)
   * - ``axi_reset_sync_stage``
     - on
     - fails ``axi_reset`` (released on the third edge)

These verdicts are from ``tests/run_mutant_cases.sh`` at commit f408eb9.

Unit benches
------------

``make unit`` runs the unit benches of the FFT engine (every bank word and output against the
model at one and two butterflies), of peak search and the estimator (random, tied and extreme
values within the transform's bound, back-to-back windows, resets in mid-merge), and of lane
capture, control and the AXI registers (alignment over the strobe period, a stopped lane clock,
AXI error cases). Each runs in Verilator and in the four-state simulator.

Revision 0x02
-------------

Revision 0x02 (release 1.1) changes two things that the ports show, as the interface
specification's Revisions section describes: an ABORT that ends a running acquisition sets
IRQ_STATUS[0], and ID[15:8] reads 0x02. It is a functional ECO, so the 1.0 testbench stays as it
is. The revision's testbench changes are kept in ``eco/bench.patch``, which ``make eco-source``
applies to the copy in the build folder together with the RTL patch, and ``make eco-bench`` runs
the patched testbench on the patched RTL. The run list is the same for both revisions, so the new
cases sit in four existing runs.

.. list-table::
   :header-rows: 1

   * - run
     - revision 0x02 cases
   * - every run
     - ID[15:8] = 0x02
   * - ``errors``
     - every ABORT that ends an acquisition expects IRQ_STATUS[0] set and ``irq`` rising one
       ``axi_clk`` cycle after its BVALID; ABORT on locked lanes in alignment, arm wait, capture,
       load, forward transform, pilot multiply and inverse transform, and in the cycle of a
       timeout, of an alignment error (on both ``core_clk`` phases), of capture done and of the
       end of drain; ABORT and START with ABORT from the posting cycle downwards, while a record
       waits and while idle; a lane that never starts (a timeout, not an alignment error)
   * - ``registers``
     - ABORT and START with ABORT while idle, with IRQ_STATUS set and clear; ABORT with
       IRQ_STATUS already set; a clear accepted around the end of a timeout, with the bit left set
       by an ABORT and with the bit cleared before START; a clear right after an ABORT
   * - ``core_reset``
     - ``core_rst_n`` falling in each of ten core cycles around an ABORT
   * - ``axi_reset``
     - ``axi_aresetn`` falling in each of four ``axi_clk`` cycles from the ABORT's accept edge
   * - ``pilot``
     - START while ``est_ready`` takes a waiting record, in the core cycle of the take and one
       cycle later (``eco/bench_mutants.patch``)

Locked lanes
~~~~~~~~~~~~

An ABORT can only meet another end in one core cycle, and with lanes at their own rates that
cycle moves from one acquisition to the next. The ``errors`` run therefore sets every lane clock to
the ``core_clk`` period at a fixed phase and places the first strobe a fixed number of core cycles
after the START handshake. Every event of such an acquisition then falls on the same core cycle,
counted from that handshake, and a write can be placed so that its handshake, and so the core
cycle in which the core takes it, is on any ``axi_clk`` edge. Moving the strobe by one cycle moves
every event by one cycle, which reaches the events that fall between two ``axi_clk`` edges.

The cycles are found at the ports, as follows.

- Capture done: CYCLES counts from it to the edge on which ``est_valid`` rose, so a reference
  acquisition gives it exactly (cycle 188 after the handshake in the runs below).
- Timeout and alignment error: an end decided in cycle n sets IRQ_STATUS on edge n + 2, and
  ``irq`` rises on the first ``axi_clk`` edge at or after n + 3, as for an ABORT. An error whose
  ``irq`` rises on edge m was therefore decided in cycle m - 4 or m - 3. An ABORT taken in m - 4
  must win, and one taken in m - 2 must find the error already set. For the timeout, m is 2,052,
  so the ABORT taken on edge 2,048 meets it.
- End of drain: no port shows it, since the specification gives no latency from compute to the
  record. The run places ABORT from the posting cycle downwards, one ``axi_clk`` cycle at a time and
  on both strobe phases, until one is taken. Each one before must be ignored: the record is posted
  on the same edge as without the ABORT, STATUS.done is set and ``irq`` rises once. The last ABORT
  taken may move by one ``axi_clk`` cycle at most between the two phases.

The patch also binds one more check into the RTL (``tb/rumilly_rtl_checks.sv``). A taken ABORT
must end the acquisition in its own cycle with STATUS.aborted alone, one ``acquisition_end`` pulse,
no ``loader_start`` and no ``estimator_compute``, and one in RECORD must be ignored. The check also
counts the states and the other ends that taken ABORTs met, and the ``errors`` run fails if any of
alignment to drain, the timeout, the alignment error, capture done, the end of drain or the posting
cycle was missed. This covers the end of drain, which the ports cannot tell from the cycle before
it. In the ``make eco-bench`` run below, each coinciding end was met once.

Interrupt rules
~~~~~~~~~~~~~~~

The ``registers`` run holds the strobes off, so every acquisition times out and its end raises
``irq`` on edge 2,052 after the START handshake. An IRQ_STATUS clear is then accepted on the edges
from eight core cycles before that edge to the edge itself, and the core takes it one ``axi_clk``
cycle after its accept edge.

.. list-table::
   :header-rows: 1

   * - clear accepted, core cycles before the end's ``irq`` edge
     - IRQ_STATUS[0] set by an ABORT, START written without a clear
     - IRQ_STATUS[0] cleared before START
   * - 8, 6
     - bit set, ``irq`` rises again on the end's edge
     -
   * - 4
     - bit set or clear, no new ``irq`` edge
     - bit set, ``irq`` rises on the end's edge
   * - 2
     - bit clear, the end raises no ``irq`` (the lost end of the Interrupt section)
     - bit set, ``irq`` rises on the end's edge
   * - 0, and 2 after the edge
     - bit clear, no new ``irq`` edge (0 only)
     - bit clear after ``irq`` rose on the end's edge

At four cycles the end falls in the core cycle of the take or the one before it, which depends on
a ``core_clk`` phase that no port shows, so either result is accepted there. The right-hand
column is the software rule: with the bit cleared before START, every end raises ``irq``. The
clear right after an ABORT is driven on the pins: the slave accepts it two ``axi_clk`` cycles after
the ABORT's BVALID, ``irq`` rises one cycle after that BVALID and falls two cycles after the
clear's accept edge, and IRQ_STATUS then reads 0.

Resets around an ABORT
~~~~~~~~~~~~~~~~~~~~~~

A domain's synchronized reset is asserted on the second or third edge after its pin falls. The
``core_reset`` and ``axi_reset`` runs drop the pin in each cycle around the ABORT, derive the
outcome from either assertion edge and require that one of the two explains every round, since the
pin always falls at the same point of the cycle. For the core reset the response must be SLVERR
exactly when the reset was asserted in the core cycle before BVALID, and ``irq`` must rise one
``axi_clk`` cycle after BVALID only when the reset clears IRQ_STATUS after that edge, then fall on
the first ``axi_clk`` edge after the clear. For the AXI reset, an ABORT whose accept edge meets the
assertion never reaches the core and the acquisition ends in its timeout, while a later assertion
lets the core take it. Either end sets IRQ_STATUS, and ``irq`` stays low until IRQ_ENABLE is
written again.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - what was run
     - result
   * - ``make eco-bench``, all 11 runs on the patched RTL
     - all pass, 22.6 s of run time in all
   * - unit bench of control, patched RTL and unit bench, Verilator and four-state simulator
     - all 8 tests pass in each
   * - sign-off function checks on the patched copy (``--only lock,design,bench,coverage,mutants``)
     - all five pass; 20.9 s of simulation, lines 99.6% (1,056 of 1,060), branches 99.5% (597 of
       600), mutants 29 of 30 over all modules and 18 of 20 in control logic
   * - patched testbench on the 1.0 RTL, runs ``errors``, ``registers``, ``core_reset``,
       ``axi_reset``
     - all four fail: ID, IRQ_STATUS and ``irq`` after every ABORT that ends an acquisition, the
       lost-end table, the clear after an ABORT, the reset rounds with IRQ_STATUS set, and the RTL
       check of the ABORT end
   * - unit bench of control on the 1.0 RTL
     - ``map``, ``phases`` (ID) and ``align`` (IRQ_STATUS after ABORT) fail

The mutants of the patched RTL are the draw of the 1.0 runs on the same expressions, and the
survivors are the same three, with the arguments given above: bit 3 of rank 7's key in list 0 of
polarization Y, lane XQ's done logic, and the estimator's lane-valid flag without its reset.

A second draw (``--seed 2``, mutants only) caught 25 of 30 over all modules on the patched copy,
below the bar of 26, and 19 of 20 in control logic. The same draw on release 1.0 caught 24 and 19.
The one that the patch adds is alignment judged before all four lanes have started, caught by the
lane that never starts. The other six survive in both releases and lie outside the logic that
revision 0x02 changes. One of them is caught now, and the other five cannot be seen at the ports,
as described under Survivors of the second draw below.

Some checks give the same outcome in both revisions (the software rule, ABORT while idle or while
a record waits, the priority of a taken ABORT over the other ends, the response rules around a
reset, a lane that never starts). Each was seen to fail on a copy of the revision 0x02 RTL with one
change.

.. list-table::
   :header-rows: 1

   * - change to the RTL
     - failing check
   * - a clear that ignores the IRQ_STATUS value at its accept edge
     - ``registers``, bit cleared before START
   * - the timeout, the alignment error or capture done ahead of ABORT
     - ``errors``, the ABORT in that cycle does not end the acquisition
   * - the end of drain ahead of ABORT
     - ``errors``, only with the RTL checks (the ports cannot show it)
   * - ABORT taken in every state
     - ``errors`` and ``registers``, ABORT while idle, while a record waits and in RECORD; unit
       bench ``map``, IRQ_STATUS after ABORT while idle
   * - START clearing IRQ_STATUS; an end that toggles IRQ_STATUS
     - ``registers``, ABORT with the bit set and START without a clear
   * - OKAY instead of SLVERR when the core enters reset during a transfer
     - ``core_reset``, the rounds around an ABORT
   * - the slave's request not cleared by its own reset
     - ``axi_reset``, the rounds around an ABORT
   * - alignment judged before all four lanes have started
     - ``errors``, a lane that never starts

Survivors of the second draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/bench_mutants.patch`` is applied after ``eco/bench.patch`` and adds two acquisitions to the
end of the ``pilot`` run. Each ends with its record held by ``est_ready`` low, and START is then
written while the bench raises ``est_ready`` for a single core cycle. The core takes the write in
the core cycle that begins one ``axi_clk`` cycle after the accept edge, which ends on the third core
edge after it. With ``est_ready`` high in that cycle the record is taken in the cycle of the take,
so START must be accepted (an ABORT then ends the acquisition). With ``est_ready`` high one cycle
later the record still waits, and START must give SLVERR and leave STATUS.done set. The second case
pins the cycle, because a pulse one cycle early is accepted by both designs. The mutant that leaves
``est_ready`` out of the record-waiting flag refuses the first START and fails the run:

.. code-block:: text

   BENCH FAIL at 60189.637 ns: START with est_ready on edge 3 after its accept edge gave SLVERR, expected OKAY

With the patch, ``make eco-bench`` passes all 11 runs (24.6 s of run time in all), and the second
draw catches 26 of 30 over all modules, the bar, and 19 of 20 in control logic.

Read literally, the interface specification's definition of STATUS.record_waiting (``est_valid``
high and the record not yet taken) also fits the mutant. Its contention table gives the outcome
that the check follows: a START taken in the cycle in which ``est_ready`` takes the waiting record
is accepted, since the record counts as taken in that cycle.

The other five change no port in any legal input sequence, or only one whose value the
specification leaves free.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test can see it
   * - response data cleared at the start of a pilot read
     - The zero is written in the cycle in which the core takes the transfer, and a read overwrites
       it with the pilot word one cycle later, together with the response toggle, so every read
       response is unchanged. The zero survives only a pilot write, which leaves the response data
       alone, or a core reset before the read completes. It can reach RDATA only at the end of a
       pilot write, while RVALID is low, where the interface specification gives RDATA no value.
   * - the AXI clock mux's test input stuck on
     - In functional mode the mux then gives ``axi_clk`` OR ``core_clk``. Because ``axi_clk`` is
       ``core_clk`` divided by 2 with aligned edges, the OR rises exactly where ``axi_clk`` rises
       and only its falling edge moves, by half a core cycle. No flop of the AXI domain uses the
       falling edge. In ``scan_mode`` the select is high and both designs give ``core_clk``.
   * - the FFT datapath clock gate always enabled
     - The gate only saves power. While the engine is idle its datapath registers load values that
       nothing reads: bank enables and writes, and the valid flags towards peak search, come from
       the ungated step logic, every pass refills the pipeline from a bank before its first write,
       and peak search takes the outputs only while their valid flag is high.
   * - bit 28 of window 2's magnitude in the estimator inverted
     - The mutant inverts the register's output for its own hold path too, so the bit flips in
       every cycle after window 2's rank-0 entry is written. The estimator reads it only on
       compute, which came 2,822 core cycles after that write in each of 16 acquisitions of the
       workload's cases that we measured. The schedule depends on no data, and the engine's peak
       store writes always go ahead of AXI reads, so no input moves it. After an even number of
       flips the bit is back at its true value, 0, because every m is below 2^21. A copy of the
       RTL with the bit inverted only where the estimator reads it fails the ``workload`` run on
       the ``echoes`` case.
   * - the loader's write flag set by its reset
     - The loader then writes one word of bank 0 while the core reset, or the flush that an ABORT
       gives, is asserted and in the cycle after it. The engine is idle in those cycles, and every
       window begins with the loader writing all 64 words of bank 0 before the first forward stage
       reads it, so the stray word is overwritten before it is read.


Release 1.2
-----------

Release 1.2 is a new layout of revision 0x02, so it is judged by the same testbench, cases and
function as release 1.1: its sign-off configuration takes the patched copy that the respin's build
folder holds, and the sign-off command runs the bench, coverage and mutants on it again. The
project's own checks run on its layout as on the other two: clocks and lane margins at SS and FF,
the SLVT share, scan shift through all 16 chains, four-state reset on the patched RTL, the
synthesized netlist and the final netlist, and the abstract. Its final netlist, with the spare cells
taken out of a copy (``scripts/drop_spares.py``), is proved equal to the patched RTL. The spares'
own check and the hold buffer limits each reject a bad input, as the other own checks do
(``make respin-check-own-bad``).

Release 1.3
-----------

Revision 0x03's testbench is a patch on revision 0x02's (``eco/bench_0x03.patch``), written from the
interface specification's table of START cases by someone other than the RTL's author. It expects
ID 0x03 and checks, cycle by cycle against the START's accept edge, every case of that table:
START after an ABORT that set the bit (``irq`` falls at the START's BVALID and rises once at the
new end), after a record end whose interrupt is pending (the record taken in the take cycle and
one cycle before), refused while busy and while a record waits, with ABORT in one write, an end in
the take cycle and one and two cycles before it (the strobe shifts of the ``errors`` run place an
alignment error there), a clear before and after the START, and each reset alone swept across the
START (``axi_aresetn`` one to four ``axi_clk`` cycles in, ``core_rst_n`` zero to nine core cycles
in). An RTL-only check (``rumilly_start_clear_check``) holds IRQ_STATUS after every taken START to
"an end in that cycle" and fails the ``errors`` run unless a START met an end at least seven times.
Each new check was seen to fail on the revision 0x02 copy, and the end-wins and merge cases, which
0x02 shares, on a copy of the RTL in which START wins.

The same sign-off checks run on the 0x03 copy as on the others, the mutants included: 96.7% of all
drawn mutants and 90% of the control mutants are caught, with the same three survivors as revision
0x02's, none in the changed logic; with the default draw no mutant fell in the changed IRQ_STATUS
line. CI ran these function checks and mutants on the 0x03 copy at every landing until release 1.4;
it now runs the bench alone there (``make eco2-bench``), and ``make signoff`` the rest. Not checked: an IRQ_STATUS write and a START in one core cycle, which
cannot happen; START with ABORT after compute while the bit is set; the exact edge at which ``irq``
falls when the core reset clears the bit; a refused START at the one-cycle-late record take with
the interrupt pending.

Release 1.3's final netlist, with its unused spares taken out of a copy and the three used ones
kept (``scripts/drop_spares.py --keep``), is proved equal to the 0x03 RTL. The project's own checks
run on its layout as on the others, and the spare check judges the 825 spares left and checks the
three used ones as logic. Each new or changed own check rejects a bad input of its own
(``make eco2-check-own-bad``).

Release 1.4
-----------

Release 1.4 is revision 0x03 with clock gates, so the locked testbench with the patches of
revisions 0x02 and 0x03 is its reference and runs unchanged on the gated copy. In a CI run at
commit 2108414 (a clone, empty build folder and HOME) the sign-off function checks on the gated copy
passed: the bench 19 of 19, lines 99.6% (1,050 of 1,054), branches 99.5% (581 of 584), and 27 of 30
mutants over all modules and 18 of 20 in control logic, 90% each. The bench takes about twice as
long as on revision 0x03, since Verilator evaluates 156 gated clocks.

Of the five survivors, three are revision 0x03's (bit 3 of rank 7's key in list 0 of polarization Y,
lane XQ's done logic, the estimator's lane-valid flag without its reset, with the arguments given
above). The fourth holds ``take`` at 1 in the core response gate's enable, which opens the gate in
cycles in which revision 0x03 writes nothing; the response data are only read after a response, so
the function bench cannot see it, and the enable check rejects that mutant (``make
gated-enables-bad``). The fifth inverts bit 2 of the value that step 13 of the estimator's level code
loop carries past a clear magnitude bit in window 2, so the code of any window 2 magnitude below
8192 is wrong. The record's level is the smallest over the lanes, each lane taking its stronger
window, and no case of the locked bench makes XI weak with its second window the stronger, so the
mutant never reached a port.

That survivor now has a test of its own. The bench patch ``eco/bench_level.patch`` adds a twelfth
run, ``+test=levels +seed=11``, after the locked runs, so that the workload stays the first run and
its activity and gate duties are unchanged. It reads the case ``faint_rise`` from ``eco/cases``,
written by ``model/gen_vectors.py --eco``: lane XI carries the pilot at one sample unit for two
periods and two units, seven samples later, for the last two, so that window 2 (m = 2,705, code
0x5a) beats window 0 (m = 676) and sets the level, while the other lanes give 0x70. The run takes
one acquisition and checks the record and its level field against the model. On a copy with the
survivor's change made by hand it fails (level 0x5e against 0x5a) while the eleven locked runs pass,
and the sign-off mutation run on the gated copy at the commit that added it (bench 20 of 20, lines
99.6%, branches 99.5%) now catches that mutant with this run: 28 of 30 mutants over all modules and
18 of 20 in control logic.

That mutant touches one window. The same fault in another window is caught only where a case lets
that window's code set the level, and a fault that raises a code only where that code sets it
alone. Reading the cases against the model showed window 0
and window 7 setting the level only tied with another lane, window 3 without margin, and window 5
only with bit 2 of its code already set, so a fault that raises a code there passed. The levels run
therefore takes five more release cases, each with one faint lane whose chosen window alone sets
the level, its magnitude below 2^13, every other lane's code above its code with the three low bits
set, and bit 2 of its code clear:

.. list-table::
   :header-rows: 1

   * - window
     - lane
     - case that sets the level alone with margin
     - level
   * - 0
     - XI
     - ``faint_fall``
     - 0x5a
   * - 1
     - XQ
     - ``faint`` (locked)
     - 0x18
   * - 2
     - XI
     - ``faint_rise``
     - 0x5a
   * - 3
     - XQ
     - ``faint_rise_xq``
     - 0x59
   * - 4
     - YI
     - ``dead`` (locked)
     - 0x00
   * - 5
     - YQ
     - ``faint_fall_yq`` (``ties`` and ``saturate`` too, with bit 2 set)
     - 0x5b
   * - 6
     - YI
     - ``faint_rise_y``
     - 0x5a
   * - 7
     - YQ
     - ``faint_rise_yq``
     - 0x58

The model tests check each new case's window, magnitude, margin and bit 2, and fail on copies with
the amplitudes swapped or the faint lane too strong. On the simulator the levels run fails, and the
eleven locked runs pass, on hand-made copies whose step 13 sets bit 2 of the code of window 0, 3, 5
or 7, and on copies that invert it in window 2 or 6 (the window 6 copy also fails the workload,
align and lanestop runs, through ``noise`` and ``echoes``). The raising copies of windows 1 and 4 and the
inverting copies of windows 0, 1, 3, 4, 5 and 7 were not simulated; the model gives a failing case
for each. The six release cases and the locked bench's 14 fill its 20 case slots, so a further
case would need a larger bench.

A mutant that holds a gate open changes power, and the function bench can see it only where the
gate carries its registers' hold. The enable check (``eco/bench_gated.patch``, bound into the RTL by
the bench script) states each gate family's write condition as revision 0x03's RTL gives it and
fails when a gate is open at a rising clock edge in which its registers are not written, or shut in
one in which they are, with ``scan_en`` low. It also counts each gate's open cycles, which give the
duties of the plan's table and the reference for the power activity. All 11 runs pass with it on the
gated RTL, every gate opening and closing at least once in the workload. It rejects a copy with the
control counters' gate held open (the function bench passes on that copy) and the copy with the
surviving response gate mutant (``make gated-enables-bad``). Its conditions use the gated design's own
signals, such as the peak list's comparison, so an error shared by an enable and its register's next
state is left to the comparison with revision 0x03 and to the function bench.

The gated design is proved equal to revision 0x03 register by register on the RTL (``make
gated-same-0x03-rtl``, ``scripts/equivalence_units.sh``), by Yosys's equivalence passes, since the
equivalence checker gave no verdict on the gated synthesis against the 0x03 RTL (``tools/``
lists the modes tried). Every unit whose source the gating changes (nine, the peak list and AXI
slave among them) is read from both copies, flattened with the SRAMs as boxes, and prepared by
``scripts/gates_as_enables.py``: each register on a gate's output moves to the gate's clock with
the gate's enable or test enable as its own enable, which is what the gate passes at a rising edge,
scan inputs are held at 0, and only registers and ports keep their names. The two sides must have
the same registers by name; ``equiv_make`` pairs them, and ``equiv_simple`` and ``equiv_induct``
(two steps) must prove every pair and output. The peak search is proved at both polarizations and
each unit at the parameters the top gives it, which the script checks against the top's instances.
The top is then proved with those units as boxes. In the proof, a multiplexer input left undefined
in the RTL takes the other input and asynchronous resets act at the clock, on both sides alike.
At commit eed3447 all nine units and the top were proved with no point open (about 3 minutes; the
FFT engine, with its 65 multipliers matched structurally, takes most of it). The same passes on the
whole design flattened at once left 5,987 of 12,632 points unproven, so the proof is made unit by
unit. It fails on a gated copy whose rank-3 key gate of each peak list is held open (those
registers have no hold path), in the peak list and both peak searches. A gate held open on
registers that keep their hold path (the control counters) is not a functional change and passes
this proof; the enable check rejects it.

The sign-off command's rtl check of release 1.4's final netlist against the 0x03 RTL (``make
gated-same-0x03``) also takes each gate as an enable. In run 24 it proved every register's clock,
edge and reset and 10,442 of 11,438 next states, and left 996 compare points of the FFT product
registers to 20,000 random cycles, as it does on revision 0x03's own layout. Release 1.4's final
netlist, with its spares taken out of a copy, is proved equal to the gated RTL by the equivalence
checker, as the earlier layouts were to theirs, which carries the RTL proof to the layout. In the
design review, a simulation of revision 0x03 beside the gated RTL on the same inputs found no
difference at the ports or in any gated register over 3.4 million cycles; that simulation is not
kept in the repository.

Release 1.5
-----------

Release 1.5 is release 1.4 at the 20 GBd grade, with one RTL change: control keeps a strobe event
live for 12 core cycles instead of 10 (``eco/rtl_fast.patch``), so that the coincidence window stays
within 10 ns while it covers the lanes' 8 ns of strobe skew and the synchronizer's extra cycle at
800 ps. The locked testbench with the patches of revisions 0x02 and 0x03 and release 1.4's enable
check and levels run is its reference, unchanged, and runs every run at the grade's core period
(``+period_ns=0.8``, which the bench also takes for the lane and AXI clocks).

In run 28's sign-off (d206cdc) and again in run 29.1's (48fd208) the bench passed 20 of 20 at
0.8 ns, with lines 99.6% (1,050 of 1,054) and branches 99.5% (581 of 584), 28 of 30 mutants over all
modules and 18 of 20 in control logic, with the four survivors of release 1.4's run 27.1. Every acquisition took 11,244 core cycles, as at 941 ps: the window only
decides which strobe period is taken. The enable check passed all 12 runs on the copy at 0.8 ns
(156 gates judged). The gate-level runs of the sign-off command passed on the final netlist, which
the equivalence checker proved equal to the copy's RTL with the spares taken out of a copy.

The bench keeps its lane skew a core cycle inside 8 ns and has no metastability, so it cannot show
a window that is too short. ``tests/unit/window`` drives control alone at a given core period and
checks the rule that the specification sets: a strobe set, or the four starts, whose last lane
control sees ceil(S / T) + 1 cycles after the first must be accepted, and one floor(W / T) + 1
cycles after must not, with S = 8 ns, W = 10 ns and T the core period. Release 1.4's control passes
at 941.18 ps (accept at 10, reject at 11) and release 1.5's at 800 ps (accept at 11, reject at 13);
release 1.4's control at 800 ps fails at 11 cycles, both for the strobes and for the starts
(``make fast-window``).

Every unit of release 1.5's RTL but control, the top included, is the same text as release 1.4's,
and control differs from release 1.4's in the window constant alone, comments aside
(``scripts/same_units.py``); no proof is needed to pair the rest. A copy with one more unit changed,
and one with control's arm delay changed as well, are each rejected.
