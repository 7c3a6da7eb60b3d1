Design review
=============

The plan was reviewed before any RTL by readers who had only the requirements and the plan, and were
asked to break it with worked cases. A second reading of the plan added four cases. Each row gives the
failing case, its severity, what the design does about it, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Strobes of three lanes at 0 ns and of the fourth at 8 ns, with START at 3 ns: the late lane's
       event is taken with the others' next one, so one polarization pairs samples a whole pilot
       period apart and a wrong record is posted with no error.
     - serious
     - Events are time-stamped and a set of four is accepted only within W. Arm takes effect 12 to
       18 ns after the latest strobe, between S and P - S, so all lanes start on the next strobe.
       Each lane reports its start and control checks that the four starts lie within W.
     - bench run ``align`` (starts swept over the strobe period, lanes skewed by 0 and 8 ns)
   * - A lane whose clock stopped through a reset flips its strobe toggle when the clock returns,
       which control takes for a strobe.
     - serious
     - Control takes strobe events only from lanes whose heartbeat it has seen change twice since its
       own reset.
     - bench run ``lanestop`` (lane clock stopped through a core reset, then acquisitions)
   * - With no reset synchronizer, ``core_rst_n`` released just before an edge reaches flops across
       the block on different cycles, and an AXI slave sampling the raw reset can take AW and refuse W.
     - serious
     - Each of the six domains has a reset synchronizer, and the AXI slave takes the core's
       synchronized reset across the timed boundary.
     - sign-off crossings check, bench runs ``core_reset``, ``axi_reset`` and ``random_reset``
   * - At the 2:1 boundary a one-core-cycle pulse launched at 941 ps is gone before the next axi_clk
       edge (irq never rises), and a one-axi-cycle START is seen by two core edges and starts twice.
       A phase flop reset with the core is wrong half the time after a core reset alone.
     - serious
     - Core to AXI events are levels or toggles. AXI to core commands are taken once, in the core
       cycle marked by a phase bit derived every cycle from an axi_clk toggle flop.
     - bench run ``phases`` (commands at both phases, core reset released at each phase)
   * - Loading pilot bins 0 to 511 in order overwrites half of every pilot word, since a word holds
       bins k and k + 256 and has no write mask. A read-modify-write during the multiply pass would
       collide with the engines' reads.
     - serious
     - A pilot write is a read-modify-write merged by WSTRB, served only while idle; while busy it
       completes with SLVERR and leaves the store unchanged.
     - bench run ``pilot`` (load in natural order and read back, partial WSTRB, write during an
       acquisition)
   * - Four butterflies shrink the stages to 64 + L but not the pilot multiply, which the shared store
       limits to two bins a cycle, so four windows take about 6,900 cycles, or 13,800 when scaled to
       two butterflies, over the 13,000 bar.
     - serious
     - Only 1 and 2 butterflies are supported.
     - ``acquisition_cycles`` of every bench run and the locked throughput goal (11,244 cycles)
   * - The throughput goal read one run's figure, so a slower acquisition in another run would pass.
     - minor
     - The goal reads the slowest acquisition of every run.
     - locked throughput goal
   * - axi_clk and core_clk are created on separate ports, so a crossings check would call every path
       between them unsynchronized.
     - minor
     - The two clocks are named as related clocks in the limits.
     - sign-off crossings check
   * - One core period (0.94118 ns) as the bound on a crossing exceeds the 0.94 ns limit.
     - minor
     - Crossings are bounded by 0.94 ns.
     - sign-off sdc check
   * - The planned size of 100,000 cells lets synthesis reach 150,000.
     - not adopted
     - The figure is a ceiling, because synthesis settings alone move the count by half. The placed
       cell count is reported against the 50,000 estimate.
     - size check, placed cell count in the run table
   * - A window of XI + jXQ correlated with the complex pilot gives a peak from I at lag d and one from
       Q at lag 0 with the same values whether I or Q is late, so the I/Q skew can have either sign.
     - serious
     - Every window holds one lane, with the other component zero, so every peak belongs to one lane
       and the skew is the difference of two lane lags. This costs no cycles and no multipliers.
     - reference model self-test, bench cases ``skew`` and ``iqneg`` (both signs) in the ``workload`` run
   * - The reset synchronizer's output falls asynchronously and reaches synchronous-reset registers
       around a clock edge, so some command bits clear and the valid flop does not, and the core acts
       on a corrupted command.
     - serious
     - Two plain flops follow the synchronizer in every domain, so all registers of a domain see the
       reset change on the same edge.
     - bench runs ``core_reset`` and ``axi_reset`` (each reset in mid-traffic, at each cycle offset
       into a transfer)
   * - A START between two groups of strobes 6 ns apart collects one group, then the other group of
       the next period, 24 ns apart, rejects the set and repeats this until the timeout.
     - serious
     - An event stays live for W after control sees it, and a set is accepted whenever all four lanes
       have a live event, so a rejected set ages out.
     - bench run ``align`` (starts at every phase of the strobe period)
   * - An acquisition that ends while the previous record waits has no defined outcome: waiting misses
       the cycle limit, replacing breaks the handshake, dropping loses the record.
     - serious
     - START is refused with SLVERR while a record waits, so the record port is free whenever an
       acquisition ends.
     - bench run ``pilot`` (START while a record waits), ``workload`` (``est_ready`` held low)

