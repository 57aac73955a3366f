Run r27: the three-tap derivative through placement
===================================================

Run r27 took the derivative ``gingham_eq_taps3`` from commit d19d5ab
through synthesis, floorplan and detailed placement with the release 1.1
scripts, into ``build/taps3/flow`` (``make taps3-synth``, then
``make taps3-place``). The source is the patched copy of
``make taps3-rtl``, with the WRITE_FREQ patches and ``TAPS`` = 3. The
synthesis script, its settings and the placement threads (8) are those of
release 1.1.

Synthesis
---------

Cells include the 20 macros, and logic cells include the flops. The
release 1.1 column is the synthesis of run r26 by the same script.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01, ``TAPS`` = 3
     - r26, ``TAPS`` = 2
     - r27, ``TAPS`` = 3
   * - cells
     - 70,030
     - 51,089
     - 61,087
   * - logic cells
     - 66,138
     - 48,113
     - 57,463
   * - buffers
     - 3,864
     - 2,948
     - 3,596
   * - flops
     - 6,615
     - 5,403
     - 6,421
   * - standard-cell area (um2)
     - 8,928
     - 6,568.6
     - 7,935.1

The synthesis settings of r01 (before the pipeline changes that followed
r02) gave 9,000 more cells at ``TAPS`` = 3. With the present settings the
third position costs 9,998 cells, 1,018 flops and 1,366.5 um2, against
the 12,850 logic cells and 1,208 flops per position that r01 measured.

Outline
-------

The floorplan stage ran first without a size, so that it applied the
rule of release 1.0 to the synthesized netlist::

   cell_area_um2 7935.1
   macro_area_um2 8426.9
   core_width_um 252.720
   core_height_um 126.360
   utilization_pct 51.2

The core of 252.720 x 126.360 um and the die of 257.040 x 130.680 um
(33,590.0 um2) were then frozen in ``taps3/taps3.mk``. The specification's
section Three-tap derivative gives the arithmetic.

Placement
---------

Setup at the slow corner with scan flops, clock gates, OCV derates,
setup uncertainty and ideal clocks, from ``reports/place_timing.rpt``::

   tns max -195.5
   worst slack max -38.9
   violating endpoints 61 in 8 register groups
      -38.9      6  u_config.freeze_taps -> u_capture.sample_read[*][*]
       -6.7     12  u_rotator.l4_data[*] -> u_filter.product[*][*]
       -5.7     23  u_updater.done_position[*] -> u_filter.g_shadow[*].taps[*]
       -3.3      1  u_updater.tag3_first -> u_updater.sum[*][*]
       -2.9      1  u_sincos.sin_odd[*] -> u_rotator.quadrature_sin[*][*]
       -2.2      3  u_filter.g_delay.delay_line[*] -> u_filter.product[*][*]
       -2.1     14  u_config.ki[*] -> u_loop.freq[*]
       -0.3      1  u_config.preload -> u_filter.active_taps[*]
   cells 62192 (buffers 4729, scan flops 6421), area 8542 um2, SLVT 19.8%

The worst group is release 1.1's: a flush from the configuration unit at
the north edge to the capture unit's read registers in the band, whose
last gates drive long wires (r04 gave -38.0 ps on the same path). The
repair after the clock tree closed it in release 1.1. The slack stays
within the stage's 50 ps, so the RTL was not changed.

The filter's final add of three partials has room. With the same
placement estimate, the worst setup slack into the L7 registers
(``u_filter.y_data``) was +47.3 ps, and +10.7 ps in run r26's placement
at ``TAPS`` = 2. Into the L6 partial sums it was +44.4 ps (+65.2 ps at
``TAPS`` = 2). No register was added to the filter, so O1 stays and the
port latency stays *k* + 10.

Regions
-------

``make taps3-regions`` sums the placed cells of the west region and of
the band between the macro rows by their centers, taps and macros left
out::

   regions of build/flow/3_3_place.odb (run r26)
   west    89.44 x 119.88 um,  38532 cells,   5142.1 um2, density  48.0%
   band   150.32 x  35.88 um,  14726 cells,   2032.2 um2, density  37.7%
   regions of build/taps3/flow/3_3_place.odb (run r27)
   west   102.40 x 126.36 um,  44431 cells,   6177.2 um2, density  47.7%
   band   150.32 x  42.36 um,  17761 cells,   2364.5 um2, density  37.1%

Both regions grew with the cells, so nothing was tuned.

Floorplan check
---------------

``make taps3-flow-ci`` holds the placed derivative to its own outline::

   checking build/taps3/flow/3_3_place.odb
        utilization 53.6% of a 252.72 x 126.36 um core
   pass utilization and outline
   pass macro rows, orientation and pin channels
   pass macro keep-outs and channel contents
   pass pin sides and layers
        chain lengths 802 803 802 803 803 802 803 803
   pass 8 scan chains of near-equal length
   pass signal routing layers M1 to M7
   FLOORPLAN CHECK PASSED

It rejects a flipped macro and a clock pin moved onto a power strap, as
on release 1.1, and ``make taps3-outline-fails`` shows that it rejects
the derivative's placement against release 1.1's outline of 239.760 x
119.880 um.

What went wrong
---------------

A stray ``make flow-check`` with only ``FLOW_DIR`` pointed at the
derivative's folder rebuilt that folder's synthesis and placement from
release 1.1's RTL, since the flow's default sources are release 1.1's.
``make taps3-place`` then rebuilt both from the derivative's source and
gave the same timing report and stage keys, so the clock-tree stage,
which had read the first placement, stayed up to date. Run the
derivative's stages only through its ``taps3-*`` targets.
