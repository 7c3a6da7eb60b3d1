Run 5: hold buffers at the capture buffers, and shift-mode hold
=================================================================

The first ECO round on the routed block (run 4) found no setup miss and 66 hold misses at SS and
FF, all at the capture buffers' inputs, whose typical-only views ask for about 50 ps of hold. The
repair added buffers there and routed 1,822 nets again. The reroute ended with seven markers at
two capture buffers, the same kind of short to a macro's M4 rail as in run 2, because the ECO's
route did not yet take the neighbouring pins' nets along:

::

    violation type: Short
        srcs: net:_026409_ net:VDD
        bbox = (11.9280, 214.5120) - (11.9640, 214.5360) on Layer M4
    [WARNING DRT-9910] 7 violations are left after 12 rounds; this layout does not close.

Route and ECO now share one routine that routes, then routes again the nets of every pin near a
marker. With it the ECO's reroute ended with no marker, and the functional mode met timing at both
corners.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (run 4)
     - after the ECO
   * - setup WNS at SS
     - +29.2 ps
     - +29.1 ps
   * - hold WNS at SS / FF
     - +21.8 / +8.5 ps
     - +29.3 / +12.4 ps
   * - shift hold WNS at SS / FF
     - -9.2 / -9.4 ps
     - -9.2 / -9.4 ps
   * - route markers
     - 0
     - 0

The shift-mode miss was untouched, because the repair worked in the functional mode alone. The
worst path runs from ``lane_xi_sync`` through the four matching buffers to its rising-edge capture
flop, which in shift mode is clocked from ``core_clk`` through the XI root mux, 177 ps after the
clock source against a mean arrival of 128 ps, so the input's hold at the mean arrival misses by
9.4 ps at FF. Four more lane inputs miss by less than 1 ps. The ECO now repairs hold in shift mode
as well, and repairs setup in the functional mode again after it, since the added delay is on the
lane data paths.
