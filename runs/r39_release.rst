Run r39: release 2.1 from a clean checkout
==========================================

Run r39 ran ``make signoff`` in a folder of its own, on a clean checkout
of commit f8f3b86 with an empty build folder, with ``PYTHON_EXE`` set and
the threads pinned as in every release run (8 a flow, 7 a sign-off run, 4
for the views). At 09:34, 61 minutes into the run, while both flows were
in detailed routing, the checkout was fast-forwarded to commit
b74ebfb. That commit changes only ``eco/freq_load/eco.tcl``, which only
release 1.2's ECO stage reads, and release 1.2's first stage (its
synthesis) started 94 minutes later, at 11:08. So every stage and check of
r39 ran on the files of b74ebfb, but the run did not start from that
commit, and it is not the one clean run that the release asks for.

Two earlier starts were stopped. Run r37 (commit 4d8dc6a) and run r38
(commit 381b6d1) were clean checkouts through ``make signoff``. Each was
stopped during global routing, when a trial of release 1.2's ECO on run
r36's database (below) showed that the ECO script that the run carried
built a wrong or slow load strobe. Neither reached a sign-off.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - r39
   * - derivative (``gingham_eq_taps3``)
     - SIGNOFF PASS, 29 checks, the die-area goal and ``record`` among
       them. Its final DEF and netlist equal run r36's byte for byte, and
       its GDS equals r36's but for the header dates (``make
       same-layout``).
   * - release 1.1 (``gingham_eq``)
     - SIGNOFF FAIL: 28 checks passed, ``slack`` failed with setup
       -1.8 ps at SS in the functional mode (4 of 17,467 endpoints, 4.1 ps
       in all). Hold +4.0 ps at FF.
   * - release 1.2 (``gingham_eq_freq``)
     - SIGNOFF FAIL: 29 checks passed, ``slack`` failed with setup
       -0.56 ps at SS on the same ``scan_en`` path (2 of 17,470
       endpoints). Hold +4.0 ps at FF. The ECO added 71 cells (at most
       92) and moved, removed and resized none; ``equiv`` proved all 5,404
       registers' next states equal to the patched RTL's netlist, and
       ``frozen`` passed.

