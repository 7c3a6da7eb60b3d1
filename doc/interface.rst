Rumilly-PTA interface specification
===================================

This is what is seen at the ports and registers of ``rumilly_pta``. The function behind them, the
number formats and the record fields are in the design plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.0625 GHz (1.25 GHz at the 20 GBd grade)
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core and lane reset, active low
   * - ``lclk_xi``, ``lclk_xq``, ``lclk_yi``, ``lclk_yq``
     - 1
     - in
     -
     - forwarded lane clocks, 1.0625 GHz, DDR (1.25 GHz at the 20 GBd grade)
   * - ``lane_xi_data`` (and xq, yi, yq)
     - 32
     - in
     - own lane clock, both edges
     - 8 samples an edge
   * - ``lane_xi_sync`` (and xq, yi, yq)
     - 1
     - in
     - own lane clock, both edges
     - pilot period strobe, high at both edges of the first lane cycle of a period
   * - ``axi_clk``
     - 1
     - in
     -
     - 531.25 MHz (625 MHz at the 20 GBd grade), edge-aligned with ``core_clk``
   * - ``axi_aresetn``
     - 1
     - in
     - async
     - AXI slave reset, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     -
     -
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT
   * - ``irq``
     - 1
     - out
     - ``axi_clk``
     - interrupt, active high, a level
   * - ``est_valid``, ``est_ready``, ``est_data``
     - 1, 1, 64
     - out, in, out
     - ``core_clk``
     - estimate record to timing recovery
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode: clock muxes select ``core_clk``, reset synchronizers are bypassed
   * - ``scan_en``
     - 1
     - in
     - ``core_clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - ``core_clk``
     - scan chains

Record port
-----------

``est_valid`` rises in the cycle a record is posted and stays high, with ``est_data`` unchanged, until
the cycle in which ``est_ready`` is high; the record is taken on that edge and ``est_valid`` falls in
the next cycle unless another record is posted. An acquisition that posts a record ends in the core
cycle after the one in which ``est_valid`` rises. STATUS.busy reads 1 until then, and
IRQ_STATUS[0] reads 1 from the cycle after the end. A record never replaces one that has not been taken:
START is refused while a record waits, so the port is always free when an acquisition ends.
``est_valid`` is low while the core is in reset.

AXI4-Lite
---------

The slave serves one transfer at a time. A write is accepted when AWVALID and WVALID are both high:
AWREADY and WREADY are then high together for one cycle, and BVALID follows. A read is accepted with
ARREADY high for one cycle, and RVALID follows. In what follows a transfer is accepted at the
``axi_clk`` edge at which AWREADY and WREADY (or ARREADY) rise, one cycle before the handshake. A
write is waiting once AWVALID and WVALID are both high, so a read is accepted ahead of a write that
shows only one of them. If a write and a read are both waiting, the write is accepted first. Latency is not fixed, because a peak store read waits for the engine's writes, but
every accepted transfer completes. Responses are OKAY (00) or SLVERR (10); a read with SLVERR returns
zero data.

WSTRB matters only for the pilot store, where a byte whose strobe is low keeps its old value. Register
writes act on the whole word, whatever WSTRB says.

No transfer is accepted while either the AXI slave or the core is in reset, in the sense of the
synchronized reset that the design plan describes. A transfer whose response has not been given when
the core enters reset completes with SLVERR: the slave sets the response at the edge at which BVALID
or RVALID rises, and it is SLVERR if the core's synchronized reset was asserted in the core cycle
before that edge. BRESP[0] and RRESP[0] are always 0.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - R
     - [31:16] 0x5054, [15:8] revision (0x01, 0x02 or 0x03, see Revisions), [7:4] 0, [3:0]
       ``BUTTERFLIES``
   * - 0x004
     - CTRL
     - W
     - [0] START, [1] ABORT; reads as 0
   * - 0x008
     - STATUS
     - R
     - see below
   * - 0x00C
     - IRQ_STATUS
     - R, W1C
     - [0] an acquisition ended (record posted or error, and from revision 0x02 also an ABORT
       that ended a running acquisition); from revision 0x03 a START that is not refused clears it
   * - 0x010
     - IRQ_ENABLE
     - RW
     - [0] enables ``irq``
   * - 0x014
     - CYCLES
     - R
     - [15:0] core cycles of the last completed acquisition, from the cycle in which control sees
       capture done to the cycle in which ``est_valid`` rises, saturating at 65,535; 0 after a
       core reset
   * - 0x018
     - RECORD_LO
     - R
     - bits [31:0] of the last record posted; 0 after a core reset
   * - 0x01C
     - RECORD_HI
     - R
     - bits [63:32] of the last record posted; 0 after a core reset
   * - 0x400 to 0x7FC
     - PEAK
     - R
     - peak store word (address - 0x400) / 8; address bit 2 selects bits [63:32]
   * - 0x800 to 0xFFC
     - PILOT
     - RW when idle
     - conj(P[k]) for k = (address - 0x800) / 4: real part [15:0], imaginary part [31:16]

