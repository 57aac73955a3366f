Run r03: placement at TAPS = 2
==============================

This run took the ``TAPS`` = 2 RTL (commit 0cd139f) through the whole flow
to placement with ``make flow-timing flow-check`` on 8 threads for
placement and 4 elsewhere. It includes the timing fixes that followed
r02: the updater fetches its macro words a cycle ahead of the walk counter
and splits the tap update over two stages, and the phase detector forms
its terms as shift-adds. The configuration unit's indexed read-back select
(commit 776def5) landed after this netlist was made.

.. image:: r03_place.png
   :width: 100%

The core is 239.76 x 119.88 um (die 244.08 x 124.20 um), sized from the
synthesized area at 52% utilization, and 54.8% once placed. The macro rows
take the east 150.3 um, which leaves the west region 89 um wide against
the 114 um of the first estimate. The floorplan check passes every item:

::

   pass utilization and outline
   pass macro rows, orientation and pin channels
   pass macro keep-outs and channel contents
   pass pin sides and layers
        chain lengths 675 676 675 676 675 676 675 676
   pass 8 scan chains of near-equal length
   pass signal routing layers M1 to M7
   FLOORPLAN CHECK PASSED

Setup at the slow corner with ideal clocks, scan flops, clock gates, OCV
derates and 30 ps of uncertainty in:

::

   tns max -27.3
   worst slack max -7.0
   violating endpoints 16 in 6 register groups
       -7.0      7  u_rotator.l4_data[*] -> u_filter.product[*][*]
       -1.9      1  u_updater.tag2_half -> u_updater.product_low[*][*]
       -1.7      1  u_updater.tag3_first -> u_updater.sum[*][*]
   cells 53311 (buffers 4663, scan flops 5404), area 7184 um2, SLVT 17.3%

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (``TAPS`` = 3)
     - r03 (``TAPS`` = 2)
   * - worst setup slack
     - -177.7 ps
     - -7.0 ps
   * - total negative slack
     - -200.4 ns
     - -27.3 ps
   * - placed cells
     - not recorded
     - 53,311
   * - core
     - 261.8 x 130.7 um
     - 239.8 x 119.9 um

The stage's target of -50 ps is met. The worst path is the L4 sample
fanout into the L5 products: the 64-bit derotated sample drives all 32
products through two buffer levels (about 200 ps) before the multiplier
starts. The early sign-off run on this database
(``signoff run --early build/flow/3_3_place.odb``) passed lock, taps,
exceptions, constrained and sdc. Hold, the clock tree and the fast corner
were not run here.
