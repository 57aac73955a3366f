Run r34: second ECO round stopped
==================================

Run r34 was a clean checkout of commit 515e871, the repaired phase
detector and shift-mode constraints, in its own folder with an empty
build folder, through ``make signoff``. Release 1.1 and the derivative
were synthesized, placed, given their trees and routed as before. Release
1.1's ECO stage then stopped in its second round, so release 1.2, which
starts from release 1.1's final database, and release 1.1's sign-off never
ran. The run was stopped there.

Cause
-----

The first round repaired setup and hold and routed the 22 nets that it
changed, but the routed block read 5.2 ps short of setup, so a second
round started in the same session. Its ``repair_timing`` stopped at the
first move::

   round 1, repaired: setup slow 5.2 ps, hold fast 4.2 ps, hold slow 18.9 ps
   round 1, routed: setup slow -5.2 ps, hold fast 4.2 ps, hold slow 19.2 ps
   [WARNING EST-0026] Missing route to pin load_slew10031/Y in net net10021.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4207/Y' and net 'net4207' at grid (71535, 77805): found route to 1 pins, expected 8
   Error: eco.tcl, 205 RSZ-0074

``load_slew10031`` is a buffer that the first round's ``repair_design``
added. The incremental global routes that the second round started from
missed pins of such nets. A first round starts from a database read
afresh, and no first round has stopped this way.

Fix
---

Each round now runs in a session of its own. The first round writes
``5_3_eco`` and, while setup, hold or slew still miss, starts a new
``openroad`` session on ``flow/eco.tcl`` with the round number, which
reads that database. The attempts that led there were run on r34's
database after the first round, one stage run each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Second round
     - Result
   * - in a new session (commit 1c20f5c)
     - stopped at once with ORD-0013 (no library), because the shared
       corner setup empties ``FLOW_LIBS`` and ``FLOW_MACRO_LIBS`` and the
       new session inherited them empty
   * - in a new session with the library lists restored (commit 6adfdbf)
     - RSZ-0074 on ``net4207`` again, so the missing routes are in the
       written database, not only in the first session
   * - on placement estimates for every net
     - ran, but the estimates read the block about 11 ps better than the
       extraction, so repair resized one cell and left setup short
   * - on placement estimates, with the extracted parasitics read again
     - RSZ-0074 again
   * - with ``net4207`` and then its cells marked dont-touch after each stop
     - RSZ-0074 on the same net ten times
   * - on placement estimates with margins raised by what the estimate
       reads better, all repair moves
     - segmentation fault in buffer removal (``stitchTrees``)
   * - the same, setup repaired by sizing only (commit 63899bc)
     - setup +1.5 ps at SS and hold +4.2 ps at FF after routing and
       extraction

The second round now times the block on placement estimates, raises the
setup and hold margins by what the estimate reads better than the
extraction (13.5 ps and 4.7 ps here) and repairs setup by sizing only.
A first round with a setup margin of 15 ps in place of 5 was also tried
from ``5_2_route``; it ended at -2.4 ps after routing, so it would still
have needed a second round, and it was not taken.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
   * - global route, before and after repair
     - setup -42.1 ps, then -22.9 ps; hold +2.4 ps at FF
   * - routed, before the ECO
     - setup -7.6 ps, hold +0.7 ps at FF, 30 slew misses
   * - ECO round 1, repaired, then routed
     - setup +5.2 ps, then -5.2 ps; hold +4.2 ps
   * - ECO round 2, first version
     - stopped with RSZ-0074
   * - ECO round 2, commit 63899bc
     - setup +14.0 ps on placement estimates, +1.5 ps routed and
       extracted; hold +4.2 ps at FF
