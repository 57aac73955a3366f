Run r10: second pass to GDS and whole sign-off
==============================================

This run took the frozen RTL (commit 776def5) through the flow of commit
f64c8e8: synthesis with register names kept (r06), the outline fixed at
239.76 x 119.88 um, the grid with M7 straps (r07), the own clock tree (r09)
and the ECO stage (r08). It ran with ``make signoff`` in a clean worktree
of that commit; the stages through global route were reused by content
hash from an earlier run of the same inputs in that worktree.

.. image:: r10_route.png
   :width: 100%

The ECO stage stopped after its repair, in detailed route:

::

   [ERROR DRT-1231] Pin u_config.g_staging\[15\].tap\[1\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 191 detailed route still finds pins without access points after three attempts

Each of its three attempts stopped at a different scan pin of the
configuration's staging registers (``SE`` or ``SI``), on nets that the
repair had changed. A trial that destroys every signal wire after the
first stop and routes the whole block again on the kept guides ran 64
iterations and left 238 router violations (129 shorts), so it was not
adopted. The final stage and the whole sign-off were then run on the
routed database without the ECO stage, through a local, uncommitted change
of the final stage's input, to learn every other item.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r10
   * - setup at SS, sign-off
     - -11.0 ps (27 endpoints)
     - -4.2 ps (17 endpoints)
   * - hold at FF, sign-off
     - -8.9 ps
     - -5.2 ps (3 SRAM inputs)
   * - data slew at SS
     - 12 pins, 354 ps
     - 12 pins, 391 ps
   * - insertion SS / FF, own check
     - 385.8 / 255.8 ps
     - 246.6 / 168.9 ps
   * - skew SS / FF, own check
     - 86.4 / 63.0 ps
     - 52.5 / 31.9 ps
   * - port skew at SS, clock slew at TT
     - 55 / 74 ps (FAIL)
     - 25.5 / 42.9 ps (PASS)
   * - RTL proof
     - FAIL, 2,211 not proved
     - PASS; 643 of 17,268 points rest on random runs
   * - DRC
     - 107 M6.W.2 markers
     - 1 V1.S.2 marker
   * - IR drop VDD / VSS
     - 1.70 / 2.01%
     - 1.43 / 1.83%
   * - power on the workload (TT)
     - 131.2 mW
     - 128.6 mW
   * - cells, area
     - 56,155, 7,524 um2
     - 54,807, 7,391 um2
   * - hold buffers, SLVT
     - 2.3%, 15.7%
     - 1.4%, 14.7%
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

The whole run ended in SIGNOFF FAIL with 23 checks passed. The failing
items are slack, electrical slew and one DRC marker, each now in the
pending file, plus the pending rows that no longer fail (removed) and the
record of new figures (renewed with ``--record`` on the bench, power and
goals checks). The own checks (scan shift through 8 chains, four-state
reset on RTL and netlists, insertion and skew in both modes at both
corners, hold-buffer and SLVT shares) pass, each after its must-fail case.

What was not done
-----------------

The ECO stage has not yet closed a run with the new tree and grid, so the
committed flow stops at it, and ``make signoff`` from a clean checkout
does not reach GDS. The V1.S.2 marker has not been read in the layout.
The DRC deck ran on 65 of the die's 325 windows.