Revision 0x02
-------------

The interrupt change of revision 0x02 was reviewed the same way before its patch was written. The
reader had the requirements, the plan, the interface specification with the proposed outcomes and
the 1.0 RTL, and worked every case where an ABORT meets another end, a clear or a reset, cycle by
cycle. The specification was then fixed as below, and the RTL change stayed as proposed.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ABORT sets IRQ_STATUS[0], software writes START without a clear, and that acquisition times
       out while a clear is in flight (accepted 1,025 ``axi_clk`` cycles after START): the clear
       removes the timeout's end with the ABORT's, ``irq`` never rises again, though the
       specification promised that an end during a clear leaves the bit set.
     - serious
     - The Interrupt section states the rule exactly (an end in the three core cycles before the
       take is merged into a set bit and cleared with it) and requires software to clear the bit
       before START. No RTL change: making START clear the bit would change revision 0x01.
     - bench run ``registers`` (clears around a timeout's end, with the bit left set and with it
       cleared before START)
   * - A revision 0x01 driver that writes ABORT, START and then waits on ``irq`` is woken at once on
       revision 0x02, because START leaves IRQ_STATUS alone.
     - minor
     - The Revisions section says so and gives the software rule.
     - bench run ``registers`` (ABORT with the bit set, START without a clear)
   * - The core enters reset after accepting an ABORT but before BVALID: the response is OKAY, not
       the SLVERR that the AXI4-Lite section promised for a transfer accepted before the reset.
     - minor
     - The AXI4-Lite section gives the slave's rule: SLVERR if the core's synchronized reset was
       asserted in the core cycle before the edge at which BVALID or RVALID rises.
     - bench run ``core_reset`` (``core_rst_n`` falling in each of ten core cycles around an ABORT)
   * - "Accepted" was tied to no edge. IRQ_STATUS is sampled for a clear at the edge at which AWREADY
       rises, one cycle before the handshake, so a bench that reads acceptance as the handshake
       predicts the wrong result when an end comes between the two.
     - minor
     - The AXI4-Lite section defines acceptance as the edge at which AWREADY and WREADY (or ARREADY)
       rise.
     - bench run ``registers`` (a clear right after an ABORT, its edges checked)
   * - The wording of the reset rows (``irq`` can already be high before the AXI reset), of the
       IRQ_STATUS and STATUS.busy entries, and of the Revisions section (the ID differs too).
     - editorial
     - Reworded.
     - bench run ``axi_reset`` (``axi_aresetn`` falling in each of four cycles from the ABORT's
       accept edge)
   * - The release 1.0 testbench and the control unit bench check the 1.0 outcomes, and fail on the
       patched RTL.
     - minor
     - Their revision 0x02 expectations are a testbench patch in ``eco/``, beside the RTL patch.
     - ``make eco-bench``, ``make eco-unit``

Release 1.2
-----------