Any other address, an address whose bits [1:0] are not zero, and a write to a read-only register
complete with SLVERR and change nothing.
Bits not listed read as 0.

STATUS:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - busy
     - an acquisition is running, from START accepted to the end of the acquisition
   * - 1
     - record_waiting
     - ``est_valid`` is high and the record has not been taken
   * - 2
     - done
     - the last acquisition posted a record
   * - 3
     - timeout
     - the last acquisition ended because capture was not done in time
   * - 4
     - align_error
     - the last acquisition ended because the lanes started more than W apart
   * - 5
     - aborted
     - the last acquisition was ended by ABORT
   * - 6
     - page
     - the peak store page of the latest started acquisition; 0 after a core reset
   * - [11:8]
     - running
     - lanes counted as running, bit 0 XI to bit 3 YQ

Bits 2 to 5 are cleared when a START is accepted, and by a core reset.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START while busy or while a record waits
     - SLVERR, nothing changes, IRQ_STATUS included
   * - START taken in the cycle in which ``est_ready`` takes the waiting record
     - accepted: the record counts as taken in that cycle, and STATUS.record_waiting reads 0 from
       the next. In the cycle in which ``est_valid`` rises the acquisition is still busy, so a START
       taken then is refused, even if ``est_ready`` takes the record in that cycle
   * - START and ABORT in one write
     - ABORT is taken alone: it ends a running acquisition, and while idle the write does nothing
   * - ABORT while idle
     - OKAY, nothing changes
   * - pilot write or read while busy
     - SLVERR, the store is unchanged and a read returns 0
   * - pilot write while idle
     - a read-modify-write of the store word, merged by WSTRB, finished before the next transfer is
       accepted
   * - peak store read while the engine writes
     - the engine's write takes the port first and the read waits; the read returns the word as it
       stands in the cycle it is served, so reading the page that the running acquisition writes gives
       old or new entries, word by word
   * - IRQ_STATUS write-one-to-clear while an acquisition ends
     - see Interrupt: the write clears the bit only if the bit read 1 in the core cycle that ends at
       the write's accept edge, and an
       end in the last cycles before the core takes the write is cleared with it
   * - a record posted while the previous one waits
     - cannot happen, START is refused while a record waits
   * - transfer during core reset
     - not accepted; one accepted before the reset completes with SLVERR
   * - ``axi_aresetn`` during an acquisition
     - the acquisition continues and posts its record; IRQ_ENABLE and ``irq`` are cleared
   * - ``axi_aresetn`` during a transfer
     - the response is dropped; a write that the core has already taken (a register or a pilot
       read-modify-write) completes in the core. A write whose AWREADY and WREADY have risen is
       carried out in the core, even if ``axi_aresetn`` falls before its handshake and the master
       drops its VALIDs

Peak store pages
----------------

Acquisitions use the pages in turn: the first after a core reset writes page 0, the next page 1. A page
is complete when its acquisition's record is posted, and it is kept until the acquisition after the
next one starts, so software can read one page while the next acquisition fills the other.

Interrupt
---------

IRQ_STATUS[0] is set when an acquisition ends. A record or an error sets it in every revision. From
revision 0x02 an ABORT that ends a running acquisition (the case that sets STATUS.aborted) sets it
too, so that a driver waiting on ``irq`` after ABORT is woken. From revision 0x03 a START that is
not refused clears it, in the core cycle in which the core takes the START, unless an end sets it in
that same cycle. ``irq`` is IRQ_STATUS[0] and
IRQ_ENABLE[0], registered on ``axi_clk``. For an ABORT, IRQ_STATUS[0] is set by the ``axi_clk`` edge
at which the ABORT's BVALID rises, and ``irq`` rises one ``axi_clk`` cycle later.

