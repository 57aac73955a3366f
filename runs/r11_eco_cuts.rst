Run r11: ECO stage at a 4 ps hold margin, and the V1 cut stage
==============================================================

This run started from run r10's routed database (RTL commit 776def5, the
stages through detailed route reused by content hash in a worktree of
commit fab446c). It tried the ECO stage again with a smaller hold margin,
added the stage 5_4_cuts for the one DRC marker of r10, and ran the final
stage, the GDS, the whole sign-off and the own checks on the result. Its
flow is that of commit a101205.

Diagnosis of the r10 stop
-------------------------

In r10 the ECO stage repaired hold to a 12 ps margin and inserted 1,360
hold buffers. The ECO's extraction read the same fast-corner hold as
sign-off (-5.2 ps in both), so most of that margin was not needed. A
histogram of the fast-corner hold slack on the routed database, read in
the ECO's own session, gave:

.. list-table::
   :header-rows: 1

   * - Hold slack at FF
     - Endpoints
   * - below 0 ps
     - 3
   * - 0 to 4 ps
     - 74
   * - 4 to 12 ps
     - 1,264

Most endpoints under 12 ps are SRAM write data inputs of the capture unit
(429) and scan inputs (``SI``) of the filter, capture and configuration
registers. The 1,360 buffers went into the rows around those flops, and
the router then found pins without access points there (DRT-1231) in
three attempts. The margin was set to 4 ps (commit 92bdc1b).

ECO stage at 4 ps
-----------------

::

   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   [INFO RSZ-0051] Resized 18 instances: 4 up, 0 up match, 0 down, 14 VT
   [INFO RSZ-0049] Cloned 2 instances.
   [INFO RSZ-0032] Inserted 76 hold buffers.
   round 1: 54803 cells held, wires of 90 nets destroyed
   [INFO DRT-0199]   Number of violations = 335.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   round 1, routed: setup slow 5.2 ps, hold fast 3.6 ps, hold slow 18.4 ps
   max slew violations 0

The router reached zero violations in its sixth pass, and the stage took
708 s at 8 threads (peak 12.2 GB).

V1 corner spacing
-----------------

r10's marker was read in the GDS with KLayout. A router via cut at
(90.000, 84.582) to (90.018, 84.600) on the clock tap net
``clknet_tap_1010001`` lies 10 nm by 18 nm, so 20.6 nm corner to corner,
from a V1 cut inside the clock gate ``u_updater.u_updater_gate.u_icg_copy24``
(an ICGx8DC). The deck asks 23 nm (V1.S.2), while the technology LEF gives
V1 only its 18 nm spacing, so the router cannot see the rule. Flops,
clock gates, latches and a few logic cells of the kit carry their own V1
cuts.

The stage 5_4_cuts (commit a101205) finds each router V1 cut that lies
diagonally closer than 23 nm to a cell's V1 cut, covers that cell cut by a
V1 obstruction 5 nm larger on each side, reroutes the net on its guides
and removes the obstructions. Its report:

::

   round 1: 2 nets with a V1 cut under 23 nm corner to corner from a cell's V1 cut
     clknet_tap_1001000: via at (114588, 58122, 114606, 58140) beside the cut (114566, 58158, 114584, 58176) of u_updater.u_updater_gate.u_icg_copy28
     clknet_tap_1010001: via at (90000, 84582, 90018, 84600) beside the cut (90028, 84618, 90046, 84636) of u_updater.u_updater_gate.u_icg_copy24
   round 2: 0 nets with a V1 cut under 23 nm corner to corner from a cell's V1 cut
   left: 0 nets

The second net lies in a window that r10's drawing of the deck did not
sample. The stage took 716 s, most of it in the router's pin access.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (no ECO)
     - r11
   * - setup at SS, sign-off
     - -4.2 ps (17 endpoints)
     - +5.2 ps
   * - hold at FF, sign-off
     - -5.2 ps (3 SRAM inputs)
     - +1.7 ps
   * - data slew misses
     - 12 pins at SS, up to 391 ps
     - none
   * - DRC markers judged
     - 1 (V1.S.2)
     - 0
   * - insertion SS / FF, own check
     - 246.6 / 168.9 ps
     - 246.6 / 168.9 ps
   * - skew SS / FF, own check
     - 52.5 / 31.9 ps
     - 52.5 / 31.9 ps
   * - port skew, clock slew at TT
     - 25.5 / 42.9 ps
     - 25.5 / 42.9 ps
   * - IR drop, worst rail
     - 1.83%
     - 1.83%
   * - power on the workload (TT)
     - 128.6 mW
     - 128.6 mW
   * - placed cells, cell area
     - 54,807, 7,391 um2
     - 54,890, 7,397.5 um2
   * - hold buffers, SLVT share (own check)
     - 1.41%, 14.7%
     - 1.49%, 14.72%
   * - wire length, vias
     - 373,967 um
     - 373,968 um, 557,909
   * - SRAM clock pins ahead of the flop mean at SS, own check
     - 12.8 ps (mean 210.4 against 223.2 ps)
     - 12.8 ps

The whole sign-off run ended in SIGNOFF FAIL with 25 checks passed. Every
check that failed did so only because a pending row from r10 no longer
failed (slack, electrical, drc), and because the new figure
``synth_cells`` was not yet in ``runs/signoff.csv`` (record). A second
run of slack and electrical without the pending file passed both. The own
checks passed, each after its must-fail case.

What was checked and what was not
----------------------------------

The deck runs on 65 of the die's 325 windows in each draw. Besides the
default draw of the whole run, the drc check was run alone with
``--seed`` 2, 3 and 4, and passed each time; windows that none of the four
draws took have not been checked. This run is not from a clean checkout;
run r12 repeats it from one.
