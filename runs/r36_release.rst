Run r36: release 2.1 on run r34's build
=======================================

Run r36 ran ``make signoff`` at commit 63899bc in run r34's folder, after
a ``git pull`` that left the checkout clean. Run r34 had built every stage
up to detailed routing from an empty build folder at commit 515e871, and
the inputs of those stages (RTL, constraints and stage scripts) are the
same at 63899bc, so ``flow/stage.py`` took them as up to date. Release
1.1's ECO stage was also up to date: it had been run on r34's database
with the committed ``flow/eco.tcl``, the first round in r34's own
session and the second in a session of its own (run record *Run r34:
second ECO round stopped*).
Every later stage, every sign-off run, own check, hand-off view, model
check and proof ran in r36. It is therefore not a clean run from an
empty build folder, and release 2.1 is not signed off by it.

``make signoff`` took 103.5 minutes of wall time (1:43:32 by
``/usr/bin/time``), and its largest process reached 14.6 GB. It ended
with exit status 2, from release 1.1's floorplan check and slow-corner
functional clock check and from release 1.2's ECO stage.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - r36
   * - sign-off, release 1.1 (``gingham_eq``)
     - SIGNOFF PASS, 29 checks, ``record`` among them
   * - own checks, release 1.1
     - all passed and every faulty input rejected, except the floorplan
       check (below) and the slow-corner functional clock check, which
       read a parasitics file that the slow shift-mode check was writing
       at the same time (STA-1670). Run again alone with commit 8798a92,
       which gives each mode its own file, that check passed
   * - release 1.2 (``gingham_eq_freq``)
     - ECO stage stopped: ``packet_control's output has 0 logic loads, not
       one packet end gate``; no layout, no sign-off
   * - derivative (``gingham_eq_taps3``)
     - SIGNOFF PASS, 29 checks, the die-area goal and ``record`` among
       them; own checks passed and rejected their faulty inputs (scan shift, reset, cell mix, clock tree at both corners in both modes, clock spacing, floorplan, shift endpoints); hand-off views written; model check within 3.0 ps at SS, FF and TT, faulty model rejected; clock note written; 16 survivor proofs passed and their 14 variants failed as they must

Release 1.1's hand-off views were all written, and its model check put
every arc of the SS, FF and TT models within 3.0 ps of flat timing and
rejected the faulty model (+16.9 ps on ``out_data[5]``). Its survivor
proofs passed and their variants failed as they must. The handed-off
``gingham_eq_shift.sdc`` holds the ``SE`` pins of the 5,403 scan flops at
1 and not the ``scan_en`` port.

Release 1.2's ECO script copies the gate that ends a WRITE_CONTROL packet
from ``packet_control``'s output. In release 2.1's netlist that output
drives an inverter, which drives two gates (``AO21x1`` and ``AND3x1``),
so the script finds no gate on the flop's output and stops.

Release 1.1's floorplan check fails on two ``AO222x2`` cells in a pin
channel::

   FAIL macro keep-outs and channel contents
        _86013_ (AO222x2_ASAP7_75t_R) lies in a pin channel, which holds only buffers and inverters
        _86021_ (AO222x2_ASAP7_75t_R) lies in a pin channel, which holds only buffers and inverters

The check passes on ``4_1_cts`` and fails from ``5_1_grt`` on, so the
global-route stage's repair and legalization moved them there. The
clock-tree stage takes such gates out of the channels with the channels
blocked, and the global-route stage has no such step.

Figures
-------

