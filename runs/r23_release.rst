Runs r22 and r23: release 1.2
=============================

Release 1.2 adds the WRITE_FREQ message, which loads the carrier loop's
frequency estimate, as a functional ECO on release 1.1's routed database.
The RTL, bench and model changes are patches in ``eco/freq_load/``, which
make applies to a copy in ``build/freq/src``. The frozen synthesis script
turns the patched RTL into the ECO's reference netlist, and the ECO stage
``eco/freq_load/eco.tcl`` edits ``build/flow/6_final.odb`` as make
rebuilds it from the frozen scripts. The frozen V1 cut, final and GDS
stages then run on the ECO's own folder, ``build/freq/flow``.

Trial run r22 was the ECO on run r21's database in the working tree, at
commits fc09186 to 5612545. ``signoff run --record`` on it wrote the
ECO's rows of ``runs/signoff.csv``, and the DRC draws below ran on it.
Run r23 was a clean checkout of commit 6cb775b with an empty build
folder, through one ``make signoff`` at 8 threads, which took 109
minutes with release 1.1's and the ECO's halves side by side. It rebuilt release 1.1,
whose final DEF and netlist equal r21's byte for byte, and ran the ECO on
it. The ECO's report and its list of new cells equal r22's line for line,
and so does its final DEF.
After ``make signoff``, ``signoff run signoff/gingham_eq_freq.toml
--release`` ran on the same build, and beside it ``signoff run
signoff/gingham_eq.toml --release``, which passed too (29 checks,
nothing open).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - r23
   * - ``make signoff``, release 1.1 (``gingham_eq``)
     - SIGNOFF PASS, 29 checks
   * - ``make signoff``, release 1.2 (``gingham_eq_freq``)
     - SIGNOFF PASS, 30 checks (frozen included)
   * - own checks and their faulty inputs, both builds
     - all passed, each faulty input rejected; on the ECO the scan shift ran through 8 chains of 5,404 flops, and the floorplan check judged all sections but the keep-outs, which it holds for the new cells only
   * - hand-off views and model check, both builds
     - every view written for both; 1.2 ps at SS, FF and TT for both; faulty model rejected (+18.2 ps)
   * - model test ``make freq-pull-in`` and its faulty input
     - passed; fails as it must with the load skipped
   * - ``signoff run signoff/gingham_eq_freq.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open

The sign-off's lines for the ECO (r23)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 107 s
   PASS  electrical   13 of 13 items passed, 108 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  corners      11 of 11 items passed, 125 s
   PASS  bench        15 of 15 items passed, 133 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  crossings    2 of 2 items passed, 138 s
   PASS  frozen       7 of 7 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  exceptions   3 of 3 items passed, 211 s
   PASS  constrained  19 of 19 items passed, 211 s
   PASS  clocks       10 of 10 items passed, 211 s
   PASS  sdc          20 of 20 items passed, 211 s
   PASS  macros       11 of 11 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  power        3 of 3 items passed, 287 s
   PASS  routing      6 of 6 items passed, 357 s
   PASS  ir           2 of 2 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 459 s
   PASS  rtl          7 of 7 items passed, 626 s
   PASS  drc          3 of 3 items passed, 645 s
   PASS  mutants      2 of 2 items passed, 670 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gingham_eq_freq: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO
-------

The stage finds its objects by query. Registers are found by their RTL
names, the load strobe by copying the one logic load of
``packet_control``'s output, the freeze term by the inputs of
``freeze_loop`` whose gates feed only ``freq``'s D pins, and each bit's
hold side by the one pin within two gates of its D pin that reads the
bit's own output. The stage's report gives::

   load strobe: copy of _90079_ (OR4x1_ASAP7_75t_SL) with pin A on the new flag
   freeze inputs on freq's select: 2 (_88984_/B, _89330_/B)
   freq[26]: hold pin _89451_/A1, inverted polarity
   scan: u_config.packet_control$_SDFFE_PN0P_ -> new flag -> u_config.packet_required\[5\]$_SDFFE_PN0P_, all on u_config.config_clk
   new cells: 65
   wires of 98 changed nets destroyed
   router violations 0
   touched endpoints: 47

The 65 cells are the flag ``u_config.packet_freq$_SDFFE_PN0P_``, 19
cells of decode, count check, flag logic and strobe beside the word
register, and in the phase loop 42 hold-side cells (``freq_hold_0`` to
``freq_hold_41``), the freeze gate and a buffer and an inverter for the
strobe. They are listed with their places in ``r23_freq_cells.txt``,
and every touched endpoint with its slack after routing in
``r23_freq_eco.txt``. Both files are copies of the stage's reports.
The edit needed no hold buffer, since every touched endpoint kept at
least 17.4 ps of hold. The frozen cut stage found no router via within
23 nm of a cell's V1 cut::

   round 1: 0 nets with a V1 cut under 23 nm corner to corner from a cell's V1 cut

The flag sits in chain 3 between ``packet_control`` and
``packet_required[5]``, all three on the configuration unit's gated
clock, so both new scan links stay inside one leaf. Chain 3 now has 676
flops.

The plan estimated about 45 muxes and decode gates and one flop, and the
sign-off configuration bounds the change at twice that, 92 cells. The
decode and count check could share no net of release 1.1's synthesized
decode, so they are built from the word register's outputs.

Before and after
----------------

