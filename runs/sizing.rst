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
under it. The placed design of run 6 held 68,610 cells, 37% over the estimate, of which 6,452
were hold buffers. With the SRAM clocks scheduled ahead of their registers, the scan chains
ordered along the trees and hold repair kept to the ends that miss the margin, run 11 places
63,638 cells, 27% over the estimate: the clock trees, the port buffers, the matched lane data
paths, the scan enable tree, five lock-up latches and 1,225 hold buffers come on top of the
synthesized netlist (``hold_classes`` gives them by class). The count at one butterfly was not placed. The peak lists are the largest
part (about 14,000 cells a polarization at two butterflies), ahead of the FFT engines (about
13,000 each).
