Rumilly-PTA design plan
=======================

Rumilly-PTA is the pilot timing-acquisition engine of the 100G coherent modem DSP. It captures a burst
of 2,048 four-bit samples from each of the four converter lanes (XI, XQ, YI, YQ), correlates each lane
against the known pilot with a 512-point FFT, a multiply by the conjugate pilot spectrum and an
inverse FFT, keeps the eight strongest correlation peaks of every window, and posts one 64-bit
estimate record to timing recovery. Software loads the pilot spectrum and reads the peaks over
AXI4-Lite. The block is built in ASAP7 for 1.0625 GHz at SS 0.63 V 100 C and is signed off as one
flat level, ``rumilly_pta``.

The ports, registers and the record are specified in the interface specification. This document
gives the function, the number formats and the physical plan.

Data flow
---------

An acquisition runs in four steps.

1. Software writes START. Control aligns the four lanes on one sync strobe, then arms them.
2. Every lane writes 128 words of 16 samples, starting with the word of the strobe after arm, into
   its own capture buffer, and raises done.
3. The two polarizations are processed in lockstep. Each of the four windows of a polarization is
   loaded into a bank, transformed, multiplied by the conjugate pilot spectrum, transformed back, and
   searched for its eight strongest peaks, which go to the peak store.
4. The estimator reads the eight windows' lists, builds the record and posts it on the record port.

The units are listed below.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - lane capture, x4
     - ``rumilly_lane_capture``
     - ``lclk_*``
     - DDR capture, word assembly, strobe events, start on strobe after arm, 128 writes, done
   * - acquisition control
     - ``rumilly_acq_ctrl``
     - ``core_clk``
     - start, strobe alignment, arm, capture done, window and pass sequence, abort, timeout, status
   * - loader, x2
     - ``rumilly_fft_loader``
     - ``core_clk``
     - reads one lane's capture buffer and writes one bank word of 8 points a cycle
   * - FFT engine, x2
     - ``rumilly_fft_engine``
     - ``core_clk``
     - radix-2, ``BUTTERFLIES`` butterflies, forward DIF, pilot multiply, inverse DIT
   * - twiddle ROM
     - ``rumilly_twiddle_rom``
     - ``core_clk``
     - one table for both engines, which run in lockstep
   * - peak search, x2
     - ``rumilly_peak_search``
     - ``core_clk``
     - magnitude of every lag of the last inverse stage, 2 x ``BUTTERFLIES`` eight-entry lists, merge
   * - estimator
     - ``rumilly_estimator``
     - ``core_clk``
     - lane lags, skews, quality, the record
   * - record port
     - ``rumilly_record_port``
     - ``core_clk``
     - 64-bit valid/ready output, holds the record until taken
   * - AXI slave and registers
     - ``rumilly_axi_regs``
     - ``axi_clk``, ``core_clk``
     - AXI4-Lite slave, registers, pilot store access, peak store reads, interrupt

Memories
--------

Every macro is used through a wrapper (``rumilly_sram_capture``, ``rumilly_sram_bank``,
``rumilly_sram_pilot``, ``rumilly_sram_peak``). The kit's models of these macros are missing or have
other ports, so the project keeps its own models in ``macros/``. They read first (a write returns the
old word) and hold their output when not enabled. The timing views are typical only, so every SRAM
path figure is an estimate and carries a 10% derate.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - capture buffer, one per lane
     - fakeregfile_128x64
     - 4
     - word n holds lane cycle n after the start strobe, sample j in bits [4j+3:4j]
   * - FFT banks, two per polarization
     - fakeram7_64x256
     - 4
     - 64 words of 8 points; point p in word p/8, slot p mod 8; slot j holds the real part in bits
       [32j+15:32j] and the imaginary part in bits [32j+31:32j+16]
   * - pilot store
     - fakeram_256x64
     - 1
     - word k holds conj(P[k]) in bits [31:0] and conj(P[k+256]) in bits [63:32]; each half is
       real in the low 16 bits and imaginary in the high 16 bits
   * - peak store
     - fakeram7_128x64
     - 1
     - two pages of 64 words; word page x 64 + window x 8 + rank

Word k of the pilot store pairs bins k and k+256 because these are the bins at positions 2m and
2m+1 of the forward transform's bit-reversed output, with k = bitrev8(m). One read a cycle then
serves both polarizations at two bins a cycle.

Lanes and windows
-----------------

Each lane carries 16 four-bit two's-complement samples per lane cycle: samples 0 to 7 on the rising
edge and 8 to 15 on the falling edge, sample k of an edge on data bits [4k+3:4k]. Lane sample
16n + j is sample j of word n.

Each polarization has four windows of 512 samples. A window holds one lane only, with the other
component zero, so that every correlation peak belongs to one lane and the I/Q skew has a sign.

.. list-table::
   :header-rows: 1

   * - window of the polarization
     - lane
     - samples
     - loaded point n
   * - 0
     - I
     - 0 to 511
     - (s[n] x 2048, 0)
   * - 1
     - Q
     - 512 to 1023
     - (0, s[512+n] x 2048)
   * - 2
     - I
     - 1024 to 1535
     - (s[1024+n] x 2048, 0)
   * - 3
     - Q
     - 1536 to 2047
     - (0, s[1536+n] x 2048)

The peak store numbers the windows 0 to 3 for X and 4 to 7 for Y. Because the pilot repeats every
512 symbols, the lag of a lane's peak does not depend on which of the four periods it came from.

Number formats and transform
----------------------------

Points are complex, 16 bits signed for each part. A sample s in -8 to 7 is loaded as s x 2048, so
every loaded point has a magnitude of at most 16,384.

Twiddles are C[e] = rnd(16384 cos(2 pi e / 512)) and S[e] = rnd(16384 sin(2 pi e / 512)) for e = 0
to 255, where rnd rounds half away from zero. The forward twiddle is (C[e], -S[e]) and the inverse
one (C[e], S[e]). Below, ``>>>`` is an arithmetic shift right, and every result keeps its low 16
bits, which the bound at the end of this section shows to be the whole value.

Forward transform, decimation in frequency, natural order in and bit-reversed order out. Stage t runs
from 0 to 8 with span s = 256 >> t. It pairs positions i and i + s for every i with bit s of i clear,
with k = i mod s and e = k << t.

- a' = (a + b + 1) >>> 1, per part
- d = a - b, and b' = (d x W + 16384) >>> 15, per part of the complex product

Pilot multiply. Position p holds bin bitrev9(p); it is multiplied by conj(P[bitrev9(p)]) from the
pilot store: y = (x x conjP + 16384) >>> 15, per part.

Inverse transform, decimation in time, bit-reversed order in and natural order out. Stage t runs from
0 to 8 with span s = 1 << t, pairs i and i + s for bit s of i clear, k = i mod s and e = k << (8 - t).

- u = b x W, the full complex product
- a' = (a x 16384 + u + 16384) >>> 15, per part
- b' = (a x 16384 - u + 16384) >>> 15, per part

The output of stage 8 at position n is the correlation c[n], which is not written back: it goes
straight to peak search.

Why nothing overflows: a loaded point holds one lane only, so its magnitude is at most 16,384. Each
forward stage halves a + b and a rotated a - b, so the magnitude never grows beyond 16,384 plus a
rounding step a stage (16,397). The multiply scales by |conj P| / 32,768, which is at most sqrt(2)
for any 16-bit pilot word, so a part stays below 23,200. Each inverse stage halves again. No part
can leave the 16-bit range for any samples and any pilot word, so the datapath has no saturation.
Software should scale the pilot so that re^2 + im^2 of every conj(P[k]) is at most 2^30 (magnitude
1.0), which keeps the correlation well resolved. The result is then c[n] = (1/512) sum over m of
x[m + n] conj(p[m]) x 2048 in sample units, where p is the pilot whose scaled spectrum was loaded.
Because each butterfly's arithmetic is fixed, the result does not depend on the order in which the
engine runs the butterflies of a stage.

The correlation itself is far smaller than 16 bits. By Parseval's relation, |c[n]| is at most
16,384 / sqrt(512) = 724 for a pilot within the rule, and 1,024 for any pilot word, plus a few
rounding steps. Every magnitude m is therefore below 2^21, so the peak lists rank on m[22:0], which
is m itself.

Peak search
-----------

For each output c[n] the magnitude is m = re^2 + im^2, computed as a 32-bit unsigned number. An entry (m, n, c)
ranks above another when its m is greater or, at equal m, its lag n is smaller. The window's list is
the eight highest-ranking of the 512 entries, rank 0 first. The engine keeps 2 x ``BUTTERFLIES``
insertion lists of eight per polarization, each updated in one core cycle, and merges them into the
final list while the next window runs. The result is the same for any split of the lags over the
lists.

A peak store word is laid out as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - real part of c[n]
   * - [31:16]
     - imaginary part of c[n]
   * - [40:32]
     - lag n
   * - [63:41]
     - m[22:0]

Estimator
---------

