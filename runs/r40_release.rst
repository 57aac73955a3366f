Run r40: release 2.1
====================

Run r40 built release 2.1 in a folder of its own, on a clean checkout of
commit 840f3c2 with an empty build folder, with ``PYTHON_EXE`` set and the
threads pinned as in every release run (8 a flow, 7 a sign-off run, 4 for
the views). The checkout was not changed during the run. Commit 840f3c2
differs from 45af05a, which lets release 1.1's ECO stage run three rounds,
only in documents.

``make signoff`` ran twice on that checkout and build folder. The first
invocation started at 13:18 and built the derivative through its
sign-off, own checks, views and model check. At about 15:07 the kernel's
out-of-memory killer stopped release 1.1's ECO stage (``openroad``, 11.7
GB resident) after its third round had routed, while the derivative's
sign-off and a DRC draw on run r39's build (``signoff run --only drc -j
4``, section DRC draws) ran beside it. The stage failed with exit -9, and
``make signoff`` ended at 15:39 with exit status 2, after 2:21:33. The
DRC draws were stopped, and at 15:45 ``make signoff`` was started again
with no other layout or sign-off job beside it. The flow stages rerun only when the content of
their inputs changes, so every stage of the derivative and release 1.1's
stages up to detailed routing were kept. Release 1.1's ECO stage, and
every stage and check after it, ran anew. The ECO's rerun printed the same
figures in every round as the stopped one, and the derivative's sign-off,
which the second invocation runs again, gave SIGNOFF PASS with 29 checks
both times. The second invocation took 1:36:52 by ``/usr/bin/time``, its
largest process reached 12.9 GB, and it ended with exit status 0. Every
own check of the three configurations passed and rejected its faulty
input, the hand-off views were written, the model checks put every arc
within 1.3 ps of flat timing at SS, FF and TT and rejected the faulty
model, the survivor proofs passed and their variants failed as they
must, and release 1.2's model test ``make freq-pull-in`` passed.

Run r42 later lost the same stage in the same way with nothing beside
the run. The cause was that each ECO round started the next from its own
session and waited, so three sessions held the database at the third
round; the DRC draws were not needed for the kill (run record *Run r42:
release 2.1 with the ECO rounds run one after another*).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - r40
   * - derivative (``gingham_eq_taps3``)
     - SIGNOFF PASS, 29 checks, the die-area goal and ``record`` among
       them, in both invocations. Its final DEF and netlist equal runs
       r36's and r39's byte for byte, and its GDS equals r39's but for
       the header dates (``make same-layout``).
   * - release 1.1 (``gingham_eq``)
     - SIGNOFF PASS, 29 checks. Setup +3.5 ps at SS, hold +4.0 ps at FF
       in both modes.
   * - release 1.2 (``gingham_eq_freq``)
     - SIGNOFF PASS, 30 checks, ``equiv``, ``frozen`` and ``goals``
       among them. Setup +3.2 ps at SS, hold +4.0 ps at FF in both modes.
       The ECO added 71 cells (at most 92) and moved, removed and resized
       none.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
     - derivative
   * - setup at SS, functional mode
     - +3.5 ps
     - +3.2 ps
     - +2.5 ps
   * - hold at FF, both modes
     - +4.0 ps
     - +4.0 ps
     - +4.0 ps
   * - insertion and skew at SS (own check)
     - 217.5 and 37.9 ps
     - 217.5 and 37.9 ps
     - 221.2 and 38.9 ps
   * - insertion and skew at FF (own check)
     - 146.8 and 25.1 ps
     - 146.8 and 25.1 ps
     - 152.9 and 28.3 ps
   * - scan flops with a setup and a hold check in shift mode
     - 5,403 of 5,403
     - 5,404 of 5,404
     - 6,421 of 6,421
   * - synthesized and routed cells
     - 51,741 and 55,971
     - 51,751 and 56,042
     - 61,663 and 66,163
   * - cell area
     - 7,470.9 um2
     - 7,478.9 um2
     - 8,956.8 um2
   * - wire length, power at TT
     - 371,000 um, 128.2 mW
     - 372,127 um, 128.3 mW
     - 435,716 um, 132.8 mW
   * - worst static IR drop
     - 1.83%
     - 1.83%
     - 1.83%
   * - model check, worst arc against flat timing
     - 1.3 ps
     - 1.3 ps
     - 1.0 ps