Release 1.1 against run r26, the last signed-off two-tap layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r36
   * - setup at SS, functional mode
     - +6.6 ps
     - +1.5 ps
   * - hold at FF, functional and shift mode
     - +4.1 ps
     - +4.2 ps
   * - setup at SS, shift mode
     - not recorded
     - +5,510.3 ps
   * - insertion at SS and FF (own check)
     - 231.0 and 158.2 ps
     - 216.3 and 146.3 ps
   * - skew at SS and FF (own check)
     - 44.6 and 33.7 ps
     - 36.7 and 24.5 ps
   * - synthesized cells, cell area
     - 51,069, 7,486.9 um2
     - 51,741, 7,471.2 um2
   * - hold buffers, SLVT share
     - 3.13%, 14.0%
     - 2.86%, 15.16%
   * - wire length, power at TT
     - 375,254 um, 128.7 mW
     - 370,983 um, 128.2 mW
   * - worst static IR drop
     - 1.83%
     - 1.83%
   * - timed endpoints
     - 29,541
     - 29,683

The derivative against run r33, release 2.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - r33
     - r36
   * - setup at SS, functional mode
     - +5.2 ps
     - +2.5 ps
   * - hold at FF, functional and shift mode
     - +4.0 ps
     - +4.0 ps
   * - setup at SS, shift mode
     - not recorded
     - +5,512.3 ps
   * - ECO rounds
     - one
     - one (+2.5 ps after routing)
   * - synthesized and routed cells
     - 61,067 and 66,210
     - 61,663 and 66,163
   * - cell area, die area
     - 8,956.7 um2, 33,589.99 um2
     - 8,956.8 um2, 33,589.99 um2
   * - wire length, power at TT
     - 434,621 um, 132.8 mW
     - 435,716 um, 132.8 mW
   * - worst static IR drop
     - 1.83%
     - 1.83%
   * - timed endpoints
     - 34,808
     - 34,945
   * - sign-off skew, latency, port skew, clock slew at TT
     - not listed here
     - 28.8 ps, 186.9 ps, 17.8 ps, 42.4 ps
   * - RTL simulation of the twelve runs
     - 1.17 s
     - 1.36 s


Shift mode
----------

The shift-mode SDC now holds the scan flops' ``SE`` pins at 1 and leaves
the clock gates' ``SE`` free. On release 1.1's final database the own check
``checks-shift-endpoints`` finds a setup and a hold check at the ``SI``
pin of each of the 5,403 scan flops, 2,730 of which are clocked straight
from a clock gate. With the old SDC, which held the ``scan_en`` port,
2,923 scan flops had no check: the gated ones, and those whose scan
input comes from a gated one. The sign-off's count of timed endpoints
rose from 29,541 in r26 to 29,683. Release 1.1's worst shift-mode hold
path, +4.2 ps at FF, runs between two registers of the capture unit's
read bank, which the read gate ``u_capture.u_read_gate`` clocks, so that
mode now judges them. The derivative's shift-mode hold, +4.0 ps at FF, equals its functional-mode hold, and its count of timed endpoints rose from 34,808 in r33 to 34,945. On its final database the own check finds a setup and a hold check at all 6,421 scan flops, 3,308 of them clocked straight from a clock gate, and the old SDC leaves 3,480 without one.

Worst paths
-----------

Written by ``flow/path_excerpt.py`` from r36's sign-off reports.