For each lane the candidates are rank 0 of its two windows. The lane's lag d and magnitude M are those
of the candidate with the greater m, or of the earlier window at equal m. A lane agrees when both
candidates have the same lag. The record is then:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - [8:0]
     - timing
     - d(XI): bits [8:4] are the frame position in lane cycles after the start strobe and bits [3:0]
       the sample phase within the 16-symbol word
   * - [17:9]
     - xy_skew
     - d(YI) - d(XI), modulo 512, as a 9-bit two's-complement number
   * - [26:18]
     - iq_skew_x
     - d(XQ) - d(XI), likewise
   * - [35:27]
     - iq_skew_y
     - d(YQ) - d(YI), likewise
   * - [39:36]
     - agree
     - one bit a lane, bit 0 XI, 1 XQ, 2 YI, 3 YQ
   * - [47:40]
     - level
     - the smallest of the four M as a logarithm: the position of its leading one in bits [7:3] and
       the three bits below that one in bits [2:0], with zeros below bit 0 (M = 5 gives 0x12, and
       M = 0 gives 0)
   * - [63:48]
     - sequence
     - count of records posted since the core reset, the first record carrying 1, modulo 2^16

A positive skew means that the second-named lane is late. For example, with YQ two symbols after YI,
iq_skew_y is 2; with YI two symbols after YQ it is 510, which reads as -2.

Acquisition sequence and cycle budget
-------------------------------------

``BUTTERFLIES`` is the number of radix-2 butterflies per polarization: 2 as built, 1 supported. A
stage moves 512 points at 2 x ``BUTTERFLIES`` points a cycle. Each single-port bank is only read or
only written within a stage, so the stages ping-pong between the two banks. L is the turnaround
between stages, the pipeline drain before the next stage may read; the plan allows at most 12.

.. list-table::
   :header-rows: 1

   * - step, per window
     - cycles at 2 butterflies
   * - load 512 points, one bank word a cycle
     - 64 + 3
   * - forward transform, 9 stages
     - 9 x (128 + L)
   * - pilot multiply, 2 bins a cycle
     - 256 + L
   * - inverse transform, 9 stages, the last into peak search
     - 9 x (128 + L)
   * - list merge
     - overlaps the next window

The engine reaches L = 9 (137 cycles a stage, 264 for the pilot multiply), so a window takes 2,801
cycles with the load and the pass hand-overs, four windows 11,204, and the estimator and record at
most 300 more: about 11,500 against the specification's 13,000 from capture done to record posted.
At one butterfly a window takes 5,361 cycles and the total is about 21,750 against the scaled bar of
26,000.

The next window's load cannot overlap the last inverse stage. The loader writes bank 0, and a window
makes 18 bank-to-bank passes (9 forward, the multiply and 8 inverse), an even number, so the last
inverse stage reads bank 0 as well. Loading into the other bank and starting the next forward
transform there would save about 200 cycles an acquisition, which the budget does not need.
The count runs from the core cycle in which control sees all four done levels to the cycle in which
``est_valid`` rises, and software reads it in the CYCLES register.

Strobe alignment and start
--------------------------

The sync strobe marks each pilot period, every 32 lane cycles (P = 30.1 ns). It is high at both edges
of the lane cycle whose sample 0 is the first symbol of a period, and a lane takes a strobe event
when both edge samples are high. The four lanes' strobes of one period are assumed within S = 8 ns
of each other at the pins.

Each lane flips a strobe toggle at every event and a heartbeat toggle every 8 lane cycles. Control
sees both through ``rumilly_sync``. It counts a lane as running 7 core cycles after it has seen the
second heartbeat change since its own reset, and until then it takes no strobe event from that lane.
It stays counted as running until the next core reset, even if its clock stops.
A lane whose clock stopped through a core reset can show two false heartbeat changes and a flip of
its strobe toggle when the clock returns: its old toggle value appears once the core leaves reset,
and the lane's own reset clears it again a few lane cycles later. The 7 cycles cover that lane
reset, so neither flip is taken as a strobe.

After START, control keeps one live event per lane. An event stays live for 10 core cycles after the
cycle in which control sees it (W, 9.4 ns), and a newer event of the same lane replaces it. The set
is accepted in the first cycle in which all four lanes have a live event. A set of events from two
different periods is at least P - S - 1 cycle = 21 ns apart and can never be accepted; a rejected
event simply ages out, so control never repeats a rejected set.

Control raises arm a fixed number of core cycles after it accepts the set, so that arm takes effect
in every lane D = 12 to 18 ns after the latest strobe at the pins, counting the synchronizers'
whole latency range. Since S < D < P - S, every lane sees arm after its strobe k and before its
strobe k + 1, and starts on strobe k + 1. Strobe to first write takes at most 4 lane cycles. Each
lane returns a start toggle; control ends the acquisition with an alignment error if the four start
events it sees are more than W apart.

A lane whose clock or strobe is missing leaves capture unfinished. Control ends the acquisition with
a timeout error, and posts no record, when capture is not done 2,048 core cycles after START.
Capture done seen in the timeout's own cycle wins, and the record follows. Control
checks the alignment of the starts only once all four have been seen, so a lane that never starts
also ends in a timeout.

ABORT ends an acquisition in any state before the estimator has been told to compute. The loaders,
engines and peak searches are cleared for one cycle, so the aborted page can be partly written. An
ABORT that arrives after that point is ignored and the record is posted, because the record already
holds its sequence number.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup / hold
     - sinks
   * - ``core_clk``
     - 941.18 ps
     - 30 / 8 ps
     - all core logic, every SRAM port but the capture write ports
   * - ``axi_clk``
     - 1,882.35 ps, edge-aligned with ``core_clk``
     - 56 / 8 ps
     - AXI slave
   * - ``lclk_xi``, ``lclk_xq``, ``lclk_yi``, ``lclk_yq``
     - 941.18 ps, DDR, asynchronous
     - 30 / 8 ps
     - own lane capture and capture buffer write port

Mode ``func`` is the main mode. In mode ``shift``, ``core_clk`` runs at 5 ns, ``scan_mode`` and
``scan_en`` are 1, and a ``rumilly_clock_mux`` at the root of ``axi_clk`` and of each lane clock
selects ``core_clk``, so every register shifts on ``core_clk``.

The ``axi_clk`` to ``core_clk`` boundary is synchronous and timed. From core to AXI an event is a
level or a toggle, never a one-cycle pulse. From AXI to core a command is taken once, in the core
cycle that an ``axi_clk`` phase bit marks; the core derives that bit every cycle from a toggle flop on
``axi_clk``, so it is right after a reset of either side. Between the lanes and the core only toggles
and levels cross, each through ``rumilly_sync``, and the capture data crosses through the capture
buffer, which the core reads only after it has seen done.

Each of the six domains (core, AXI, four lanes) has its own ``rumilly_reset_sync``: asynchronous
assertion, synchronous release, then two plain flops, so that all registers of a domain see the reset
change on the same clock edge. Functional registers use synchronous reset. The AXI slave also takes
the core domain's reset, as a level across the timed boundary.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - core domain and the four lane domains: any acquisition, status, interrupt status, the record
       port and the sequence count. The AXI slave refuses new transfers while the core is in reset,
       and a transfer already accepted completes with SLVERR.
     - 16 ``core_clk`` cycles, with every running lane clock running for 8 of its cycles inside the
       low time. A lane whose clock is stopped resets when its clock returns, and is not counted as
       running until then.
   * - ``axi_aresetn``
     - AXI slave: a pending transfer is dropped, ``irq`` and IRQ_ENABLE are cleared. An acquisition in
       progress continues and posts its record.
     - 8 ``axi_clk`` cycles

The pilot store and the peak store keep their contents through either reset.

A domain is in reset while its synchronized reset is asserted, which begins two to three of its
clock edges after the reset pin falls and ends four to five edges after it rises. A transfer can
therefore still be accepted, and complete, in the first edges after a reset pin falls. After
``core_rst_n`` rises, the first transfer is accepted at most 8 ``core_clk`` cycles later, and after
``axi_aresetn`` rises at most 6 ``axi_clk`` cycles later.

Floorplan
---------

The outline follows from the synthesis of the full design (run 6 of the run table): 8,506 um2 of
standard cells and 8,411 um2 of macros (four capture buffers of 281 um2, four banks of 1,556
um2, the pilot store of 702 um2 and the peak store of 361 um2). At the specification's 54% starting
utilization the core needs (8,506 + 8,411) / 0.54 = 31,328 um2, and twice as tall as wide that is
125.2 x 250.3 um on the site and row grid. The die adds a margin of 1.08 um on every side, so it is
127.3 x 252.5 um.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - west edge, four bands of 62.6 um
     - one lane each, XI to YQ from south to north: its 34 pins with the clock in the middle of the
       group, a strip of 4.3 x 21.6 um next to the pins that holds the 66 capture flops, and the
       capture buffer 10.8 um east of the pins with its pin face toward the strip
   * - east edge
     - the four FFT banks in one column, X in the south half and Y in the north half, pins facing
       west toward the engines
   * - middle
     - the pilot store and, back to back with it, the peak store, whose pins face east toward the
       peak search and the record port
   * - east edge, middle
     - ``est_*``, ``core_clk`` and ``core_rst_n``, between the two bank halves
   * - north and south edges
     - AXI4-Lite and ``irq``; scan ports

Every macro has a halo of 2.16 um. Signals route on M2 to M7. On M7 every third track, counted from
the block's first M7 track, carries a full-height obstruction, since the chip runs its
equalizer-to-FEC buses there. The 256-bit bank buses cross the macros on M5 and M6.