Release 1.1 is run r21. Slack is the sign-off's, setup at SS and hold at
FF. The touched endpoints' slack before the ECO was timed by the same
commands on r21's final database and SPEF, and after it by the ECO
stage on its extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r21
     - r23 (ECO)
   * - setup at SS, func
     - 0 ps
     - +5.0 ps
     - +5.0 ps, the same path
   * - hold at FF, func and shift
     - 0 ps
     - +4.0 ps
     - +4.0 ps, the same path
   * - touched endpoints, worst setup at SS
     - 0 ps
     - +18.7 ps (``freq[26]``)
     - +16.5 ps (``freq[26]``)
   * - touched endpoints, worst hold at either corner
     - 0 ps
     - +30.5 ps among the ``freq`` D pins
     - +17.4 ps (the flag's scan input), +29.9 ps among the ``freq`` D pins
   * - insertion, SS / FF
     - 350 ps
     - 231.0 / 158.2 ps
     - 231.0 / 158.2 ps
   * - skew, SS / FF
     - 80 ps
     - 44.6 / 33.7 ps
     - 44.6 / 33.7 ps
   * - flops clocked
     - none
     - 5,403
     - 5,404
   * - hold buffers, SLVT share
     - under 10%, 32%
     - 3,239, 3.13%, 14.0%
     - 3,239, 3.13%, 14.0%
   * - cells added, removed, resized, moved
     - 92, 0, none, 0
     - none
     - 65, 0, 0, 0
   * - nets rerouted
     - 250
     - none
     - 172
   * - global-route overflow
     - none
     - 0
     - none reported by the incremental global route
   * - router violations
     - none
     - 0
     - 0
   * - V1 cuts found and rerouted
     - none
     - r21's cut stage: 0 in its last round
     - 0
   * - DRC windows with markers
     - none
     - 0 in 177 of 325
     - 0 in 177 of 325 (r22); the 6 windows that hold new cells judged by 2 to 5 draws each
   * - static IR drop VDD / VSS
     - 3%
     - 1.43% / 1.83%
     - 1.43% / 1.83%
   * - power on the workload, TT
     - none
     - 128.8 mW
     - 128.8 mW
   * - wire length, vias
     - none
     - 375,714 um, 565,095
     - 376,553 um, 566,084
   * - cell area, placed cells
     - none
     - 7,543.1 um2, 56,973
     - 7,550.7 um2, 57,038
   * - timing models against flat timing, SS / FF / TT
     - 3 ps
     - 1.2 / 1.2 / 1.2 ps
     - 1.2 / 1.2 / 1.2 ps

The frozen check's figures come from the sign-off's ``frozen`` check
against release 1.1's final database. Ports, pins, pin order, outline,
placement and the clock tree are unchanged but for the one sink that the
configuration names as an exception. The incremental global route wrote
no congestion report and printed no overflow, and the detailed route of
the touched nets took 8 minutes of the stage's 13.

DRC draws
---------

``make freq-drc-draws`` ran the ECO configuration's DRC check with seeds
1 to 6 on r22's build, beside the default draw of the sign-off run, and
``eco/freq_load/drc_cells.py`` placed the new cells on the window grid::

   together 177 of 325 windows, 54.5% of the die
   window 7,10 at 68.34 95.54 78.11 105.09 um: new cells 12, judging draws 3
   window 8,10 at 78.11 95.54 87.87 105.09 um: new cells 20, judging draws 2
   window 7,11 at 68.34 105.09 78.11 114.65 um: new cells 6, judging draws 4
   window 8,11 at 78.11 105.09 87.87 114.65 um: new cells 10, judging draws 5
   window 7,12 at 68.34 114.65 78.11 124.20 um: new cells 7, judging draws 2
   window 8,12 at 78.11 114.65 87.87 124.20 um: new cells 14, judging draws 3
   new cells lie in 6 windows, 6 of them judged by at least one draw

No draw found a marker. The new cells' routed nets may leave these six
windows, and the parts of them in the 148 undrawn windows are unchecked.
r23's final DEF of the ECO equals r22's byte for byte, so the draws
judged the same layout as r23's, but they were not run again on r23's
build.

Worst paths
-----------

Written by ``flow/path_excerpt.py`` from r23's sign-off reports of the
ECO. They are the paths of r21.

::

   setup func SS: slack +5.0 ps
     from u_updater.tag2_half$_SDFF_PN0_
     to   u_updater.product_high[2][11]$_DFF_P_
     launch clock 211.7 ps, data 24 stages, arrival 1133.4 ps
         64.9 ps  ^ _56875_/Y (XOR2x2_ASAP7_75t_R)
         60.1 ps  ^ u_updater.tag2_half$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
         59.7 ps  v _56874_/Y (XNOR2x2_ASAP7_75t_R)
     capture clock 1174.9 ps at ^ u_updater.product_high[2][11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty -30.0 ps
     clock reconvergence pessimism +12.3 ps
     library setup time -18.9 ps
   
   hold func FF: slack +4.0 ps
     from u_capture.u_sample_b1_even_m1.wdata_q[15]$_DFF_P_
     to   u_capture.u_sample_b1_even_m1.wdata_q[9]$_DFF_P_
     launch clock 120.1 ps, data 2 stages, arrival 150.6 ps
         30.4 ps  v u_capture.u_sample_b1_even_m1.wdata_q[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.2 ps  v u_capture.u_sample_b1_even_m1.wdata_q[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     capture clock 146.0 ps at ^ u_capture.u_sample_b1_even_m1.wdata_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty +8.0 ps
     clock reconvergence pessimism -12.2 ps
     library hold time +4.8 ps
   
   setup shift SS: slack +5570.6 ps
     from cfg_in_data[24]
     to   u_config.cfg_in_ready$_SDFF_PN0_

Not checked
-----------

The SRAM figures rest on the typical-only view, and power is computed at
TT only. The clock tree check's faulty input, a database without a tree,
ran on release 1.1's build only, since the ECO has no database from
before its tree. The DRC deck checked the windows listed above and no others. The
ECO's own timing of the touched endpoints before the edit is a reading of
r21's final database by the stage's commands, not a sign-off run.
