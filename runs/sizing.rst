Sizing the butterfly count
==========================

``BUTTERFLIES`` was set by synthesizing the whole block at each supported value, with the flow's
synthesis settings at the slow corner, and choosing the count nearest the specification's estimate
of about 50,000 placed cells.

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLIES``
     - synthesized cells
     - registers
     - cell and macro area um2
     - acquisition cycles
   * - 1
     - 35,899
     - 7,844
     - 13,591
     - about 21,750 (scaled bar 26,000)
   * - 2
     - 57,256
     - 11,438
     - 16,708
     - 11,244

Two butterflies come nearest, 15% over the estimate, and are built. One butterfly would be 28%
under it. The placed design of run 6 holds 68,610 cells, 37% over the estimate: the clock trees,
the port buffers, the matched lane data paths, the scan enable tree and about 5,500 hold buffers
(4,454 after the clock tree, 48 at global route and 959 in the ECO, from the stage logs) come on
top of the synthesized netlist. The count at one butterfly was not placed. The peak lists are the largest
part (about 14,000 cells a polarization at two butterflies), ahead of the FFT engines (about
13,000 each).