Power grid
----------

VDD and VSS run as followpins on M1 and M2, as M5 straps of 0.12 um every 5.4 um over rows and
macros (the macros' own rails are on M4, and the M5 straps take them down), and as M6 straps of
0.288 um every 5.4 um. The M6 straps run out to the east and west edges, where they are the block's
supply pins and its feed points, so no current has to travel more than half the width (63 um) on
M6. M7 carries no supply, which keeps the chip's reserved tracks clear. The static drop is held to
3% per rail at the power of the workload run with the specification's macro powers (1.5 mW per
64x256 and 256x64 macro, 1.0 mW per 128x64 macro); the figure is the sign-off run's, in the run
table.

Clock trees
-----------

``core_clk`` has one tree for every core register and SRAM clock pin, built from a root near the
core's centre with LVT buffers, its wires estimated on M5 and routed on M4 to M7. The SRAM clock pins
are taken off the tree builder's macro tree and hung on the register tree about 40 ps ahead of the
registers' mean, each through a buffer beside the pin fed from a higher net of the tree. Every SRAM
input needs 50 ps of hold in its typical-only view, and a register launching on the same edge gives
only about 28 ps of clock-to-output at FF, so a macro clocked with its flops would need some 40 ps
of hold delay on every input. The advance stops 70 ps before the latest register, since the macros
count in the skew limit, and it also gives the read paths more room. The capture buffers' write
clocks hang on their lane trees. ``axi_clk`` has its own small tree in the north, matched to ``core_clk`` at the boundary
registers. Each lane clock runs from its pin through the root mux to one or two buffer levels, all
inside the lane's band.

.. list-table::
   :header-rows: 1

   * - target at SS
     - limit
     - plan
     - run 6
   * - ``core_clk`` skew
     - 80 ps
     - 60 ps
     - 58.0 ps with no common-path credit
   * - ``core_clk`` insertion
     - 350 ps
     - 300 ps
     - 256.9 ps at the latest sink
   * - lane clock insertion
     - 350 ps
     - 100 ps
     - 172.5 ps at most
   * - lane data-against-clock spread
     - 40 ps
     - well inside
     - 20.4 ps at most

The lane trees came out later than planned, because each lane clock passes its root mux and then
the capture buffer's write clock and 66 flops spread over a strip 21.6 um tall. The data paths
were matched to them with four or five buffers a bit, so the window margins stay near 64 to 87 ps
of setup and 76 to 94 ps of hold at SS.

Lane timing budget
------------------

A lane's unit interval is 470.6 ps and its data and strobe are valid 150 ps either side of each
clock edge at the pins. A capture flop therefore sees the data change 150 ps before and 150 ps
after its own edge, and both sides of the window are what setup and hold may spend. With the clock
and data paths matched, setup keeps 150 - 30 (uncertainty) - t_su - OCV, and hold keeps 150 - 8 -
t_h - OCV. With paths near 100 ps, 5% OCV on each is about 10 ps, so both keep close to 100 ps. The
spread of data against clock within a lane must stay within 40 ps so that no flop of the lane eats
the whole window. The per-lane margin table at SS and FF is a hand-off view.

Scan
----

Every register except the asynchronous stages of the reset synchronizers is a scan flop, 11,426 in
all, and they are stitched by placement into sixteen chains after a first global placement. In
shift mode every domain shifts on ``core_clk`` through its own root mux and tree, so one chain
may run through several trees. Each clock other than ``core_clk`` leads one chain, and the core
flops fill every chain up to the mean length.

.. list-table::
   :header-rows: 1

   * - chains
     - head
     - rest
     - flops
   * - 0 to 3
     - lane XI, XQ, YI or YQ: 33 falling-edge, then 181 rising-edge flops
     - a lock-up latch, then 500 or 501 core flops
     - 714 or 715
   * - 4
     - 98 AXI flops
     - a lock-up latch, then 616 core flops
     - 714
   * - 5 to 15
     - none
     - 714 core flops
     - 714

The longest chain must stay within 10% of the mean, so a pattern takes 715 shift cycles. ASAP7's
scan flops have only an inverted output, so a chain of odd length inverts from ``scan_in`` to
``scan_out`` and one of even length does not.

Within a chain the falling-edge flops come first. A falling-edge flop launches half a period
before the next rising edge, so a rising-edge flop behind it has 2.5 ns of setup and of hold in
shift mode, and each of the two holds a bit of its own. The reverse order would not work: a
falling-edge flop behind a rising-edge one takes the same bit half a period later, so the pair
holds one bit between them, and a single latch cannot fix that. The stitch never builds that
order and the floorplan check rejects it.

Where a chain leaves one clock tree for another, it passes a lock-up latch clocked by the tree
that it leaves: ``DLLx1`` (transparent while the clock is low) after rising-edge flops, ``DHLx1``
(transparent while it is high) after falling-edge ones. The latch closes on the edge that launches
the bit and opens half a period later, so the flop behind it sees the bit change half a period
after the launch. Its hold then tolerates any skew between the two trees short of 2.5 ns, and
setup keeps the other half period. For example, the last rising-edge flop of lane XI launches on
the XI tree, ``scan_lockup_0`` holds the old bit while that clock is high, and the first core flop
of chain 0 takes the old bit on the core tree with 2.5 ns to spare either way. The five latches
are ``scan_lockup_0`` to ``scan_lockup_4``. A change from falling to rising edge within one tree
needs no latch, for the reason above. In the functional mode a latch reaches only an SI pin,
which ``scan_en`` at 0 deselects.

Shift hold between neighbours of one tree depends on the skew between their clock pins, since the
SI hold time of the scan flop is close to zero. Once the trees are built, each stretch of a chain
between latches and edge changes is therefore reordered leaf by leaf, from the leaf whose clock
arrives latest in shift mode at the fast corner to the one that arrives earliest. Among the
leaves within 1.5 ps of the latest one left, the next is one under the same clock gate (or the
ungated root) if there is one, and the nearest of those. A step from a gated to an ungated
subtree carries the on-chip variation of both branches and is the step most likely to need a hold
buffer, so such steps are taken only when no other leaf is left in the window. The membership and
length of each chain do not change.

No chain ends on a synchronizer's first stage. The reset synchronizers' asynchronous stages stay
outside the chains, and in ``scan_mode`` the raw reset bypasses them. Clock gates take ``scan_en``
on their test input.

Release 1.2: full-layer respin of revision 0x02
-----------------------------------------------

Release 1.2 lays out revision 0x02's function (the RTL with the ABORT change of the interface
specification's Revisions section) again on all layers, as the next full-layer revision after the
functional ECO of release 1.1. It keeps release 1.0's outline, pins, pin order, macro placement and
power grid, so that it drops into the chip in release 1.1's place, and it adds three things that
release 1.1 could not: spare-cell islands for later metal-only changes, the SRAM clocks at their
planned advance, and power recovered at its causes. Its layout is the variant ``respin`` of the
flow (its settings and two stages of its own); every figure of release 1.1 below is from its
sign-off in run 15 unless named otherwise.

.. list-table:: targets of release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - workload power
     - 84.12 mW
     - at most 82.0 mW (2.1 mW, 7% of the 30.1 mW outside the SRAMs)
   * - standard-cell area, spares included
     - 10,000.6 um2
     - at most 10,000 um2
   * - hold buffers, all and on the FFT bank write data
     - 1,225 and 1,001
     - at most 500 and at most 200
   * - setup slack at SS, func
     - +35.7 ps
     - at least +18.8 ps (2% of the period, kept for the metal ECOs that the spares serve)
   * - hold slack, worst of func and shift at FF
     - +5.5 ps
     - at least +5.5 ps
   * - spare cells
     - none
     - about 1% of placed cells in islands; every point of the rows within 20 um of an island
   * - every target of the specification (skew, insertion, lane spread and window margins at SS
       and FF, SLVT share, IR drop, throughput, outline)
     - met
     - met

Power of release 1.1 at the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command gives the power of the workload run at TT with the bench's activity, and a
table of every instance's internal, switching and leakage power. ``scripts/power_breakdown.py``
sorts that table into the parts below (run 15, revision 0x02). The clock network's switching
power is the switching power of the cells that drive clock nets, so it holds the clock wires and
every register's clock pin capacitance. A register's internal power is almost all spent at its
clock pin, since in the workload most registers' data change rarely: registers whose output never
toggles spend 1.2 uW each, and that figure times the number of registers is the row of register
clock pins. The rest of the logic goes to the module of the first register, SRAM or port it feeds.

