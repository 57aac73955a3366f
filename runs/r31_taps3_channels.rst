Run r31: the derivative with its pin channels cleared
=====================================================

Run r28's only own miss was the floorplan check on the final database:
two AO222x2 gates of the capture unit's read-data select in a pin
channel. Both stood on the band's first row at the channel's mouth after
placement (y = 44.28 um) and were one row lower, 0.15 um into the
channel's soft blockage (which ends at y = 44.16 um), after the
clock-tree stage. That stage's last legalization runs without the hard
channel blockages that placement uses, and blocking the channels there
would also push out the clock and hold buffers that the channels are
meant to hold.

The clock-tree stage (commit 4ae4896) now looks for gates other than
buffers and inverters that overlap a channel after its last
legalization, and legalizes only those again, with every other placed
cell locked and the channels blocked. Run r31 rebuilt the derivative from
that stage onwards (``make taps3-backend``, r27's placement) at 8
threads::

   blocked 10 pin channels
   moved 2 gates out of the pin channels: _101942_ _101950_
   after legalization: setup slow -0.5 ps, hold fast 4.9 ps, hold slow 18.6 ps

Release 1.1 has no such gate, so the stage moves nothing there and its
database stays equal to r26's (run r32).

.. image:: r31_taps3_route.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Stage
     - r28
     - r31
   * - global route, after repair
     - setup -24.0 ps, hold +2.4 ps
     - setup -18.2 ps, hold +2.8 ps
   * - overflow
     - 0
     - 0
   * - detailed route
     - 0 violations
     - 0 violations
   * - routed, before the ECO
     - setup -29.3 ps, hold +0.1 ps
     - setup -21.6 ps, hold +0.3 ps
   * - ECO
     - two rounds, setup +6.0 ps, hold +4.1 ps
     - one round, setup +5.2 ps, hold +4.0 ps
   * - V1 cuts moved
     - 0
     - 1 (a clock leaf net beside a clock gate's cut)
   * - final cells, area
     - 66,200, 8,955.1 um2
     - 66,210, 8,957 um2
   * - SRAM lead at SS, trunk wire
     - 19.3 ps, 57.8 um
     - 18.6 ps, 57.7 um

Sign-off and own checks
-----------------------

The whole sign-off ran on r31's build with ``--record``
(``signoff run signoff/gingham_eq_taps3.toml -j 7 --record``, into
``build/signoff/taps3_full``), beside the own checks and their faulty
inputs (``make -k taps3-checks taps3-checks-fails``). These are the two
halves of ``make taps3-signoff`` run side by side, with ``--record``
added so that ``runs/signoff.csv`` holds r31's figures in place of
r29's::

   SIGNOFF PASS gingham_eq_taps3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r31
   * - setup at SS, hold at FF
     - +6.0 ps, +4.1 ps
     - +5.2 ps, +4.0 ps
   * - IR drop, VDD and VSS
     - 1.37%, 1.83%
     - 1.37%, 1.83%
   * - DRC markers in the default draw
     - 0
     - 0
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - insertion and skew at SS
     - 222.4 ps, 40.6 ps
     - 222.8 ps, 41.9 ps
   * - floorplan check on the final database
     - failed, two gates in a channel
     - passed

The worst paths::

   setup func SS: slack +5.2 ps
     from u_rotator.l4_data[51]$_DFF_P_
     to   u_filter.product[0][117]$_DFF_P_
     launch clock 205.5 ps, data 24 stages, arrival 1113.8 ps
   hold func FF: slack +4.0 ps
     from u_filter.g_shadow[2].taps[130]$_DFF_P_
     to   u_filter.active_taps[506]$_SDFF_PN0_

The worst setup path is now the rotator's output into the filter's
products of position 0. The worst hold path ends at the scan input of an
active tap of position 2, from the shadow tap before it in its chain.

Every own check passed on r31's build: the scan shift through the 8
chains of 802 or 803 flops on the placed and final netlists, the
four-state reset on the RTL and the three netlists, insertion and skew at
both corners and modes (222.8 ps and 41.9 ps at SS), hold buffers 2.82%
and SLVT 19.76%, the 257 clock nets on the spaced rule, and the floorplan
check on the final database. Each also rejected its faulty input, and the
floorplan check rejected the derivative's placement at release 1.1's
outline.

CI ran on a clean clone of commit 47b8085, which holds this record's
build scripts, in 825 s with all 11 steps passing, while the derivative's
faulty-input checks ran beside it.

The sign-off's DRC check judges 73 of the derivative's 364 windows in a
draw. Four further draws on r31's build (``make drc-draws`` with the
derivative's configuration, seeds 1 to 4, into
``build/signoff/taps3_drc_seedN``) found no marker::

   die 257.04 x 130.68 um, 26 x 14 = 364 windows
   draw                                     windows   new  judged markers  verdict
   build/signoff/taps3_full                      73    73               0     pass
   build/signoff/taps3_drc_seed1                 73    47               0     pass
   build/signoff/taps3_drc_seed2                 73    30               0     pass
   build/signoff/taps3_drc_seed3                 73    20               0     pass
   build/signoff/taps3_drc_seed4                 73    14               0     pass
   together 184 of 364 windows, 50.5% of the die

The other 180 windows are unchecked.