``make signoff`` took 3:53:15 of wall time by ``/usr/bin/time``, while
the trials below shared the machine for about 90 minutes and a CI run for
its last 40, and its
largest process reached 14.6 GB. It ended with exit status 2, from the
``slack`` checks of release 1.1 and 1.2. Every own check of the three
configurations passed and rejected its faulty input, among them the
floorplan check, the clock checks at SS and FF in both modes and the
shift-endpoint check (5,403, 5,404 and 6,421 scan flops, each with a
setup and a hold check at ``SI``). The hand-off views of all three were
written, and their model checks put every arc within 3.0 ps of flat
timing at SS, FF and TT and rejected the faulty model. The survivor proofs
passed and their variants failed as they must, and release 1.2's model
test ``make freq-pull-in`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
     - derivative
   * - setup at SS, functional mode
     - -1.8 ps
     - -0.56 ps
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
     - 146.8 and 25.0 ps
     - 146.8 and 25.0 ps
     - 152.9 and 28.3 ps
   * - synthesized and routed cells
     - 51,741 and 55,971
     - 51,751 and 56,042
     - 61,663 and 66,163
   * - cell area
     - 7,470.8 um2
     - 7,478.8 um2
     - 8,956.8 um2
   * - wire length, power at TT
     - 370,998 um, 128.2 mW
     - 372,124 um, 128.3 mW
     - 435,716 um, 132.8 mW
   * - worst static IR drop
     - 1.83%
     - 1.83%
     - 1.83%
   * - timed endpoints
     - 29,683
     - 29,688
     - 34,945

Global route and the pin channels
---------------------------------

The global-route stage now takes gates out of the pin channels after its
legalization, as the clock-tree stage does. In release 1.1 it moved the
two ``AO222x2`` cells that failed run r36's floorplan check::

   moved 2 gates out of the pin channels: _86013_ _86021_

The derivative's global-route stage found none, and its layout is r36's.

Release 1.1's ECO
-----------------

The two moved gates change release 1.1's layout from global routing on,
and its ECO stage needed both of its rounds and still ended short:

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
   * - round 2 (margin 23.0 ps on placement estimates), repaired, then routed
     - +23.4 ps, then -0.4 ps
     - +4.0 ps
   * - round 3, run alone on r39's ECO database after the run's ECO stage
     - +21.5 ps, then +3.4 ps
     - +4.0 ps

The sign-off read -1.8 ps on the ECO stage's result, on a path from the
``scan_en`` port to a flop's ``SE`` pin, where the ECO stage read
-0.4 ps. The third round ran ``flow/eco.tcl`` alone with
``FLOW_ECO_ROUND`` = 3 on a copy of r39's ``5_3_eco`` database and its
parasitics. It resized cells without changing a footprint, so no wire was
destroyed, and the router ended with no violation. Commit 45af05a lets
the ECO stage run up to three rounds. It was made after r39's ECO stage
had run, so no sign-off has read a three-round result.

Release 1.2's ECO trials
------------------------

Release 1.2's ECO script stopped in run r36 because synthesis of the
repaired RTL puts an inverter on ``packet_control``'s output. Three
versions were tried on r36's release 1.1 database, each through the
ECO, cut and final stages and the sign-off's ``equiv`` check, run into
folders of their own:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Version
     - Result
   * - the one logic load of ``packet_control``, through buffers and
       inverters, that does not drive its own ``D`` pin (commit 4d8dc6a)
     - an ``AND3x1`` of ``packet_control``, ``word_valid``, ``word_last``
       and not ``word_header``, without ``packet_ok``, which a following
       ``AND2x2`` adds: ``equiv`` and ``rtl`` failed on all 42 ``freq``
       registers
   * - the first net after ``packet_control`` that reads every register
       of the execute strobe, copied gate by gate onto the new flag
       (commit 381b6d1)
     - the strobe was right, and ``freq[0]`` to ``freq[9]`` passed.
       ``freq[10]`` to ``freq[41]`` still failed: ``freeze_loop`` reaches
       their update terms through an ``AND2x2`` with ``pd_valid`` whose
       buffer tree also feeds other registers, so the script, which
       rewired only gates that feed ``freq`` alone, left the update
       running during a load
   * - that gate copied for ``freq``, the copy taking over the loads that
       feed only ``freq`` through copies of two buffers (commit f8f3b86)
     - ``equiv`` passed (6 of 6) and ``rtl`` passed (7 of 7), but 11
       ``freq`` bits missed setup by up to 5.7 ps, on the strobe's path
       through the hold cells' buffer and two ``AND2x2`` gates
   * - the copy as an ``AND3x2`` with the strobe as its third input, and
       the strobe taken before the hold cells' buffer (commit b74ebfb)
     - ``equiv`` passed (6 of 6). The touched endpoints kept at least
       20.5 ps of setup and 18.4 ps of hold, and the block stayed at
       +1.5 ps

On r36's database the ECO's ``frozen`` check failed, because the ECO
stage's channel clean-up moved r36's two stray ``AO222x2`` cells, which a
frozen start must keep. Release 1.1's new global-route stage takes them
out before the ECO starts, as r39 shows.

Worst paths
-----------

Written by ``flow/path_excerpt.py`` from r39's sign-off reports.

Release 1.1::

   setup func SS: slack -1.8 ps
     from scan_en
     to   u_config.g_staging[3].tap[7]$_DFF_P_
     launch clock 204.4 ps, data 6 stages, arrival 1073.5 ps
         95.3 ps  v place6788/Y (BUFx2_ASAP7_75t_SL)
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
     from u_config.snapshot0[11]$_DFF_P_
     to   u_updater.update_count[11]$_SDFFE_PN0P_
     (the same path as in the functional mode)

The derivative's worst paths are run r36's, which the run record *Run
r36: release 2.1 on run r34's build* lists: setup +2.5 ps at SS from ``u_updater.done_position[0]`` to
``u_filter.g_shadow[2].taps[8]``, hold +4.0 ps at FF in both modes from
``u_capture.error_read[35]`` to ``u_updater.product_low[2][9]``.
