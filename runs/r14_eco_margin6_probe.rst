Run r14: probe of a 6 ps hold margin in the ECO stage (not adopted)
===================================================================

Run r13 signed off with 0.8 ps of hold slack at FF, and its ECO stage,
repairing to 4 ps, read 3.3 ps after its reroute. This probe asked
whether a larger margin routes as cleanly. It started from r13's routed
database (the stages through detailed route copied with their keys into
a worktree of commit 7b2babd) and ran the ECO stage with the hold margin
set to 6 ps by a local, uncommitted edit. The committed flow keeps 4 ps.

What the tool said
------------------

::

   [INFO RSZ-0046] Found 226 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 227 hold buffers.
   round 1: 54800 cells held, wires of 239 nets destroyed
   [INFO DRT-0199]   Number of violations = 376.
   [INFO DRT-0199]   Number of violations = 29.
   [ERROR DRT-1231] Pin u_config.g_staging\[15\].tap\[1\]$_DFF_P_/SI does not have access point
   no access point at u_config.g_staging\[15\].tap\[1\]$_DFF_P_/SI, rerouting net9571
   [INFO DRT-0199]   Number of violations = 398.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 22.
   ...
   Error: eco.tcl, 194 ECO round 1 left 22 router violations, listed in build/flow/reports/eco_drc.rpt

The second attempt kept 22 violations (21 M2 shorts and one M2 spacing,
each between a rerouted net and a neighbour) through every later pass,
and the stage stopped after about 22 minutes.

Diagnosis
---------

The pin without an access point is the same scan input of the
configuration's staging registers that stopped r10's ECO at 12 ps
(1,360 hold buffers). At 4 ps (76 to 81 buffers, runs r11 to r13) the
reroute converged in five or six passes; at 6 ps (227 buffers) it did
not. The rows around the staging registers and the SRAM write inputs,
where most of the near-critical hold endpoints lie, have little room for
more buffers and their wires. A larger margin in this stage is therefore
not the way to more hold slack. Hold margin taken before detailed routing
(the global-route stage repairs to 5 ps today), or room left around those
registers at placement, would not load the ECO's reroute; neither has
been tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Hold margin in the ECO
     - Endpoints repaired
     - Hold buffers
     - Nets rerouted
     - Router result
   * - 12 ps (r10)
     - 1,341 under 12 ps
     - 1,360
     - 1,291
     - DRT-1231 in three attempts
   * - 4 ps (r13)
     - 80
     - 81
     - 96
     - 0 violations
   * - 6 ps (r14)
     - 226
     - 227
     - 239
     - DRT-1231, then 22 violations left