The plan of the full-layer respin (the design plan, section "Release 1.2: full-layer respin of
revision 0x02") was reviewed before its layout run by a reader with no part in it, who had the
requirements, the plan and a trial layout of the respin built by the flow as it then stood. The
reader worked the islands' reach to the control and AXI registers and to release 1.1's cones, the
spare flops in shift mode and in the scan and floorplan checks, the tie cells in the structure and
LVS checks, the SRAM clock advance against the SRAM inputs' setup at SS and outputs' hold at FF in
both modes, each power lever against the breakdown, and the cell area in the same outline. The
findings and what was done are below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The trial layout with power recovery read 83.90 mW against release 1.1's 84.12 mW. The hold
       buffers gave 0.21 mW and the other levers nothing measurable: only 0.12 mW of the 1.41 mW
       of leakage is in standard cells (the rest is the SRAMs'), ``x2`` and ``x3`` flops load the
       clock like ``x1``, and the flow had no step for smaller clock leaves. The 82.0 mW target
       cannot be met by the layout alone.
     - serious
     - The target stays. The plan gives the measured figures beside its estimates and names the
       lever that would reach it, clock gating of the rarely written registers (the peak lists,
       4,096 registers with about 5 mW at their clock pins), which is an RTL change outside a
       respin of the same RTL. The layout attempts and their figures are in the run record.
     - goal ``power_mw`` of the respin's sign-off, breakdown of release 1.1 against the respin
   * - The spare gates' 644 open outputs left 707 of 67,811 drivers without parasitics, over the 1%
       at which the final timing session stops, and the spare flops' clock pins have no clock, so
       the own clock and lane checks could not run on the respin.
     - serious
     - The annotation count takes only drivers of nets with a load, and register clock pins held by
       a tie cell are passed over with a note. Any other register without a clock still stops the
       check.
     - own clock and lane checks of the respin; bad layout with a register clock on a logic net
   * - In the trial the worst hold slack at FF was 4.3 ps, on a scan input between an ungated and a
       gated leaf, against the goal of 5.5 ps, with the routed rounds repairing to 8 ps.
     - serious
     - The respin's routed rounds keep 10 ps of hold margin, since sign-off reads up to 4 ps worse
       on such scan paths.
     - goal ``hold_slack_ns`` of the respin's sign-off
   * - Release 1.1's change, allocated to the islands within 20 um of its three registers, was short
       of four NOR3 and two AO32. It fitted only when the cones were taken four levels deep, which
       spread them over 93 x 50 um, and the ``s_axi_rdata[9]`` change alone needs four AO32 with two
       islands within 20 um of its register.
     - serious
     - Each island holds two AO32 and two NOR3 (18 cells), and the check allocates the change end by
       end, to the islands within 20 um of each register and of its cone two levels deep.
     - spare check with the change allocated end by end; bad case that fits only when the islands
       are pooled
   * - A NOR2 was allowed to stand in for a NOR3, which it cannot replace where all three inputs
       differ.
     - minor
     - The stand-in is dropped; a NOR3 can still be a NOR2, an inverter and a NOR2.
     - spare check
   * - In the trial the SRAM clocks reached 14.7 to 30.1 ps of advance at the banks, late against
       every wanted time, and two pins ended 72.3 and 75.4 ps before the latest register, over the
       tree stage's bound of 70 ps. The own skew check read 75.4 ps of its 80 ps.
     - minor
     - The respin's bound is 67 ps, since routing and repair moved the ends 7 ps further apart than
       the tree stage saw. The plan states that the bound, not the 40 ps aim, sets the advance, and
       the run record gives every SRAM clock's arrival against its registers.
     - own clock check at SS; SRAM clock table of the run record; hold classes (no buffer on the
       bank write data in the trial)
   * - The tie cells of each island drive 27 and 7 pins and the spare outputs are open; the plan and
       the sign-off configuration said nothing of the structure, equivalence and LVS checks on them.
     - minor
     - The plan states what those checks see of the spares. The structure, equivalence, crossings,
       LVS and electrical checks ran on a trial layout before the layout run.
     - sign-off structure, equiv, crossings, lvs and electrical checks of the respin

Release 1.3
-----------

The change of revision 0x03 and its metal-only ECO (the interface specification, section
Revisions, and the design plan, section "Release 1.3: metal-only ECO of revision 0x03") were
reviewed after a first layout of the ECO and before its sign-off run, by a reader with no part in
them, who had the requirements, the specification, the plan, the RTL patch, the ECO script and the
netlists of releases 1.2 and 1.3. The reader worked every START case of the specification through
the RTL cycle by cycle, derived the two changed next-state functions from the edited gates over
every register state that the RTL can reach, and recomputed the nets, masks and spare distances
from the layouts. The findings and what was done are below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A revision 0x01 driver that takes ``irq`` as an edge is still woken at once: after an ABORT
       that ends a running acquisition, ``irq`` rises one ``axi_clk`` cycle after the ABORT's BVALID
       and stays high until the START's BVALID, at least three ``axi_clk`` cycles.
     - serious
     - No START-side change can take back an interrupt already raised. The specification now says
       that the 0x01 driver is served if it waits for ``irq`` high after its START's response, and
       that a driver that takes ``irq`` as an edge must mask or clear it between its ABORT and its
       START's response.
     - testbench case of START after an ABORT that set the bit
   * - Two rows of the START table gave opposite outcomes when the record is taken by ``est_ready``
       in the cycle of the end, and that cycle is the START's take: the RTL keeps the bit set.
     - minor
     - The row of a pending record end now covers an end in an earlier cycle than the take; the row
       of an end in the take cycle names the record taken in the end's own cycle.
     - testbench cases of the START table
   * - An end in the take cycle leaves ``irq`` high while STATUS shows a new acquisition running
       with bits 2 to 5 clear, a stray interrupt for the acquisition before.
     - minor
     - Kept: making START win would move a pin of the not-reset net, which runs on M5 to M7, and
       M7 is not to change. The specification states the outcome and whose interrupt it is.
     - testbench case of an end in the take cycle
   * - Software for revision 0x02 sees a difference when an acquisition ends between its clear and
       the START's take: 0x02 raises that end's interrupt, 0x03 drops it.
     - minor
     - The specification states that exception, and the Interrupt section says which ends the
       START drops.
     - testbench case of an end before the take
   * - Sentences from before 0x03 still claimed that no end is lost, that the START finds the bit
       clear after a clear, and that ``irq`` is low from the START's BVALID in every case.
     - minor
     - Each is qualified for revision 0x03.
     - testbench cases of the START table
   * - "An accepted START" read as every START, since the specification calls every transfer
       accepted at its accept edge, refused ones included.
     - minor
     - It now reads "a START that is not refused".
     - testbench case of START refused while busy and while a record waits
   * - The plan's setup goal forbade the ECO to spend the margin kept for it, the plan claimed that
       only the changed paths gain delay (the page registers' enable lost 16 ps of setup slack,
       and IRQ_STATUS's next state now takes the START cone), and the promised table of slacks
       before and after did not exist.
     - minor
     - The plan derives the goal as the 6 ps that the ECO may spend and drops the claim;
       ``make eco2-changed-slacks`` gives the worst slack through every changed net before and
       after, in the run record.
     - goal ``setup_slack_ns`` of release 1.3's sign-off; run record of release 1.3
   * - The NAND3's distance was measured against the AO32 at the read data register rather than
       against the OAI22 that it drives (1.2 um away).
     - minor
     - The plan says what was measured; the figure, 9.1 um, does not change.
     - the ECO stage's log of spares taken
   * - The ECO's make rules named the testbench patch before it was in the repository, so a clean
       checkout could not build release 1.3.
     - serious
     - The testbench patch landed, and CI builds the patched copy and runs its function checks and
       mutants on every landing.
     - ``make ci`` (``eco2-function``)

Release 1.4
-----------

The clock gating of release 1.4 (eco/rtl_gated.patch, the enable check of eco/bench_gated.patch and
the design plan, section "Release 1.4: full-layer respin of revision 0x03 with clock gating") was
reviewed after the first trial layout and before the layout run, by a reader with no part in it,
who had the requirements, the interface specification, the plan section, the gated RTL and
revision 0x03's RTL. The reader ran revision 0x03 beside the gated RTL in one simulation on the
same inputs, comparing the ports and every gated register group in every core cycle (the bench's
11 runs and 15 more seeds, 3.4 million cycles, no difference), proved the peak list, record port,
loader and AXI slave equal to revision 0x03's module by module with a latch model of the gate cell
(the estimator, control and peak search proofs did not finish), timed the enables on trial 22.1's
layout and read its sign-off outputs. No design fault was found; the findings are below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The equivalence checker gave no verdict on the gated synthesis against revision 0x03's RTL
       (it found no partner for the 154 gate latches), so "equal to revision 0x03 register by
       register" rested on simulation.
     - serious
     - The sign-off command's rtl check of release 1.4's final netlist against the 0x03 RTL (``make
       gated-same-0x03``), which takes each gate as an enable, proves every register's clock, edge
       and reset and, in run 24, 10,442 of 11,438 next states; it leaves 996 compare points of the
       FFT product registers, as it does on revision 0x03's own layout, to 20,000 random cycles. The
       proof is therefore made on the RTL by Yosys's equivalence passes (``make
       gated-same-0x03-rtl``): each of the nine units that the gating changes, at every parameter
       set that the top gives it, then the top with those units as boxes, with registers paired by
       name and each gate's registers moved to the gate's clock with its enable. Each unit and the
       top have the same registers by name on both sides, and no point is left open. The
       equivalence checker proves the final netlist equal to the gated RTL, which carries the proof
       to the layout.
     - ``make gated-same-0x03-rtl`` and its bad copy; ``make gated-equivalence``
   * - With the reset term taken out of the CYCLES or the last record gate's enable, the function
       bench still passes; only the enable check sees it. The interface specification did not say
       what CYCLES, RECORD_LO and RECORD_HI read after a core reset.
     - minor
     - The specification now gives 0 after a core reset for all three. The locked testbench is not
       changed; the enable check states the reset term of both gates.
     - enable check (``make gated-enables``)
   * - The enable check restates each write condition from the gated design's own signals (the
       comparison ``above``, ``merge_load``, ``post``, ``finish``), so it cannot see an error that an
       enable and its register's next state share.
     - minor
     - Kept: such an error changes the next state, which the function bench and the comparison with
       revision 0x03 judge.
     - ``make gated-same-0x03-rtl``, the bench
   * - The plan said the enables come from registers of the same clock; the core response gate
       reads the AXI slave's request and phase, and the read data gate the core's response toggle
       and reset.
     - minor
     - The plan names both. They are paths between the two synchronous clocks, timed as such as in
       revision 0x03, with over 380 ps of setup slack at SS and 92 ps of hold at FF in trial 22.1.
     - sign-off slack and crossings checks
   * - The peak list gates' enable is the deepest (the 32-bit comparison), and the gate's clock pin
       arrives about 85 ps before the launching register: +35.7 ps of setup at SS in the trial, not
       the 41 ps of the tree stage that the plan quoted.
     - minor
     - The plan quotes the sign-off figure and the reason. The sign-off slack check times every
       gate at both corners in both modes.
     - sign-off slack check
   * - The power derivation cited the two old gates' 0.011 mW as the basis for the new gates'
       0.15 mW, counted 656 registers where the table gives 592, and put all clock net power at the
       leaves while leaving out the tree cells' saving.
     - minor
     - Corrected in the plan; the two simplifications of the nets and the cells are stated, and
       roughly cancel (8.4 mW estimated, 8.77 mW measured in trial 22.1).
     - plan, section Power estimate
   * - ``scripts/gate_activity.py`` allowed 0.01 of absolute difference, which passes a gate counted
       at twice a small duty.
     - minor
     - The bound is now 0.001 plus 2% of the duty; the trial's largest difference was under 0.00005.
     - ``make gated-activity``, bad input in ``make gated-check-own-bad``
   * - The plan gave the AXI request holding registers' enable as "a transfer accepted"; it is the
       slave being idle, in every idle cycle, as revision 0x03 loads them. The plan gave a hold
       recovery margin of 12 ps where the setting is 10 ps.
     - minor
     - Both corrected in the plan.
     - enable check
   * - Writes in the cycle an enable closes, reads of a gated group while its gate is off, resets of
       each domain alone, and scan shift entry and exit (every gate's test enable is ``scan_en``
       through buffers, and the gate cell cannot glitch when it falls).
     - none
     - No change.
     - the same-cycle comparison with revision 0x03 (not kept in the repository), the enable check,
       four-state reset and scan shift checks on the final netlist

Release 1.5
-----------

The plan of the 20 GBd grade (the design plan, section "Release 1.5: the 20 GBd grade", as first
committed), the grade's limits and constraints and the copy's RTL were reviewed before the first
layout run at 800 ps, by a reader with no part in the change, who had the requirements, the
interface specification and the plan section. The reader worked through each pipeline stage that
the plan might add, the peak list update, the lane word to its buffer, the crossings and resets,
scan shift, the clock gates' enables, and the power and area derivation, read the RTL of the copy
line by line for control, the engine, peak search, the lists, lane capture and the wrappers, and ran
one simulation of control at 800 ps (strobe and start gaps of 9 to 12 core cycles). No timing
analysis, bench or layout was run in the review.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Control keeps a strobe event live for 10 core cycles, 8.0 ns at 800 ps, which is the lanes'
       strobe skew S alone, with nothing for the synchronizer's second cycle: a legal set whose
       last lane is seen 11 cycles after the first is never accepted (the acquisition times out),
       and starts as far apart end in a false alignment error. The bench keeps its skew a cycle
       inside S and cannot show it.
     - serious
     - ``eco/rtl_fast.patch``: 12 cycles (9.6 ns), within W = 10 ns and over S plus one cycle; the
       plan lists it as class K, and the interface specification gives the grade's window and arm
       delay (12.0 to 13.6 ns).
     - ``make fast-window``: control at 941.18 ps (release 1.4) and at 800 ps (release 1.5) against
       S and W, and release 1.4's control at 800 ps as the bad input, which fails at 11 cycles
   * - Moving the FFT datapath gate so that its latest register meets the tree's latest cannot make
       the bank words late: the gate clocks the whole datapath, and in the first tree-stage log the
       gates stayed where the builder put them with about 2,000 hold buffers.
     - serious
     - The set time is now taken per leaf that clocks a bank word, address or write select
       register, never past the tree's latest register. Trial 28.1 showed the larger cause at FF:
       the SRAM clocks' BUFx2 delay cells, timed at SS, put the bank clocks 29 ps after their
       registers at FF. BUFx4f cells took run 28 to 1,556 hold buffers, 345 on the bank write data.
     - the own hold buffer check by class on the final database (``make fast-hold``), run record
   * - The hold buffer bounds equal release 1.4's results, which an unchanged tree would meet, so
       they cannot show whether the tree change worked.
     - minor
     - They are the bounds that the release sets. The run record gives the counts by class against
       release 1.4 at the tree stage and on the final database.
     - ``make fast-hold``, run record
   * - The plan's list of paths that lose timing when the gate moves leaves out the twiddle index,
       the pilot address and the bank enables on the free clock.
     - minor
     - No gate moves now; delaying a leaf is bounded by the tree's latest register, and the
       sign-off slack check times every path.
     - sign-off slack check; the class table of run 28
   * - An extra product cycle also needs the top term's stage, and the plan named a unit proof that
       it did not describe.
     - minor
     - Plan corrected. No pipeline stage was needed: every class closed by synthesis and repair.
     - plan; the class table of run 28
   * - The area of a product register is undercounted (about 620 registers, 190 um2, not under
       80 um2), and their clock power is not costed.
     - minor
     - Plan corrected (about 1 mW at 1.25 GHz); none was added.
     - sign-off power and area goals
   * - The plan's answer for classes F and G (a copy of the key register for each list) is how the
       RTL is already built, and G is part of the insert compare, not the pop.
     - minor
     - Plan corrected: the compares of the next key could be made a cycle ahead and registered,
       keeping the one-cycle update. Not needed: F and G keep at least 44.7 ps in run 28.
     - sign-off slack check; the class table of run 28
   * - The scan input to the lane chains' heads is a shift-only path that the functional mode now
       times at the grade's budgets.
     - minor
     - It is repaired by the flow like any other path; it keeps its slack in both modes.
     - sign-off slack check; scan shift through every chain on the final netlist
   * - The 68 ps skew bound has no margin under the room of 58 ps, if the layout drifts as release
       1.4's did.
     - minor
     - The plan states it. Run 28 measured 64.7 ps.
     - own clock check at 68 ps, which rejects release 1.4's 69.7 ps as its bad input
   * - The interface specification and the plan give the 17 GBd grade's clocks and times in ns.
     - minor
     - The interface specification names the grade's clocks, window and arm delay; the plan gives
       the grade's P, W and D and the timeout in the section on release 1.5.
     - none (documents)
   * - Class E costs one cycle in an acquisition, not four, and classes I and J cross units.
     - minor
     - Plan corrected.
     - none (documents)
   * - The FFT drain argument for a longer stage, the one-cycle peak list update, the lane word to
       its buffer in one lane cycle (strobe to first write is 3 lane cycles), the crossings and each
       reset at 800 ps, the power and area arithmetic, and the acquisition count.
     - none
     - No change.
     - the bench at 800 ps (acquisition 11,244 cycles), lane margin table, sign-off crossings,
       slack, power and IR checks