After the second invocation, ``signoff run --release`` ran on r40's build
for each configuration into a folder of its own, the three side by side
at 5 threads each, in about 18 minutes. Each ended in SIGNOFF PASS with
29, 30 and 29 checks for release 1.1, release 1.2 and the derivative,
and nothing open.

The clock notes of release 1.1 and 1.2 were then written on r40's final
databases with ``make clock-note CLOCK_NOTE_RUN=r40`` and ``make
freq-clock-note CLOCK_NOTE_RUN=r40``, which ``make signoff`` does not
run.

Release 1.1's ECO
-----------------

The ECO stage ran its three rounds as in run r39's trial of the third
round on its own, and read the same figures:

.. list-table::
   :header-rows: 1

   * - Step (the ECO's own extraction)
     - Setup at SS
     - Hold at FF
   * - routed, before the ECO
     - -14.0 ps
     - +1.3 ps
   * - round 1, repaired, then routed
     - +5.6 ps, then -15.4 ps
     - +4.0 ps
   * - round 2, repaired on placement estimates, then routed
     - +23.4 ps, then -0.4 ps
     - +4.0 ps
   * - round 3, repaired on placement estimates, then routed
     - +21.5 ps, then +3.4 ps
     - +4.0 ps

The sign-off read +3.5 ps on the result, 0.1 ps better than the ECO's
own extraction. In run r39 it read 1.4 ps worse after the second round,
so the offset between the two is not fixed, and the ECO's final figure
still carries that doubt. The worst path is the one that failed in r39,
from the ``scan_en`` port to a flop's ``SE`` pin.

Release 1.2's ECO
-----------------

Release 1.2's ECO script ran on release 1.1's three-round database as in
run r39. It took WRITE_CONTROL's execute strobe from the same net and
copied the one freeze gate that ``freq`` shares with other registers::

   load strobe: _46618_, high when active, copied onto the new flag as _92230_ (INVx1_ASAP7_75t_R), _92232_ (AND3x1_ASAP7_75t_R), _92261_ (AND2x2_ASAP7_75t_R), then inverted
   freeze gates shared with other registers, copied for freq: 1 (_91497_ as AND3x2_ASAP7_75t_SL (19 loads moved, 2 buffers copied))
   worst touched endpoint: setup 21.9 ps, hold 18.4 ps
   after the ECO: setup slow 3.4 ps, hold fast 4.0 ps, hold slow 13.0 ps

.. figure:: r40_freq_route.png

   Release 1.2's routed block in run r40, with the ECO's 71 cells ringed
   in the configuration unit at the north of the west region (written by
   ``make freq-backend``)

The sign-off's ``equiv`` check proved the next states of all 5,404
registers, and their clocks and resets, equal to those of the patched
RTL's netlist, and ``frozen`` found no change of ports, pins, pin order,
outline, placement or clock tree.

DRC draws
---------

Beside the first invocation, the sign-off's DRC check ran with seeds 5
to 8 and then 1 to 4 (``make taps3-drc-draws``, ``-j 4``, at the lowest
scheduling priority) on run r39's derivative build, whose GDS equals
r40's but for the header dates. Seeds 1 to 3 and 5 to 8 finished. The
draw with seed 4 was stopped unfinished when the ECO stage had been
killed. With the sign-off's default draw, ``flow/drc_windows.py`` counts::

   draw                                     windows   new  judged markers  verdict
   build/signoff/taps3_full                      73    73               0     pass
   build/signoff/taps3_drc_seed5                 73    48               0     pass
   build/signoff/taps3_drc_seed6                 73    29               0     pass
   build/signoff/taps3_drc_seed7                 73    25               0     pass
   build/signoff/taps3_drc_seed8                 73    15               0     pass
   build/signoff/taps3_drc_seed1                 73     7               0     pass
   build/signoff/taps3_drc_seed2                 73    10               0     pass
   build/signoff/taps3_drc_seed3                 73     6               0     pass
   together 213 of 364 windows, 58.5% of the die

The other 151 windows of the derivative are unchecked.

After the run, further draws ran on r40's own build of release 1.1
(``make drc-draws`` with seeds 1 and 2) and of release 1.2 (seeds 1 to 6,
as ``make freq-drc-draws`` gives them). With the default draws::

   release 1.1: full, seeds 1 and 2     together 136 of 325 windows, 41.8% of the die, 0 markers
   release 1.2: full, seeds 1 to 6      together 179 of 325 windows, 55.1% of the die, 0 markers

After seeds 1 and 2, ``eco/freq_load/drc_cells.py`` failed, because 2 of
the 9 windows that hold the ECO's 71 cells had been judged by no draw.
With seeds 1 to 6 it passed, with every one of those windows judged by 1
to 4 draws.

Worst paths
-----------

Written by ``flow/path_excerpt.py`` from r40's sign-off reports.

Release 1.1::

   setup func SS: slack +3.5 ps
     from scan_en
     to   u_config.g_staging[3].tap[7]$_DFF_P_
     launch clock 203.1 ps, data 6 stages, arrival 1068.2 ps
         91.2 ps  v place6788/Y (BUFx2_ASAP7_75t_SL)
         82.3 ps  v place6793/Y (BUFx6f_ASAP7_75t_L)
         73.1 ps  v place6830/Y (BUFx6f_ASAP7_75t_L)
     capture clock 1158.0 ps at ^ u_config.g_staging[3].tap[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty -30.0 ps
     clock reconvergence pessimism +0.0 ps
     library setup time -56.3 ps

   hold func FF: slack +4.0 ps
     from u_config.snapshot0[11]$_DFF_P_
     to   u_updater.update_count[11]$_SDFFE_PN0P_
     launch clock 108.7 ps, data 2 stages, arrival 138.6 ps
         29.9 ps  v u_config.snapshot0[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.1 ps  v u_updater.update_count[11]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
     capture clock 139.6 ps at ^ u_updater.update_count[11]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty +8.0 ps
     clock reconvergence pessimism -20.8 ps
     library hold time +7.8 ps

   hold shift FF: slack +4.0 ps
     (the same path as in the functional mode)

Release 1.2::

   setup func SS: slack +3.2 ps
     from scan_en
     to   u_config.g_staging[3].tap[7]$_DFF_P_
     (the path of release 1.1, launch clock 203.4 ps, arrival 1068.5 ps)

   hold func FF: slack +4.0 ps
     from u_config.cfg_out_last$_DFFE_PP_
     to   u_config.response_busy$_SDFFE_PN0P_
     launch clock 107.2 ps, data 2 stages, arrival 136.3 ps
         29.1 ps  v u_config.cfg_out_last$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
          0.1 ps  v u_config.response_busy$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
     capture clock 138.5 ps at ^ u_config.response_busy$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty +8.0 ps
     clock reconvergence pessimism -19.9 ps
     library hold time +5.6 ps

   hold shift FF: slack +4.0 ps
     (the same path as in the functional mode)

The derivative's worst paths are run r36's, which its record lists:
setup +2.5 ps at SS from ``u_updater.done_position[0]`` to
``u_filter.g_shadow[2].taps[8]``, and hold +4.0 ps at FF in both modes
from ``u_capture.error_read[35]`` to ``u_updater.product_low[2][9]``.

What did not run
----------------

- The count test (``make count-check``) and its edited updaters came
  after commit 840f3c2, so ``make signoff`` in r40 did not run them. CI
  runs them.
- The mutant draws with seeds 1 to 6 were not run again on r40. The RTL
  is unchanged since the draws of commit 8a5f875, and the testbench has
  only gained checks since.
