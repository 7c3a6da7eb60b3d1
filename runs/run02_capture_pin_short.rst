Run 2: a short at a capture buffer pin
======================================

The first detailed route of the block ended with three markers that the router could not clear,
all at one pin of the XI capture buffer, and the extraction refused the layout.

::

    violation type: Short
        srcs: net:_012685_ net:VSS
        bbox = (11.9280, 20.2560) - (11.9640, 20.2800) on Layer M4
    [WARNING DRT-9910] 3 violations are left after 23 rounds; this layout does not close.
    [ERROR RCX-0572] Net _012685_ touches metal of another net.

The fakeregfile's pins are 24 nm squares on M4 at its west edge, and each lies in the band of one
of the macro's M4 supply rails, which start 48 nm further in. ``rdata_out[32]`` at y = 4.656 um is
inside the VSS rail at 4.608 to 4.704 um. The router's way into that pin ran east along M4 and met
the rail's end. Rerouting only the marked net, as the route stage did, put it back on the same way
in, because its neighbours' wires held the other tracks.

The route stage now routes again, in up to three rounds, every net on a pin of the marked instance
within a micron of each marker, so the neighbours give way as well. For this marker that is 15
nets. Run 4 routed with no marker left.

.. list-table::
   :header-rows: 1

   * - run
     - markers after routing
   * - 2
     - 3
   * - 4
     - 0