Release 1.1::

   setup func SS: slack +1.5 ps
     from u_updater.done_position[0]$_SDFF_PN0_
     to   u_filter.g_shadow[0].taps[176]$_DFF_P_
     launch clock 203.2 ps, data 27 stages, arrival 1113.8 ps
         89.0 ps  ^ place4204/Y (BUFx6f_ASAP7_75t_SL)
         65.7 ps  v _85449_/Y (XNOR2x2_ASAP7_75t_R)
         59.3 ps  v u_updater.done_position[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
     capture clock 1156.1 ps at ^ u_filter.g_shadow[0].taps[176]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty -30.0 ps
     clock reconvergence pessimism +13.8 ps
     library setup time -24.7 ps

   hold func FF: slack +4.2 ps
     from u_capture.error_read[4]$_DFF_P_
     to   u_capture.error_read[41]$_DFF_P_
     launch clock 106.7 ps, data 2 stages, arrival 137.2 ps
         30.4 ps  v u_capture.error_read[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.1 ps  v u_capture.error_read[41]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     capture clock 138.3 ps at ^ u_capture.error_read[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty +8.0 ps
     clock reconvergence pessimism -20.3 ps
     library hold time +6.9 ps

   setup shift SS: slack +5510.3 ps
     from scan_en
     to   u_config.g_staging[23].u_gate.u_icg
     launch clock 203.2 ps, data 6 stages, arrival 4549.3 ps
         80.1 ps  ^ place6793/Y (BUFx6f_ASAP7_75t_L)
         72.7 ps  ^ load_slew10031/Y (BUFx16f_ASAP7_75t_R)
         71.6 ps  ^ place6790/Y (BUFx6f_ASAP7_75t_L)
     capture clock 10131.7 ps at ^ u_config.g_staging[23].u_gate.u_icg/CLK (ICGx3_ASAP7_75t_SL)
     clock uncertainty -30.0 ps
     clock reconvergence pessimism +0.0 ps
     library setup time -42.1 ps

   hold shift FF: slack +4.2 ps
     from u_capture.error_read[4]$_DFF_P_
     to   u_capture.error_read[41]$_DFF_P_
     launch clock 106.7 ps, data 2 stages, arrival 137.2 ps
         30.4 ps  v u_capture.error_read[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.1 ps  v u_capture.error_read[41]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     capture clock 138.3 ps at ^ u_capture.error_read[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty +8.0 ps
     clock reconvergence pessimism -20.3 ps
     library hold time +6.9 ps

The derivative::

   setup func SS: slack +2.5 ps
     from u_updater.done_position[0]$_SDFF_PN0_
     to   u_filter.g_shadow[2].taps[8]$_DFF_P_
     launch clock 209.2 ps, data 26 stages, arrival 1102.3 ps
         77.1 ps  v place4243/Y (BUFx5_ASAP7_75t_L)
         71.6 ps  v u_updater.done_position[0]$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_SL)
         67.3 ps  v _098249_/Y (AND3x1_ASAP7_75t_R)
     capture clock 1161.6 ps at ^ u_filter.g_shadow[2].taps[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty -30.0 ps
     clock reconvergence pessimism +6.8 ps
     library setup time -33.6 ps

   hold func FF: slack +4.0 ps
     from u_capture.error_read[35]$_DFF_P_
     to   u_updater.product_low[2][9]$_DFF_P_
     launch clock 111.3 ps, data 2 stages, arrival 142.6 ps
         31.1 ps  v u_capture.error_read[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.2 ps  v u_updater.product_low[2][9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     capture clock 142.0 ps at ^ u_updater.product_low[2][9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty +8.0 ps
     clock reconvergence pessimism -18.2 ps
     library hold time +6.8 ps

   setup shift SS: slack +5512.3 ps
     from scan_en
     to   u_config.g_staging[24].u_gate.u_icg
     launch clock 208.9 ps, data 6 stages, arrival 4530.1 ps
         79.8 ps  ^ place7316/Y (BUFx2_ASAP7_75t_L)
         68.5 ps  ^ place7347/Y (BUFx6f_ASAP7_75t_L)
         65.5 ps  ^ place7322/Y (BUFx6f_ASAP7_75t_L)
     capture clock 10143.5 ps at ^ u_config.g_staging[24].u_gate.u_icg/CLK (ICGx6p67DC_ASAP7_75t_SL)
     clock uncertainty -30.0 ps
     clock reconvergence pessimism +0.0 ps
     library setup time -71.1 ps

   hold shift FF: slack +4.0 ps
     from u_capture.error_read[35]$_DFF_P_
     to   u_updater.product_low[2][9]$_DFF_P_
     launch clock 111.3 ps, data 2 stages, arrival 142.6 ps
         31.1 ps  v u_capture.error_read[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.2 ps  v u_updater.product_low[2][9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     capture clock 142.0 ps at ^ u_updater.product_low[2][9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty +8.0 ps
     clock reconvergence pessimism -18.2 ps
     library hold time +6.8 ps