A write of 1 clears the bit only if the bit read 1 in the core cycle that ends at the write's
accept edge. The core takes the
write one ``axi_clk`` cycle after that edge and clears the bit one core cycle later. An end that sets
the bit in the core cycle of the take, or later, leaves it set. While the bit is already set, an end
in the three core cycles before the take is merged into it and cleared with it, so that end raises
no interrupt. Software must therefore clear IRQ_STATUS[0] before it writes START. The bit is then
clear whenever an acquisition can end during a clear, and no end is lost. In revision 0x03 the START
also clears the bit: an end in the core cycles before the START is taken (an acquisition that was
still running when software wrote the START) is cleared with it, and its interrupt is dropped.

Revisions
---------

ID[15:8] tells the revisions apart. All three have the same ports, register map and timing. Besides
the ID, they differ only in what an ABORT and a START do to IRQ_STATUS.

.. list-table::
   :header-rows: 1

   * - ID[15:8]
     - release
     - difference
   * - 0x01
     - 1.0
     - an ABORT never sets IRQ_STATUS[0]
   * - 0x02
     - 1.1 and 1.2
     - an ABORT that ends a running acquisition sets IRQ_STATUS[0]
   * - 0x03
     - 1.3
     - as 0x02, and a START that is not refused clears IRQ_STATUS[0]

Release 1.5 is revision 0x03 with release 1.4's clock gating at the 20 GBd grade, where
``core_clk`` and the lane clocks run at 1.25 GHz and ``axi_clk`` at 625 MHz. Its ports, register
map, ID and every latency in core, lane and AXI cycles are those of revision 0x03, so CYCLES reads
the same counts (11,244 for an acquisition of the workload). The lane window at the pins is 127 ps
either side of each edge. One time that control counts in core cycles changes, so that it keeps its
length in ns: a strobe event stays live for 12 core cycles (9.6 ns) where the 17 GBd grade keeps it
for 10 (9.4 ns). The lanes' strobes must still be within 8 ns of each other at the pins, and the
starts of the four lanes more than 12 core cycles apart end the acquisition with an alignment error.
Arm reaches every lane 12.0 to 13.6 ns after the latest strobe, against 14.1 to 16.0 ns.

A driver of revision 0x01 that writes ABORT, then START, and then waits on ``irq`` is woken at once
on revision 0x02, because START leaves IRQ_STATUS alone. Software for revision 0x02 clears
IRQ_STATUS[0] after such an ABORT and before the next START, which is the rule of the section above.
Revision 0x03 clears the bit with the START. The driver of revision 0x01 that waits for ``irq``
to be high after its START's response therefore waits for the new acquisition's end. Note that
``irq`` still rises after the ABORT's end and stays high until the START's BVALID, as in revision
0x02: a driver that takes the interrupt as an edge, or keeps it pending in the interrupt controller,
must mask it or clear it there between its ABORT and its START's response. Software for revision
0x02, whose clear comes before the START, sees the same outcomes, except where an acquisition ends
between its clear and the START's take: revision 0x02 then raises that end's interrupt, and
revision 0x03 drops it.

ABORT is taken in every state from START accepted until the estimator is told to compute, and is
ignored after that and while idle. The cases below are those in which an ABORT can meet another end,
a clear or a reset. A taken ABORT ends the acquisition in the cycle control takes it, whatever else
that cycle holds, and ends it once. An ABORT completes with OKAY in every case but the core reset
rows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - case
     - revision 0x01
     - revision 0x02
   * - ABORT during alignment, arm or capture, or during load, transform, multiply or drain
     - STATUS.aborted alone is set, IRQ_STATUS unchanged, no record
     - STATUS.aborted alone is set, IRQ_STATUS[0] is set, no record
   * - ABORT taken in the cycle in which capture times out, in which the lanes' starts are found more
       than W apart, or in which capture is done
     - ABORT wins: STATUS.aborted alone is set, IRQ_STATUS unchanged
     - ABORT wins: STATUS.aborted alone is set, IRQ_STATUS[0] is set once
   * - ABORT taken in the cycle in which drain finishes
     - ABORT wins: no compute and no record, STATUS.aborted alone
     - as 0x01, and IRQ_STATUS[0] is set
   * - ABORT after the estimator was told to compute, and in the cycle the record is posted
     - ignored: the record is posted, STATUS.done is set, IRQ_STATUS[0] is set by that end
     - as 0x01: one end, done, and IRQ_STATUS[0] set once
   * - START and ABORT in one write
     - as ABORT alone: it ends a running acquisition, and after compute or while idle it does nothing
     - the same, with IRQ_STATUS[0] set where the acquisition ends
   * - ABORT while idle
     - nothing changes
     - as 0x01: IRQ_STATUS unchanged
   * - ABORT while IRQ_STATUS[0] is still set from an earlier end
     - the bit stays set, STATUS.aborted is set
     - the same, and ``irq`` has no new edge
   * - IRQ_STATUS write of 1 right after a taken ABORT
     - clears a bit left from an earlier end
     - the ABORT's end sets the bit with its BVALID, two ``axi_clk`` cycles before the slave can accept
       the next transfer, so the clear finds the bit set and clears it. The earliest clear is taken
       seven core cycles after the abort end, so the two never meet in one cycle
   * - ``axi_aresetn`` asserted once the core has taken the ABORT
     - the acquisition ends aborted and the response is dropped; IRQ_ENABLE and ``irq`` are cleared
     - as 0x01, and IRQ_STATUS[0] is set; ``irq`` is low from the slave's reset until IRQ_ENABLE is
       written again, and then rises
   * - ``axi_aresetn`` asserted before the core took the ABORT
     - no request reaches the core and no response is given; the acquisition goes on to its own end
     - as 0x01; that end sets IRQ_STATUS[0]
   * - ``core_rst_n`` asserted around an ABORT
     - a core reset before the core takes the write gives SLVERR, and so does one that comes before
       the response; the reset ends any acquisition and clears STATUS and IRQ_STATUS
     - as 0x01, except that an ABORT taken before the reset may set IRQ_STATUS[0], and ``irq`` with
       it, for the cycles until the reset clears it; IRQ_STATUS reads 0 after the reset

