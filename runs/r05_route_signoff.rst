Run r05: clock tree, routing, GDS and the first whole sign-off
==============================================================

This run took the placed database of r04 (RTL commit 776def5) through the
back-end stages (``make flow-backend``, commit 2677c56 of the stages) and
then ran the whole sign-off (``signoff run signoff/gingham_eq.toml``) and
the project's own checks (``make checks``) on the result. It is the first
pass to GDS, and it is not signed off.

.. image:: r05_route.png
   :width: 100%

Stages and figures
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Notes
   * - clock tree and repair
     - 150
     - 1,527
     - +0.1
     - +2.2
     - hold buffers 2.0% of cell area
   * - global route and repair
     - 405
     - 2,360
     - -13.0
     - -3.6
     - no overflow (M2 and M3 at 31%)
   * - detailed route
     - 962
     - 10,544
     -
     -
     - 0 router violations, 378 mm of wire
   * - final, extracted
     - 84
     - 2,920
     - -11.0
     - -8.9
     - 56,155 cells, 7,524 um2, SLVT 15.7%

The tree was built with the SRAM clock pins taken off the macro tree and
hung on the register tree, and with the clock wires estimated on M5. The
flow's own clock report after routing reads:

::

   261.74         network latency u_config.g_staging[1].tap[5]$_DFF_P_/CLK
           385.78 network latency u_capture.u_sample_b0_odd_m3.addr_q[1]$_DFF_P_/CLK
   261.74  385.78 latency
           124.04 skew

The latest branch feeds the SRAM wrappers' request registers in the
capture unit, at the far east end of the band between the macro rows.

Sign-off verdict
----------------

The whole run ended in SIGNOFF FAIL with 23 checks passed, among them
bench, gatesim (every run on the synthesized and final netlists), equiv,
placement, routing, grid, power (131 mW on the workload) and ir (2.0%
against 3%). The failing items, each now listed in the pending file with
its cause:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - slack setup/func/SS
     - -11.0 ps, 27 endpoints (done_position to shadow taps)
     - 0
   * - slack hold/func/FF and hold/shift/FF
     - -8.9 ps at SRAM ce_in
     - 0
   * - clocks port_skew/func/SS
     - 55 ps, 38 port registers in u_capture
     - 50 ps
   * - clocks slew/func/TT and slew/shift/TT
     - 74 ps, 8 pins
     - 60 ps
   * - electrical slew/func/SS and slew/shift/SS
     - 354 ps, 12 pins
     - 320 ps
   * - drc rule/M6.W.2
     - 107 markers at the stacked M5-M8 power vias
     - 0
   * - rtl registers
     - 2,211 of 5,216 next states not proved
     - 0
   * - record
     - no row in runs/signoff.csv yet
     -

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
     - Limit
   * - insertion, flops and SRAM clock pins
     - 385.8 ps
     - 255.8 ps
     - 350 ps
   * - skew, flops and SRAM clock pins
     - 86.4 ps
     - 63.0 ps
     - 80 ps
   * - hold-buffer area
     - 2.34%
     -
     - under 10%
   * - SLVT share
     - 15.72%
     -
     - at most 32%
   * - scan shift, 8 chains
     - pass
     -
     -
   * - four-state reset
     - pass (RTL, synthesized and final netlists)
     -
     -

What was not done
-----------------

The run's main figures were then written to ``runs/signoff.csv`` by a
second run with ``--record`` on the same database, so the record check
has a row to compare against from now on.


No ECO round has been run on this database, and the clock tree has had
one attempt only. The RTL proof's failure is read as a naming problem of
synthesis, because the final netlist is proved equal to the synthesized
one and both pass every bench run, but that reading is not yet proved.
