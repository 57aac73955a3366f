Run r04: placement after the read-back select change
====================================================

This run repeated r03 on RTL commit 776def5, whose configuration unit
selects the read-back tap by index. The flow and its settings are those of
r03 (``make flow-timing flow-check``).

::

   tns max -126.2
   worst slack max -38.0
   violating endpoints 22 in 5 register groups
      -38.0      4  u_config.preload -> u_capture.sample_read[*][*]
       -6.1      8  u_rotator.l4_data[*] -> u_filter.product[*][*]
       -3.5      5  u_capture.sample_read[*][*] -> u_updater.product_low[*][*]
   cells 52648 (buffers 4290, scan flops 5404), area 7143 um2, SLVT 14.8%

The read-back path no longer shows. The worst path now runs from the
preload flag at the north edge, through the flush, to the capture unit's
read registers in the band between the macro rows. Its last two gates
drive long wires with slews of 150 to 250 ps, which the repair after
placement left in place. The stage's target of -50 ps is still met; the
path is left to the repair after the clock tree, and the RTL is not
changed for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - worst setup slack
     - -7.0 ps
     - -38.0 ps
   * - total negative slack
     - -27 ps
     - -126 ps
   * - placed cells
     - 53,311
     - 52,648