In revision 0x03 the core takes a START, like any write, in the core cycle that begins one
``axi_clk`` cycle after the accept edge, and IRQ_STATUS[0] reads 0 from the next core cycle unless
an end sets it in that same cycle. The START's BVALID rises at the ``axi_clk`` edge one cycle after
that, and ``irq`` is low from that edge unless that end kept the bit set. The cases below are those in which the START's clear can
meet an end, another write or a reset. Revisions 0x01 and 0x02 leave IRQ_STATUS alone in every one
of them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - revision 0x03
   * - START after an ABORT that set IRQ_STATUS[0], with no clear between
     - the START is accepted and clears the bit; ``irq`` falls and rises again only at the new
       acquisition's end
   * - START after a record end whose interrupt is still pending, the end in an earlier core cycle
       than the START's take (the record taken before, or in the cycle of the take)
     - the START is accepted and clears the bit, and the record's end raises no further interrupt
   * - START while busy or while a record waits
     - refused with SLVERR: the bit is left as it is
   * - START and ABORT in one write
     - taken as ABORT alone, so the bit is not cleared: a running acquisition ends and sets it, and
       while idle or after compute nothing changes
   * - an end in the core cycle in which the START is taken (an acquisition that ends misaligned
       while the START is on its way, or whose record, posted in the cycle before, has been taken by
       ``est_ready`` by the end's own cycle; a timeout cannot meet a take, since it ends 2,049 core cycles after its
       own START's take, in the other phase of ``axi_clk``)
     - the end wins: the bit stays set and ``irq`` stays high, the START is accepted and the new
       acquisition runs; STATUS then shows busy with bits 2 to 5 clear, and the pending interrupt
       belongs to the acquisition before
   * - an end one or more core cycles before the START is taken
     - the START clears the bit that the end set
   * - IRQ_STATUS write of 1 in the same core cycle as the START
     - cannot happen: the slave serves one transfer at a time, and the core takes one per
       ``axi_clk`` cycle
   * - IRQ_STATUS write of 1 accepted before the START
     - the write clears the bit if it read 1 in the core cycle that ends at its accept edge, and
       the START clears it again unless
       an end sets it in the cycle of the START's take; the order of the two clears does not matter
   * - IRQ_STATUS write of 1 accepted after the START
     - the write acts on the bit as it read in the core cycle that ends at its accept edge, as the
       section above says: clear,
       unless the new acquisition has ended since or an end in the START's take cycle kept it set
   * - ``axi_aresetn`` asserted once the core has taken the START
     - the acquisition starts and the bit is cleared; the response is dropped and ``irq`` is low
       from the slave's reset
   * - ``axi_aresetn`` asserted before the core took the START
     - no request reaches the core: the bit is left as it is
   * - ``core_rst_n`` asserted around the START
     - the reset clears IRQ_STATUS, whether or not the START was taken; a START not yet answered
       completes with SLVERR, and IRQ_STATUS reads 0 after the reset