.. list-table:: power of release 1.1 at the workload, run 15 (mW)
   :header-rows: 1

   * - part
     - cells
     - power
     - share outside the SRAMs
   * - SRAMs (the sign-off command's macro figure)
     - 10
     - 54.04
     -
   * - register clock pins (internal power, estimated as above)
     - 11,443 registers
     - 14.20
     - 47.2%
   * - clock nets: wire and clock pin capacitance
     -
     - 4.10
     - 13.6%
   * - clock tree cells, internal power
     - 709
     - 2.55
     - 8.5%
   * - logic of the two FFT engines
     - 19,540
     - 3.52
     - 11.7%
   * - logic of the two peak searches
     - 18,856
     - 1.57
     - 5.2%
   * - timing and slew repair buffers
     - 3,405
     - 1.49
     - 4.9%
   * - registers, the rest (data, outputs, leakage)
     -
     - 1.21
     - 4.0%
   * - logic that feeds only ports
     - 1,893
     - 0.52
     - 1.7%
   * - lane data match buffers
     - 693
     - 0.34
     - 1.1%
   * - hold buffers
     - 1,225
     - 0.24
     - 0.8%
   * - port buffers
     - 349
     - 0.13
     - 0.4%
   * - the rest of the logic (twiddle ROM, capture, AXI, control, estimator and others)
     - 5,308
     - 0.21
     - 0.7%
   * - clock gates (the FFT engines' datapath gates)
     - 2
     - 0.005
     - 0.0%
   * - all
     -
     - 84.12
     - 30.08 mW outside the SRAMs

The clock takes 20.85 mW of the 30.08: 14.20 at the registers' clock pins, 4.10 in its nets and
2.55 in its buffers. Leakage is 1.41 mW in all, at TT. The two datapath clock gates pass the clock
61% of the workload's time; no other register is gated in the RTL.

Each lever of the layout, with its estimate against this breakdown and what a trial layout of the
respin (built before the layout run, with the first three levers in place) measured:

.. list-table:: power recovery levers
   :header-rows: 1

   * - lever
     - part it acts on
     - estimate
     - trial
   * - the SRAM clocks at their advance, so that hold repair pads only what misses (below)
     - hold buffers, 0.24 mW
     - 0.12 to 0.16 mW, with 1,225 buffers cut to 500 or fewer
     - 0.21 mW, 360 buffers
   * - downsizing and Vt by slack after routing, down to the kept setup margin
     - repair buffers, engine and search logic and the rest, 7.8 mW, and the standard cells'
       leakage, 0.12 mW of the 1.41 mW (the rest is the SRAMs')
     - 0.4 to 0.7 mW
     - none: logic and buffers rose by 0.12 mW
   * - smaller clock buffers and larger sink clusters
     - clock tree cells, 2.55 mW, and clock nets, 4.10 mW
     - 0.3 to 0.5 mW
     - 0.09 mW (the tree as before)
   * - registers sized above x1 taken back to x1
     - 797 registers above x1; only the 290 ``x4`` load the clock more (0.65 fF against 0.49)
     - under 0.05 mW
     - not tried
   * - clock gates placed at their register groups
     - the two datapath gates and their gated trees
     - under 0.05 mW: both gates already sit at their groups
     - not tried
   * - spare cells, inputs tied, outputs open
     - adds leakage only
     - +0.01 mW
     - +0.001 mW

A layout alone cannot reach 82.0 mW. Its levers act on about 8 mW of logic and buffers and 6.6 mW
of clock network, of which the trial recovered 0.2 mW, and the rest of the power outside the SRAMs
is the registers' clock pins (14.2 mW), which no placement, tree or sizing changes. The target
stays. What would reach it is clock gating of registers that are rarely written, which is a change
of the RTL: the peak searches' lists alone are 4,096 registers that change a few times per window
and spend about 5 mW at their clock pins and 1 mW in their clock nets.

Spare-cell islands
~~~~~~~~~~~~~~~~~~

An island holds 18 cells, all LVT at x1 drive, in two adjacent rows about 4.3 um long:

.. list-table:: content of an island
   :header-rows: 1

   * - kind
     - count
     - use
   * - ``INVx1``
     - 2
     - inversion, or a polarity fix in a rebuilt function
   * - ``NAND2x1``
     - 2
     - two-input AND/OR functions, an inverter with one input high
   * - ``NOR2x1``
     - 1
     - two-input OR/AND functions, an inverter with one input low
   * - ``NAND3x1``
     - 1
     - three-input AND terms
   * - ``NOR3x1``
     - 2
     - three-input OR terms, which the AXI read mux's or-and cones need most
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or and or-and terms, or a two-input gate with a pair tied off
   * - ``AO32x1``
     - 2
     - the design's most frequent complex gate (7,205 of them), as in the AXI read mux
   * - ``XOR2x1``
     - 1
     - parity, compare and count changes
   * - ``BUFx2``
     - 1
     - a repeater or a hold delay
   * - ``DFFHQNx1``
     - 2
     - a new state bit or a pipeline stage
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - hold every input of the island

Every input of an island's gates is tied: the NAND inputs to its ``TIEHIx1``, every other input,
the flops' data and clock pins included, to its ``TIELOx1``. Outputs stay open. The flops are plain
``DFFHQNx1``: the scan swap has already run when the islands are made and the stitch takes only
scan flops, so they join no chain, and with their clock tied low they are no sink of any tree. The
instances are named ``spare_<island>_<kind>_<n>`` (for example ``spare_17_NAND2x1_1``) and their
tie nets ``spare_<island>_tie_lo`` and ``spare_<island>_tie_hi``, with islands numbered from the
south-west corner row by row, so that a metal ECO finds them by a query on the name. They are
placed and fixed before global placement, so the placer, the fill and the detailed placer go round
them. Every gate and tie cell and both tie nets are marked do-not-touch, so that resizing, hold
repair and the tree builder leave them (the layout tool warns that it leaves the tie cells' large
fanout alone, as it should); the flops are not, since the tree builder stops on a do-not-touch
flop, and with their clock on a tie net no step touches them. The spares need no entry in the
sign-off configuration: their outputs drive nothing, so they are neither constant outputs nor
unread inputs of the structure check, LVS sees a tie cell and its loads as any other net, and the
equivalence step proves the netlist without them. The own timing checks pass over the spare flops'
tied clock pins and the spare gates' unloaded outputs.

The islands stand on a grid of 25 x 25 um over the core (5 columns by 10 lines). A grid point
that falls on a macro, its halo, a lane's capture strip with its buffers, or the room in front of a
macro's pins moves to the nearest free place within 8 um, or is dropped. Then an island is added
at the point of the rows left farthest from every island, until none is farther than 18 um (the
20 um reach less 2 um for the island's own extent and the check's sampling). On release 1.0's
floorplan that gives 46 islands (38 from the grid, 8 added along the west edge beside the capture
strips and in the bank column's pin room), 828 cells: 1.3% of about 64,000 placed cells, and
105 um2 of area. A first layout with one AO32 and one NOR3 an island (736 cells) could not take
release 1.1's change end by end (below), and the second of each costs 13 um2.

Release 1.1's change, 16 cells in the cones of ``u_control.acquisition_end`` and
``u_registers.u_slave.s_axi_rdata[8]`` and ``[9]``, in spare kinds:

.. list-table:: release 1.1's change from spares
   :header-rows: 1

   * - cell of the change
     - count
     - made from
   * - ``INVx1``
     - 2
     - ``INVx1``
   * - ``OR2x2``
     - 1
     - ``NOR2x1`` and ``INVx1``
   * - ``AND3x1``
     - 1
     - ``NAND3x1`` and ``INVx1``
   * - ``OR5x1``
     - 1
     - ``NOR3x1``, ``NOR2x1`` and ``NAND2x1``
   * - ``OA21x2``
     - 1
     - ``OAI22x1`` (one pair joined) and ``INVx1``
   * - ``OA211x2``
     - 1
     - ``OAI22x1`` (one pair joined), ``INVx1`` and ``NOR2x1``
   * - ``AO32x1``
     - 5
     - ``AO32x1``
   * - ``AO221x1``
     - 1
     - ``AOI22x1``, ``INVx1`` and ``NAND2x1``
   * - ``OA332x1``, ``OA331x1``
     - 1 each
     - three ``NOR3x1`` and a ``NOR2x1``; three ``NOR3x1`` and an ``INVx1``
   * - ``AO33x2``
     - 1
     - two ``NAND3x1`` and a ``NAND2x1``

That is 33 spare gates: 8 inverters, 3 NAND2, 4 NOR2, 3 NAND3, 7 NOR3, 1 AOI22, 2 OAI22 and 5 AO32.
A NOR3 can be a NOR2, an inverter and a NOR2 (a NOR2 alone cannot, where its three inputs differ);
a NOR2 can be an OAI22 with one pair tied high or a NOR3 with one input low; an inverter can be a
NAND2 with one input high, a NOR2 or a NAND3; a NAND2 can be a NAND3 or an AOI22 with one pair low.
The change is made end by end, since a spare far from the register that it serves costs a long
wire on a path of its own: each end takes the islands within 20 um of its register or of its cone
two levels deep (the cells that the change replaces). The ends need 14 gates
(``acquisition_end``), 10 with six NOR3 (``s_axi_rdata[8]``) and 9 with four AO32
(``s_axi_rdata[9]``), and a register has two to four islands within 20 um, so an island carries
two AO32 and two NOR3. The respin's own check finds the three ends in the respin's layout, takes the
islands in reach of each, and allocates the change to them kind by kind with the stand-ins above,
the most constrained end first.

SRAM clock schedule
~~~~~~~~~~~~~~~~~~~

Every SRAM input holds for 50 ps in its typical-only view. With 8 ps of hold uncertainty, the
margin of the ECO round and about 28 ps of clock-to-output from a register at FF, each SRAM clock
is planned 40 ps at SS ahead of the mean arrival of its clock's registers (38 ps rounded up), and
never more than 70 ps before the latest register, since the SRAM clock pins count in
``core_clk``'s skew limit of 80 ps.

.. list-table:: planned and reached SRAM clock arrival, mean of early and late at SS, ps
   :header-rows: 1

   * - SRAM clock pin
     - clock
     - planned advance
     - release 1.0 at the tree stage (wanted, reached)
   * - FFT banks, four
     - ``core_clk``
     - 40
     - 190.4; 219.2 to 229.1 (29 to 39 ps short)
   * - capture buffers' read clocks, four
     - ``core_clk``
     - 40
     - 190.4; 215.6 to 222.9 (25 to 33 ps short)
   * - pilot store and peak store
     - ``core_clk``
     - 40
     - 190.4; 212.6 and 209.6 (22 and 19 ps short)
   * - capture buffers' write clocks, four
     - ``lclk_*``
     - 40
     - 82 to 98; 110.1 to 117.5 (19 to 28 ps short)

Release 1.0's tree fell short because of how each pin was hung. A pin took a ``BUFx12f`` beside it
and a second one at the driver of a tree net, and only nets whose driver lay within 100 um of the
pin and whose own arrival was early enough were tried. The nets early enough lie two levels below
the root, at the core's centre, 60 to 110 um from the banks on the east edge, and each
``BUFx12f`` stage on such a way costs about 22 ps at SS, so feed, wire and leaf added 45 to 80 ps
to the tap's arrival: the earliest net in reach still landed late.

This time every net of the tree may be the tap, however far its driver. The pin takes the net that
brings it nearest its time from below, and then ``BUFx2`` delay cells ahead of its leaf buffer (at
most six) until it is within 3 ps of its time and its early arrival is no earlier than 67 ps before
the latest register, 3 ps inside release 1.0's bound, since in the trials routing and repair moved
the earliest SRAM clock and the latest register 7 ps further apart than the tree stage saw. Repeaters along the way were tried and dropped, since each costs as much as it
saves on a wire of 100 um. The bound binds before the 40 ps aim does: a pin on a long way arrives
early 12 to 16 ps ahead of its mean at SS, because the derates act on every stage, and a delay cell
moves it by about 20 ps, so the banks stand 22 to 24 ps ahead of the registers' mean in the final
layout of run 17, and the pilot and peak stores 30 and 25 ps, against 4 to 17 ps and 23 to 25 ps in
release 1.1. That is enough for the banks' write data: run 17 left 6 of its 480 hold buffers on
them, against 1,001 in release 1.1.
The capture buffers' write clocks hang directly on their lane tree's root net, which already
arrives later than the planned time, so they stay at about 110 ps: the lane clock trees are
shallow, and their data come from the capture flops of the same tree.

The cost: every SRAM input's setup at SS loses the advance gained, 10 to 25 ps, against 200 ps
(banks), 163 ps (pilot store), 263 ps (peak store) and 593 ps (capture buffers) of slack in run 15.
The SRAM outputs launch that much earlier, which gives the read paths the same amount and takes it
from their hold at FF, which had 164 to 185 ps in func mode. Shift mode clocks every SRAM through
the same trees, so the advance and its costs are the same there. The own skew check, which gives no
common-path credit, read 67.5 ps in run 15 with the peak store's clock the earliest, and 76.7 ps in
run 17 with the pilot store's clock the earliest. The bound of 67 ps at the tree stage leaves 13 ps of the
80 ps limit for routing and repair to move the trees.

Cell area in the same outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 used 10,000.6 um2 of standard cells in the 31,329 um2 core (59.2% with the macros).
The trial layout, counted as the sign-off command counts it, used 9,949.7 um2: 9,827.6 of logic and
repair cells, 30.2 of hold buffers (360, against 101 um2 for 1,225 in release 1.1) and 91.9 of
spares with one AO32 and one NOR3 an island. The second AO32 and NOR3 of every island add 12.8 um2,
so the respin should land near 9,963 um2, inside the 10,000 um2 target by less than 1%. The
placement density stays at 0.60, and the trial routed with no violation. The layout run (run 17)
came out at 10,015 um2, since its hold repair and placement differed from the trial's; the run
record gives the attempts at the difference.

Hold buffers are counted by ``make hold-classes`` on the final database at each corner and mode,
by endpoint class; the respin's sign-off checks their number against 500 in all and 200 on the
FFT bank write data. The routed repair rounds keep 10 ps of hold margin, where release 1.0 kept 8:
sign-off reads hold at FF up to 4 ps worse than the flow on scan paths between an ungated and a
gated leaf, and the trial ended at 4.3 ps there with 8.

Release 1.3: metal-only ECO of revision 0x03
--------------------------------------------

Release 1.3 changes two things that software sees (the interface specification, section
Revisions): an accepted START clears IRQ_STATUS[0], with an end in the same core cycle winning, and
ID[15:8] reads 0x03. We make it on release 1.2's routed database with the spare islands alone, so
that the base layers stay as they are and only metal and via masks change. No cell is added,
removed, moved or resized. Release 1.2's final DEF is rebuilt from the repository and must match its
recorded SHA-256 before the ECO runs.

Changed cones
~~~~~~~~~~~~~

Synthesis of the 0x03 RTL changes the next state of two registers. The ECO does not copy the new
synthesis' cones: it edits the layout's own gates, and equivalence of the final netlist with the
0x03 RTL decides whether the edit is right.

.. list-table::
   :header-rows: 1

   * - register
     - released cone at its D
     - new function
     - edit
   * - ``u_registers.irq_status``
     - AO32: A1 not reset, A2 ~clear, A3 the bit, B1 not reset, B2 the end
     - the hold term also needs ~start
     - A2 takes ~clear AND ~(start OR reset), from a spare AO32 whose A3 is tied high; that net
       already gates the page registers' enable
   * - ``u_registers.u_slave.s_axi_rdata[8]``
     - AO32 whose A3 is an INV of an OA331 that selects bit 8 of the read data by register index;
       each index decode is ORed with the net that marks a response from the core
     - index 0 with no core response reads 1
     - A3 takes the old data OR (index 0 AND no core response): a spare NAND3 of the three
       inverted index bits gives "not index 0", and a spare OAI22 of that and the core response
       net against the inverted old data (A2 left on the low tie) gives the new data

The released INV that gave the old read data is left with its output open; its input stays on the
OA331's output, which now also feeds the OAI22. A first edit of the read data took the index bits
from the address registers' D nets and left out the core response term: equivalence failed at
``s_axi_rdata[8]``, because a peak store read at 0x400 also has index 0. Neither change needs a
register, so no spare flop is used and no clock connection changes.

Spares
~~~~~~

Each gate takes the free spare of its kind whose largest distance to the cells it connects to is
least, within the islands' 20 um reach. All three come from island 25, which stands between the
two changed registers.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - its inputs and loads
     - farthest cell
   * - AND of ~clear and ~(start OR reset)
     - ``spare_25_AO32x1_0``
     - the OR4 of ~clear, the INV of ~(start OR reset), the AO32 at IRQ_STATUS's D
     - 11.5 um
   * - not index 0
     - ``spare_25_NAND3x1_0``
     - the nearest inverted copies of request_address[2], [3] and [4] (INV outputs) and the AO32 at
       s_axi_rdata[8]'s D, beside which its load, the OAI22, is then taken (1.2 um from it)
     - 9.1 um
   * - new read data
     - ``spare_25_OAI22x1_0``
     - the OA331, the NAND3, the response net's INV, the AO32 at s_axi_rdata[8]'s D
     - 8.4 um

Island 25 keeps its other 15 spares, so 825 of the 828 stay free.

Nets and layers
~~~~~~~~~~~~~~~

Twelve nets change their pins: three new ones (the three spares' outputs), seven logic nets that
gain or lose a pin, and the island's two tie nets. A thirteenth, the old read data, loses its only
load and is removed with its wires. Release 1.2 routes these nets on M1 to M4: M4 carries one short
jog each of ~(start OR reset) and the inverted request_address[2], with their V3 cuts; every other
wire of them is on M1 to M3.

The ECO routes the twelve nets again on M2 and M3 (with V1 to the pins), on a copy of the layout in
which every other net is special wiring, so the router can neither move nor rip up any other wire.
Their new wiring is then spliced into the patched DEF. The masks that change are therefore M1 to
M4 and V1 to V3, M4 and V3 only by the removal of the two jogs. M5 to M9 and V4 to V8, the supply
grid on them and M7's reserved tracks included, must stay exactly as in release 1.2.

Goals
~~~~~

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - derivation
   * - cells added, removed, moved, resized
     - 0 each
     - the change is made from spares; the old INV stays in place
   * - nets rerouted
     - at most 13
     - the 12 nets whose pins change and the removed one; no other net is routed
   * - setup slack at SS
     - at least +18.8 ps
     - the floor that release 1.2 kept for metal changes: it signed off at +24.8 ps, so the ECO may
       spend 6 ps. The new loads also slow the paths through the nets they join (the page
       registers' enable among them), and IRQ_STATUS's next state now takes the START cone; the
       slack through every changed net before and after is in the run record
   * - hold slack at FF
     - at least +5.5 ps
     - release 1.1's figure; release 1.2 signed off at +7.3 ps, and a new gate or load only adds
       delay

Power and cell area are release 1.2's: three spares switch where they were tied, and the cells are
the same. Release 1.3 therefore carries release 1.2's two missed goals (power and cell area) without
judging them again. The thin core_clk skew margin of release 1.2 (78.3 ps against 80 ps) is kept as
it is: the frozen clock tree forbids the ECO to touch it.

Release 1.4: full-layer respin of revision 0x03 with clock gating
-----------------------------------------------------------------

Release 1.4 lays out revision 0x03's function again on all layers, with clock gates designed into
the RTL for the registers that the workload writes rarely. Function, register map, ID (0x03) and
every port outcome are revision 0x03's, so the block drops into the chip in release 1.3's place
with the same outline, pins and pin order. The gating is a patch on top of revision 0x03's RTL
(``eco/rtl_gated.patch``), and the layout is the variant ``gated`` of the flow: release 1.2's
stages and settings (spare islands, the SRAM clock advance, hold repair and power recovery by
slack) with the gated clock trees. Release 1.2 missed its power goal because 14.2 mW of the
30 mW outside the SRAMs is spent at the registers' clock pins, which only RTL gating reaches
(section Release 1.2 above).

.. list-table:: targets of release 1.4
   :header-rows: 1

   * - figure
     - release 1.3 (run 19)
     - release 1.4
   * - workload power
     - 83.96 mW
     - at most 80.0 mW, about 5% less
   * - standard-cell area, spares included
     - 10,014.8 um2
     - at most 10,000 um2
   * - hold buffers, all and on the FFT bank write data
     - 480 and 6
     - at most 500 and at most 200
   * - setup slack at SS, func
     - +24.8 ps
     - at least +18.8 ps
   * - hold slack, worst of func and shift at FF
     - +7.3 ps
     - at least +5.5 ps
   * - core_clk skew at SS, own check
     - 76.7 ps
     - at most 70 ps, insertion at most 350 ps
   * - every other target of the specification and of release 1.2 (spares, lane spread and window
       margins, SLVT share, IR drop, throughput)
     - met
     - met

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

Each gate is an instance of ``rumilly_clock_gate`` (the kit's ICG cell) ahead of one register
group, and its enable is the group's own write condition in revision 0x03: the condition under
which the group's ``always_ff`` loads anything but its own value, a synchronous reset included. A
group therefore keeps exactly the next state of revision 0x03 in every cycle, and the recirculating
multiplexers that held its value go away. Every gate's test enable is ``scan_en``, so every
register shifts in scan shift, and the chains keep their order by tree.

The duty is the share of core_clk cycles (axi_clk cycles for the AXI slave's groups) in which the
enable is high, counted by the enable check of the gated testbench in the workload run of the
bench on the gated RTL.

.. list-table:: gated groups of release 1.4
   :header-rows: 1

   * - group
     - gates
     - registers
     - enable (write condition)
     - duty
   * - peak list keys, one gate per entry
     - 64
     - 2,048
     - clear, or a pop for ranks 0 to 6, or an insert that ranks above the entry with no pop
     - 0.45%
   * - peak list values, one gate per entry
     - 64
     - 2,048
     - a pop for ranks 0 to 6, or an insert that ranks above the entry with no pop (a clear
       leaves values alone, so keys and values have gates of their own)
     - 0.43%
   * - FFT engine bank word groups, first and second, per engine
     - 4
     - 1,024
     - the bank read that loads the group (before: behind the datapath gate, open 61%)
     - 15.2%
   * - estimator windows, one gate per window
     - 8
     - 328
     - a rank-0 report of that window from either polarization
     - 0.006%
   * - estimator lane stage, record body, record sequence
     - 3
     - 136
     - compute; lane_valid; reset or lane_valid
     - 0.006% to 0.015%
   * - record port data
     - 1
     - 64
     - a record taken from the estimator
     - 0.006%
   * - last record (AXI registers)
     - 1
     - 64
     - core reset or a record posted
     - 0.015%
   * - peak search merge registers, per search
     - 2
     - 128
     - a merge load
     - 0.18%
   * - FFT loader step, per loader
     - 2
     - 16
     - a loader step
     - 1.5%
   * - control counters (cycles, running)
     - 2
     - 32
     - the counters' own update conditions
     - 0.014% and 0.015%
   * - AXI core response data
     - 1
     - 32
     - a response posted
     - 5.4%
   * - AXI slave request and read data holding registers (axi_clk)
     - 2
     - 82
     - the slave idle (revision 0x03 loads them in every idle cycle); a read response formed
     - 36.6% and 15.9%

Registers written in most cycles stay on the free clock: the peak search's input pipeline (its
candidate key and value, written whenever a candidate is valid), the FFT datapath behind its own
gate, the lane capture registers on the lane clocks, the loader's read address and the
synchronizers. The same 11,438 registers as in revision 0x03 remain, 9,265 of them behind a gate;
the design has 156 gates against 2.

Power estimate
~~~~~~~~~~~~~~

Release 1.3's sign-off (run 19) spends 14.21 mW at the registers' clock pins, 1.24 uW for each of
the 11,443 registers, 4.17 mW in the clock nets and 2.50 mW in the clock tree's cells. A register
behind a gate that is open a share d of the cycles saves about (1 - d) times 1.24 uW at its pin,
and about 0.36 uW more (the nets' share of a register, 4.17 mW over 11,443) where the tree below
the gate stops too; that share overstates the nets' saving, since the tree above the gates keeps
running, and leaves out the cells' saving below the gates, and the two roughly cancel. The bank
word groups save the difference between their old gate's 61% and their new 15%. The gates
themselves run at the full clock.

.. list-table:: power saved by group, estimated from release 1.3's breakdown (mW)
   :header-rows: 1

   * - group
     - registers
     - saving
   * - peak list keys and values
     - 4,096
     - 6.5
   * - FFT bank word groups
     - 1,024
     - 0.8
   * - estimator, record port, last record
     - 592
     - 0.9
   * - merge, loader, control, AXI response
     - 208
     - 0.3
   * - AXI slave holding registers (at half the core clock)
     - 82
     - under 0.05
   * - 154 new gates at the full clock (an ICGx2 with its small load, about 1 uW)
     -
     - -0.15
   * - all
     -
     - about 8.4

About 8.4 mW off release 1.3's 83.96 mW gives about 75.6 mW. The goal of 80.0 mW leaves room for
two things that the estimate does not count: the hold buffers that the gated trees may need beyond
release 1.3's 480, and the clock tree's own cells, whose number follows the gated branches. A trial
layout of the gated RTL (trial 22.1 in the run record, with release 1.2's settings) measured
75.19 mW at the sign-off command's power check: the registers' power fell from 15.34 to 8.59 mW,
the clock nets from 4.17 to 2.76 mW and the clock tree cells from 2.50 to 1.86 mW.

The sign-off command computes power on the final netlist with the activity of the workload
simulated on that netlist, so a gate's output toggles only in the cycles that the simulation
opens it. ``scripts/gate_activity.py`` shows that this is what the power figure counts: for each
gate it divides the toggle rate of the gate's output by that of its clock input in the sign-off
run's activity, and compares that share with the enable duty that the RTL workload run counts. The
two must agree within 0.01 for every gate, and every gate of the netlist must have both figures. A
gate counted at its ungated rate, or an enable that the RTL run never raises while the netlist's
gate toggles, fails it.

Area
~~~~

Synthesis of the gated RTL gives 51,941 cells against revision 0x03's 57,256, and an estimated
area of 16,003 um2 against 16,708 um2 (macros included): the hold multiplexers of 9,265 registers
go, and 154 gates of about 0.3 um2 come. The trial layout measured 9,460 um2 of standard cells with
the 828 spares, against release 1.3's 10,015 um2.

Clock trees
~~~~~~~~~~~

The tree builder takes every gate as a sink of the core_clk tree and builds a subtree below it,
balanced against the free branches. Global placement draws each gate to the middle of its
registers, since the gated clock net is one of the nets it weighs: in trial 22.6 a gate stood 1.8 um
from the middle of its registers at the median and 22 um at most (a loader's, with 8 registers), and
145 of the 156 gates drove their registers through one buffer level (``scripts/gate_clusters.tcl``).
A list entry's gate drives 32 registers, which clusters of 16 split evenly; with release 1.2's
clusters of 24 one leaf of 8 was left, and the registers' latencies spread wider.

Insertion falls, since a gated branch replaces a buffer level with the gate (trial 22.1: mean
244 ps against 259 ps in release 1.2). The register tree alone spreads about 16 ps in mean latency
in the trial, against about 11 ps in release 1.2, because the branches behind 156 gates are
balanced less finely than behind 2. The own skew figure is the latest late register arrival less
the earliest early sink, the SRAM clock pins included, at SS with derates and no common-path
credit; the derates alone put about 35 ps between a pin's early and late arrival. Skew at most
70 ps therefore leaves about 35 ps for the register spread and the SRAM clock advance together.

The SRAM clocks keep their advance over the registers that drive their inputs, since each SRAM
input asks for 50 ps of hold. The advance is bounded by the skew: no SRAM clock pin may arrive more
than ``macro_skew_room`` before the latest register at the tree stage, and routing and repair moved
the two about 5 ps further apart in release 1.2 and in the trial. A smaller room costs hold
buffers at the SRAM inputs. The trial kept release 1.2's room less 7 ps and measured 72.1 ps of
skew with 2,157 hold buffers, 992 of them on the FFT bank write data: the bank clocks came out 0 to
21 ps ahead of their launching registers, against 22 to 24 ps in release 1.2, and the hold repair
at the tree stage, on estimated wires, padded 326 bank inputs that were short by up to 16 ps.

Four settings follow for the layout run: the room is 60 ps, so that the final skew stays under
70 ps; sink clusters hold 16 registers; the power recovery stage takes out again every hold buffer
whose path keeps more than 10 ps of hold slack without it (its own delay at the fast corner
subtracted), in both modes, so that the routed database's extracted wires decide which buffers
stay; and the core keeps release 1.3's size, since the gated cells alone would size a smaller one.
The trials (run record) show that no setting of the room meets both the 70 ps skew and the hold
buffer limits with this tree: the bank word registers are no longer among the latest of the tree,
so the SRAM clocks cannot run far enough ahead of them.

Timing at the gates
~~~~~~~~~~~~~~~~~~~

A gate's enable must meet the clock gating setup and hold checks of the ICG cell at its clock
pin, which stands ahead of its registers in the tree. The enables are the write conditions, made
from signals that the revision 0x03 registers already used. The deepest is a peak list entry's,
through the 32-bit comparison of the new key with the entry's: its gate's clock pin arrives about
85 ps before the registers that launch the comparison, and the ICG asks for about 60 ps of setup,
so it is the thinnest (+35.7 ps at SS in trial 22.1's sign-off slack table). Two enables take
signals of the other synchronous clock: the core response gate reads the AXI slave's request and
phase (axi_clk), and the read data gate reads the core's response toggle and reset (core_clk). Both
are timed as synchronous paths, as their registers were in revision 0x03, with over 380 ps of
setup slack. The sign-off command's slack check times
every gate's setup and hold at both corners in both modes. No clock gating check is left
unconstrained, and none has an exception.

Goals
~~~~~

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - derivation
   * - workload power
     - at most 80.0 mW
     - about 5% under release 1.3's 83.96 mW; the estimate above gives about 75.6 mW, and the rest
       is kept for hold buffers and tree cells
   * - standard-cell area with the spares
     - at most 10,000 um2
     - release 1.2's goal, which the removed hold multiplexers now reach
   * - hold buffers
     - at most 500, at most 200 on the FFT bank write data
     - release 1.2's limits (own check on the final database)
   * - setup slack at SS
     - at least +18.8 ps
     - 2% of the period, kept for the metal ECOs that the spares serve
   * - hold slack at FF
     - at least +5.5 ps
     - release 1.1's figure
   * - core_clk skew at SS
     - at most 70 ps (own check), insertion at most 350 ps
     - 10 ps under the specification's limit, to restore the margin that release 1.2 left thin

The sign-off configuration ``signoff/rumilly_pta_gated.toml`` carries the first, second, fourth
and fifth as goals; the hold buffer limits and the skew bound are own checks on the final layout.

Release 1.5: the 20 GBd grade
-----------------------------

Release 1.5 is the block at a faster speed grade: a 20 GBd top rate with 16 samples per lane per
cycle as before, so core_clk and the four lane clocks run at 1.25 GHz (800 ps) and axi_clk at
625 MHz. The function is revision 0x03 with release 1.4's clock gates, and the ID reads 0x03. The
block drops into the chip where release 1.4 sits, with its outline, pins and pin order. The grade's
limits are its own (clock periods, the 127 ps lane window, port budgets of 1,035 ps on AXI and
320 ps on the record port, the 0.8 ns bound on crossings and asynchronous inputs, memory power for
the drop analysis scaled with the clock); uncertainty, IR drop, layers, the M7 share, the
acquisition bound and the die area are those of the 17 GBd grade. The grade's constraints are
``constraints/fast/func.sdc`` and ``constraints/fast/shift.sdc``: those of the 17 GBd grade with the
grade's figures, and the idle scan data ports on the record port's budget of the grade, as before.

Release 1.4 at the grade's constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's final layout (its DEF rebuilt to its checksum, with the sign-off command's extracted
parasitics) was timed under the grade's constraints in both modes, setup at SS and hold at FF
(``make fast-classes``: ``scripts/grade_timing.tcl`` takes the worst path of every failing
endpoint, and ``scripts/path_classes.py`` groups them by the register groups at their two ends).
The full table is in the run record, section Release 1.4 at the 20 GBd grade. In short:

- The functional mode at SS fails at 4,103 endpoints, worst -112.3 ps, total -198.6 ns; 34
  endpoints are below -100 ps, 249 below -80 ps, 2,026 below -50 ps.
- Hold at FF in both modes, and the shift mode at SS, fail nowhere: the shift mode keeps its 5 ns,
  and hold does not depend on the period. The lane inputs lose 23 ps of hold to the narrower
  window and keep 82.4 ps (func) and 17.2 ps (shift, where the lanes shift on core_clk).
- No failing path passes a memory: every memory input and output keeps its margin at 800 ps.
- Every port budget is met at 800 ps in the old layout (worst setup slacks at SS: lane inputs
  +46.2 ps, est_ready +51.8 ps, est_* outputs +196.0 ps, AXI inputs +122.3 ps, AXI outputs
  +206.8 ps, irq +260.1 ps, scan inputs +82.7 ps, scan outputs +68.2 ps; the resets' 0.8 ns bound
  +574.6 ps). scan_en and scan_mode are constant under case analysis, and the resets have no hold
  check by design.

.. list-table:: classes of release 1.4's layout that fail setup at SS at 800 ps
   :header-rows: 1

   * - class (from, to)
     - unit, operator
     - endpoints
     - worst (ps)
     - cells on the path
   * - A. ``factor``, ``operand`` to ``product_high``, ``product_low``
     - FFT engine, the 17 x 8 partial products of the complex multiplier
     - 212
     - -112.3
     - 37
   * - B. ``product_low``, ``product_high`` to ``product``
     - FFT engine, the partial products' sums and the complex product's add and subtract
     - 38
     - -94.6
     - 41
   * - C. ``kind``, ``product`` to ``result_top``, ``result_bottom``
     - FFT engine, the rounding add with the inverse pass's top term, selected by the pass kind
     - 70
     - -110.1
     - 34
   * - D. ``stage``, ``step``, ``kind`` to ``operand``, ``top_at_operand``, ``second_word``
     - FFT engine, the butterfly input selects from the schedule and the difference and half sum
     - 170
     - -93.1
     - 34
   * - E. ``input_value`` to ``key``
     - peak search, the two 16 x 16 squares and their sum
     - 54
     - -110.4
     - 34
   * - F. ``key`` to the list entries' ``key``, ``value`` and their clock gates' enables
     - peak search, the 32-bit compare of the new key with all eight entries, in one cycle
     - 3,419
     - -93.8
     - 32
   * - G. a list's ``key`` to ``best`` and to the next entry
     - peak search, the best-head compare of the merge, and the insert compare into the next
       entry's value
     - 38
     - -86.7
     - 32
   * - H. ``window_magnitude`` to ``lane_level``, ``lane_lag``
     - estimator, the level compare and the lag of each lane
     - 68
     - -95.3
     - 32
   * - I. ``twiddle_index`` to the twiddle ROM's ``cosine``, ``sine``
     - FFT engine to twiddle ROM, the table's decode
     - 5
     - -47.8
     - 24
   * - J. ``state`` to ``state``; the core reset to ``s_axi_rdata``; ``lane_level`` to ``record``
     - control's state machine; the synchronous reset of the AXI read data (core_clk to axi_clk);
       the record's build
     - 29
     - -26.6
     - 27

Times that the RTL counts in core cycles scale with the clock as well. One of them fails at the
grade: control keeps a strobe event live for 10 core cycles, the coincidence window W, which is
9.4 ns at 941 ps but 8.0 ns at 800 ps. The window must cover the lanes' strobe skew S = 8 ns and the
one core cycle by which a lane's synchronizer can resolve late, so at 800 ps a legal set whose last
lane is seen 11 cycles after the first would never be accepted, and starts as far apart would end
in a false alignment error (class K below). The arm delay, 5 + 10 to 7 + 10 lane and core cycles
after the latest strobe, is 12.0 to 13.6 ns at 800 ps and stays inside D = 12 to 18 ns, and a set of
two periods' strobes is still at least P - S - 1 cycle = 16.8 ns (21 cycles) apart. The capture
timeout (2,048 core cycles, 1.6 us) still leaves the 128 words of a capture (102 ns) and the
alignment wait many times over.

Release 1.4's layout was built for 941 ps: its synthesis met that clock by its estimate with
1 ps to spare, and the layout's repair stopped at +29 ps at SS. Every class above but I and J
is logic inside one unit, 24 to 41 cells deep, with no memory on the path; I (engine to the shared
twiddle table) and J (the core reset to the AXI read data, core_clk to axi_clk) cross units, and
none is a wire across the die. The
block therefore needs its logic built for 800 ps, which synthesis at the grade's constraints does:
the gated RTL synthesized at 800 ps meets the clock by the synthesis estimate (wires, clock tree,
port buffers) with 1 ps to spare, with 54,043 cells against 51,941 at 941 ps, logic area
8,050 um2 against 7,801 um2 (+3.2%), and 20.3% of the cells SLVT against 9.5% (synthesis log of
the copy at commit of this section; release 1.4's from run 27).

Fixes and their cost
~~~~~~~~~~~~~~~~~~~~

Each class is answered first by synthesis at 800 ps (faster sums and products, SLVT on the paths
that need it), then by the layout's repair (sizing, buffering, Vt) at placement, and is judged at
placement and after the tree stage. An RTL change is made for a class only where that leaves it
failing at the tree stage by more than the routed repair has recovered in release 1.4 (about
15 ps); each such change is a hunk of ``eco/rtl_fast.patch`` that names its class. The planned
change of each class, if it is needed, and its cost:

.. list-table::
   :header-rows: 1

   * - class
     - first fix
     - RTL change, if still needed
     - cycles added
   * - A, B, C, D (FFT datapath)
     - synthesis at 800 ps, SLVT, sizing
     - A or B: one more product register, so the complex product's add and subtract get a
       cycle of their own; C: the rounding base registered from ``kind`` and ``top_at_product`` a
       cycle ahead; D: the selects registered one step ahead (the schedule is known a cycle early),
       which moves a register and adds no cycle
     - A or B: 1 a stage, so 76 in an acquisition (4 windows x 19 stages, forward, pilot multiply
       and inverse, both polarizations in lockstep); C and D: none
   * - E (magnitude)
     - synthesis, SLVT
     - the two squares registered before their sum
     - 1 in an acquisition: control waits for peak search only after the last window
   * - F, G (peak lists)
     - synthesis, SLVT, sizing; each list already has its own key register, whose bits drive
       eight compares and eight selects
     - none that adds a cycle, since a list must take a new entry every cycle and updates in one
       core cycle: the compares of the next key with each entry can be made a cycle ahead, from the
       key stage's input, and registered, so that the update cycle only selects by them
     - none
   * - H (estimator)
     - synthesis, SLVT
     - the level compare registered before the lag select
     - 1 a record (1 in an acquisition)
   * - I, J
     - sizing, buffering
     - none
     - none
   * - K (strobe window)
     - none in the layout
     - the live time of a strobe event, ``LIVE_CYCLES``, 12 core cycles (9.6 ns): at least S plus
       one cycle (8.8 ns) and within W = 10 ns
     - none; the acquisition waits for the same strobe period as before

The acquisition takes 11,244 cycles in every run of the bench in release 1.4. With class K's change
alone it stays 11,244, since the window only decides which strobe period is taken; with every change of the table it would be 11,244 + 76 + 1 + 1 = 11,322, against
the bound of 13,000 at two butterflies. The strobe-to-first-write latency (at most 4 lane cycles)
is in the lane capture unit, which no class touches, and the peak list update stays one cycle.

An FFT stage whose latency grows by one cycle (classes A or B) keeps the order of its bank
accesses by drain: every event offset after the product (``AT_RESULT``, ``AT_DELAYED``,
``AT_OUTPUT``, ``AT_WRITE_FIRST``, ``AT_WRITE_SECOND``) moves by one, and so does each stage's last
step (``last_step``), so a stage ends one cycle later, after its last group's second write. The
next stage reads the bank that this stage wrote, starting with its step 0, so its first read of a
bank still comes after the last write of that bank, by the same margin as in release 1.4. The last
butterfly of a pass keeps the same margin for the same reason, and the last inverse stage, which
feeds peak search and writes no bank, ends one cycle later too. The bench's acquisition count
shows the cycles added. Such a unit would be proved to give release 1.4's outputs delayed by the
added cycle, with SymbiYosys (smtbmc on z3), or by a unit bench comparing the two cycle by cycle
where the proof cannot decide. Each FFT stage change also needs the top term's pipeline
(``top_at_partial``, ``top_at_product``) to take the same extra stage.

The clock tree at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 missed its hold buffer limits (2,366, 1,120 of them on the FFT bank write data) for the
reason that its run record gives: the tree builder hung the FFT datapath gate on a leaf of the root
tree with two levels below it, so the bank word registers arrived 266 to 281 ps at SS against
287 to 292 ps in release 1.2, while the latest register of the tree was at 283 ps. The bank clocks,
which may stand at most ``macro_skew_room`` before the latest register, then came at or after the
bank word registers' time, and every bank input that asks for 50 ps of hold took buffers.

At the grade the branches that launch into the banks are built to a set time, not left to the
builder. After the builder has built every tree, each leaf net that clocks a bank word, bank address
or write select register (``bank_launch_registers`` in the variant's settings) takes delay cells
ahead of its leaf buffer, one at a time, while its latest register stays within 3 ps of the latest
register of the tree; a cell that would carry it further is taken out again, so the skew does not
grow. The bank clocks, still scheduled against the latest register, then stand ahead of those
registers by the room that the skew leaves. The skew budget is the grade's 68 ps, so the room is
58 ps, 10 ps under the bound as release 1.4 kept 60 ps under 70. Release 1.4 ended 9.7 ps over its
room (69.7 ps against 70), so the grade can be expected to end near 68 ps as well, and the own
check holds it there. The SRAM clock advance, the sink clusters of 16, the lane and AXI trees and the
scan muxes' test inputs are as in release 1.4.

The first trial at the grade showed a second cause, which the leaves alone do not reach. The bank
words' leaves came out within 14 ps of the tree's latest register (no leaf took a delay cell), but
the bank clocks, timed at SS, arrived about 30 ps after their registers at FF, where hold binds: the
BUFx2 delay cells ahead of an SRAM clock's leaf buffer scale from SS to FF far less than the tree's
large buffers. The SRAM clocks' delay cells are therefore BUFx4f at the grade, which track the tree;
at the tree stage this took the hold buffers from 1,985 to 1,158, and those on the bank write data
from 1,468 to 516 (run record, section Release 1.5).

Delaying a leaf takes setup from the paths out of its registers and hold from the paths into them,
such as the schedule's selects; the sign-off slack check times both.

The builder's first buffer on ``core_clk`` stands at the core's edge beside the pin at the grade.
In run 28 the builder had drawn it 87 um into the block, between the two root buffers, which left
12.3 fF of wire on the clock pin and the timing models up to 3 ps looser than the block.

Timing at the gates at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enable must meet the ICG's setup at its clock pin, which stands ahead of its registers. The
deepest enable is a peak list entry's (class F, -82.1 ps for the key gates and -79.0 ps for the
value gates in release 1.4's layout at 800 ps), which synthesis at 800 ps builds for the grade as
the rest of class F. The FFT datapath gate's enable is ``busy``, one register, and the ICG's
hold at FF is checked in both modes by the sign-off command's slack check. The two enables that take signals of the
other synchronous clock (the AXI core response and read data gates) had over 380 ps at 941 ps and
keep over 230 ps at 800 ps by the same paths.

Power and area
~~~~~~~~~~~~~~

Release 1.4 spends 75.19 mW in the workload at the sign-off command's power check (TT corner, the
workload's activity on the final netlist). The same activity per cycle at 1.25 GHz scales the
switching power by 1.25 / 1.0625, to 88.5 mW; that overstates it a little, since the leakage
(1.38 mW of the cells in release 1.4's power table) does not grow with the clock. The grade adds cells: synthesis at 800 ps makes 4% more cells and 3.2% more logic
area, and larger drives switch more capacitance, so the goal keeps 4% over the scaled figure:
92.0 mW. SLVT cells leak several times as much as LVT ones: release 1.4's 4.3% of SLVT cells leak
0.021 mW at TT in its power table, so 20% of the cells would leak about 0.1 mW.

Release 1.4's standard-cell area is 9,498 um2 with its spares. The area goal, 10,500 um2, is about
10% more, for the larger cells and buffers of the faster clock and for pipeline registers should a
class need them (a product register of class A, with the top term's matching stage, adds about
620 registers, some 190 um2 and, at about 1.5 uW of clock power each at 1.25 GHz, about 1 mW).

Goals
~~~~~

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - derivation
   * - workload power
     - at most 92.0 mW
     - release 1.4's 75.19 mW x 1.25 / 1.0625 = 88.5 mW, plus 4% for faster and larger cells
   * - standard-cell area with the spares
     - at most 10,500 um2
     - release 1.4's 9,498 um2 plus about 10% for upsizing and pipeline registers
   * - setup slack at SS
     - at least +16.0 ps
     - 2% of the period, kept for the metal ECOs that the spares serve
   * - hold slack at FF
     - at least +5.5 ps
     - release 1.4's goal
   * - core_clk skew at SS
     - at most 68 ps, insertion at most 350 ps (own check)
     - the specification's 80 ps is 8.5% of its period; the same share of 800 ps
   * - lane clocks
     - insertion at most 350 ps, spread at most 40 ps, every capture flop inside the 127 ps window
       at SS and FF (own checks)
     - the specification's targets at the grade's window
   * - SLVT share
     - at most 35% of cells (own check)
     - the specification's bound
   * - hold buffers
     - at most 2,366 in all, at most 1,120 on the FFT bank write data (own check)
     - release 1.4's figures, by class against release 1.4

The sign-off configuration ``signoff/rumilly_pta_fast.toml`` includes the grade's locked limits
unchanged and carries the first four as goals; the others are own checks on the final layout.
