Run r28: the three-tap derivative routed and signed off once
============================================================

Run r28 took the derivative ``gingham_eq_taps3`` from run r27's placement
through the clock tree, global and detailed routing, the ECO and V1 cut
stages, fill and GDS with the release 1.1 scripts at 8 threads
(``make taps3-backend``, commit 0d348be), and then ran
``make taps3-signoff``: the whole sign-off of ``gingham_eq_taps3`` into
``build/signoff/taps3_full`` and the own checks on the derivative's build.
Nothing was tuned for the derivative. Run r29 repeated the whole sign-off
with ``--record`` on the same build, because r28's only miss was the
missing row of the derivative in ``runs/signoff.csv``.

.. image:: r28_taps3_route.png
   :width: 100%

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - clock tree
     - 6
     - skew 75.2 ps at SS on estimated wires; after repair and legalization setup -0.5 ps, hold +4.9 ps at FF
   * - global route
     - 19
     - no overflow; setup -42.8 ps, after repair -24.0 ps; hold +2.4 ps at FF
   * - detailed route
     - 25
     - 0 violations
   * - ECO
     - 33
     - two rounds; setup -29.3 ps before, +6.0 ps after; hold +0.1 ps before, +4.1 ps after; 29 hold buffers
   * - V1 cuts
     - 1
     - 0 nets with a V1 cut under 23 nm from a cell's V1 cut
   * - final and GDS
     - 2
     - 66,200 cells, 8,955.1 um2

Sign-off
--------

Every check of r28 passed or had nothing to judge, except ``record``::

   ERROR record  0 of 1 items passed
       error: run: runs/signoff.csv has no row for gingham_eq_taps3: run once with --record, and commit it

Run r29 (``signoff run signoff/gingham_eq_taps3.toml -j 7 --record``, into
``build/signoff/taps3_record``) wrote the derivative's rows into
``runs/signoff.csv`` and ended in SIGNOFF PASS. The derivative's limits
have no die-area goal yet, so that verdict does not hold its outline to
a bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r26)
     - Derivative (r28)
   * - setup at SS, func
     - +5.0 ps
     - +6.0 ps
   * - hold at FF
     - +4.0 ps
     - +4.1 ps
   * - IR drop, VDD and VSS
     - 1.43%, 1.83%
     - 1.37%, 1.83%
   * - DRC markers in the default draw
     - 0
     - 0
   * - routed cells
     - 57,038
     - 66,200
   * - standard-cell area
     - 7,551 um2
     - 8,955.1 um2
   * - die
     - 244.08 x 124.20 um
     - 257.04 x 130.68 um
   * - power on the workload
     - 128.8 mW
     - 132.8 mW
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%

The worst paths, from ``flow/path_excerpt.py`` on r28's sign-off
reports::

   setup func SS: slack +6.0 ps
     from u_config.response_word[0]$_SDFFE_PP0P_
     to   u_config.cfg_out_data[9]$_SDFFCE_PP0P_
     launch clock 199.2 ps, data 18 stages, arrival 1126.9 ps
   hold func FF: slack +4.1 ps
     from u_filter.g_shadow[2].taps[89]$_DFF_P_
     to   u_filter.active_taps[473]$_SDFF_PN0_
     launch clock 111.0 ps, data 3 stages, arrival 151.0 ps

The worst setup path is the read-back's response select into the
configuration output register, and the worst hold path the shadow taps'
load into position 2's active taps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, placed and final
     - passed, 8 chains of 802 or 803 flops, 6,421 flops
   * - four-state reset on the RTL, synthesized, placed and final netlists
     - passed, 75 cycles with every control output known
   * - insertion and skew at SS, flops and SRAM clock pins
     - 222.4 ps and 40.6 ps (limits 350 and 80)
   * - insertion and skew at FF
     - 148.7 ps and 25.9 ps
   * - hold buffers and SLVT
     - 2.82% of standard-cell area and 19.77% of cells (limits 10% and 32%)
   * - clock nets on the spaced rule
     - passed, 257 nets
   * - floorplan check on the final database
     - FAILED: two AO222x2 cells in a pin channel

Each own check also rejected its faulty input (``make taps3-checks-fails``):
a cut and a swapped scan chain, a reset check with an unknown control
output, a database without a tree, an all-SLVT copy, a clock spacing rule
that the wires do not keep, a cell in a keep-out, a flipped macro and a
clock pin on a power strap. The target that runs the floorplan check at
release 1.1's outline failed in r28, because it passed the derivative's
own outline to the check; it now takes release 1.1's outline from the
flow's settings, and the check rejects the derivative there.

The floorplan check fails the final database on channel contents::

   FAIL macro keep-outs and channel contents
        _101942_ (AO222x2_ASAP7_75t_R) lies in a pin channel, which holds only buffers and inverters
        _101950_ (AO222x2_ASAP7_75t_R) lies in a pin channel, which holds only buffers and inverters

The placed database passed this check. Both cells are in the capture
unit's read-data select, on the worst path of r27, and they are in the
channel from the clock-tree stage on, whose timing repair and
legalization run without the hard channel blockages of placement. The
miss stood in ``signoff/pending`` until run r31 closed it.

Clock
-----

``make taps3-clock-note CLOCK_NOTE_RUN=r28`` wrote the clock figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r21)
     - Derivative (r28)
   * - SRAM clock pins ahead of the flop mean at SS
     - 18.2 ps
     - 19.3 ps
   * - trunk wire, clock port to root
     - 71.9 um
     - 57.8 um
   * - clock net of the port
     - round the south SRAM on M4 and M5
     - straight north on M5 over the SRAM, 45.8 um

The die's center line again lies over a south-row SRAM
(``u_capture.u_sample_b0_odd_m0``, 122.92 to 131.28 um), but in r28 the
global router took the port's net straight north on M5 over the macro to
the pin buffer, as the plan had it, with a jog of 0.5 um on M4 at the
pin. No script was changed for that, so release 1.1's detour stays.

The SRAM lead is 19.3 ps against the 30 ps planned. A trial clock-tree
stage with ``FLOW_CLOCK_SRAM_LEVELS`` = 4 in place of 2, on r27's
placement and at 4 threads, hung the SRAM buffers two levels higher. The
SRAM arrivals then spread from 180.8 to 207.9 ps against leaves of 207.2
to 256.5 ps, and the skew at SS rose to 107.8 ps, over the limit of 80 ps.
The trial was stopped during its hold repair, and the setting stays at 2.

CI
--

``.ci/run`` ran on clean clones with an empty HOME, with the released
block's flow through placement in the background:

.. list-table::
   :header-rows: 1

   * - Commit
     - Machine
     - Steps
     - Time
   * - 0d348be
     - two routing runs of 8 threads beside it
     - 11 passed
     - 744 s, of which the flow ran 743 s
   * - dcd7f2c
     - the derivative's own checks beside it
     - 11 passed
     - 635 s

Release 1.2.1's nine steps in series took 1,130 to 1,200 s on an idle
machine (run r26's record).

What went unchecked
-------------------

The sign-off's DRC deck judged its default draw of 73 of the derivative's 364 windows.
Further draws followed on run r31's build. The hand-off views, the
timing models and their check against flat timing were not built for the
derivative.
