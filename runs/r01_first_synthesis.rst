Run r01: first synthesis and the choice of TAPS
===============================================

The first flat synthesis of the full RTL (commit 640ac47) was run with the
flow's synthesis stage (``make flow-synth``) at each legal value of
``TAPS``, with the slow-corner ASAP7 libraries (LVT, RVT and SLVT) and the
flow's settings at the time: Booth multipliers, Kogge-Stone carry chains
and an ABC delay target of 700 ps. Logic cells are counted without
buffers, ties and macros, as the specification's size rule asks.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - logic cells
     - buffers
     - flops
     - standard-cell area (um2)
   * - 2
     - 56,427
     - 53,290
     - 3,109
     - 5,407
     - 7,166
   * - 3
     - 70,030
     - 66,138
     - 3,864
     - 6,615
     - 8,928
   * - 4
     - 83,519
     - 78,950
     - 4,541
     - 7,823
     - 10,683

Each tap position costs about 12,850 logic cells and 1,208 flops. The
filter came out about a quarter larger than the plan's estimate, so
``TAPS`` = 3 lands at 66,000 cells. ``TAPS`` = 2 is nearest the planned
50,000 cells and was chosen (commit 485447a). The model, the vectors and
the RTL default were changed together, and all twelve testbench runs pass
at ``TAPS`` = 2 with 2,048 clocks per update.

At 52% utilization the synthesized area gives a provisional outline of
about 245 x 122 um at ``TAPS`` = 2 (cells plus 8,427 um2 of macros). The
outline is fixed at RTL freeze.
