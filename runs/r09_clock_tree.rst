Run r09: own clock tree on the r05 placement
============================================

The stock tree builder of run r05 gave 262 to 386 ps of insertion at SS
and 86 ps of skew by the own check, against 350 ps and 80 ps. Its latest
branches sat behind single x1 clock gates that each drove a large, spread
group (1,171 registers under the updater's gate), so a deep subtree
followed every gate. Sign-off also found 38 port registers in
``u_capture`` 55 ps after the mean (limit 50 ps) and 74 ps of clock slew at
TT on 8 pins of ``u_capture.sample_read`` (limit 60 ps).

Fix
---

The clock-tree stage now builds its own tree (commit f64c8e8). Each clock
gate is split into copies by location, with the same enable and test
enable, so that every gate drives at most 24 registers within 30 um and
sits at the leaf level. Free registers get leaf buffers alike. A binary
inverter tree of seven levels rises from the leaves to a buffer at the
clock pin, with each merge point placed where the wire reach of its two
children is equal. Each SRAM clock pin gets its own buffer two levels above
the leaves. Leaf drivers, the stage above and the SRAM buffers are sized in
rounds towards the median arrival under a slew limit. This run took the
placement of r05 (RTL 776def5, old grid) through the new stage, global
route, detailed route, the ECO stage and the final stage at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r09, tree stage
     - r09, routed and extracted
   * - insertion, SS
     - 262 to 386 ps
     - 205 to 243 ps
     - 198 to 234 ps
   * - insertion, FF
     - 170 to 256 ps
     - 143 to 167 ps
     - 139 to 165 ps
   * - skew, SS / FF (own check)
     - 86 / 63 ps
     - 38 / 24 ps
     - 36 / 25 ps
   * - SRAM clock pins against the register mean, SS
     - -19 to +15 ps
     - -19 ps
     - -16 ps
   * - sign-off clocks, port skew / clock slew at TT
     - 55 / 74 ps (FAIL)
     -
     - 19.8 / 39.2 ps (PASS, 10 of 10 items)
   * - setup SS / hold FF after the ECO stage
     -
     -
     - +7.9 / +11.6 ps

The SRAM clock pins lead the register mean by about 18 ps, not the planned
30 ps. Buffers four levels above the leaves gave a 32 to 37 ps lead, but
the skew at the tree stage rose to 58 to 65 ps, so two levels were kept.
The clock gates' test enable now drives 163 gates instead of 40, and its
paths were the worst at global route (-19 ps) until the ECO stage closed
them. Setup after the global-route repair varied between -29.0 and
-15.4 ps over two runs of the same tree. The trunk has no non-default rule
and is not held to M6 and M7, and the tree stage still estimates every
clock wire as M5.
