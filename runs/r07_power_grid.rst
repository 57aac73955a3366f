Run r07: M7 straps in the power grid
====================================

Sign-off DRC of run r05 failed on one rule:

::

   drc rule/M6.W.2  107 markers

The grid joined the M5 straps to the M8 mesh by via stacks from M5 to M8,
which left M6 landing pads 1.54 um tall under the 1.6 um M8 straps, over the
0.64 um maximum width of M6.

Fix
---

The stacks were replaced by M7 straps (commit 2e994f2). Pairs 0.544 um
wide at a 10.8 um pitch lie between the M5 pairs, so the stack is now M5 to
M6, M6 to M7, M7 to M8 and M8 to M9. The V6 and V7 arrays take a cut pitch
of 0.078 um, and M8 to M9 keeps 0.114 um. M1, M2, M5, M6, M8, M9, the M9
supply pins and the SRAM grid are unchanged.

The grid was judged alone: the power-grid stage's database (taps, macros
and grid) was streamed to GDS and run through ``signoff run --only drc``.
The drop was judged by replacing the grid of r05's routed database with the
new one and running ``--only ir``; the old grid read the same way gave
exactly r05's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 grid
     - r07 grid
   * - drc, grid alone
     - FAIL, 129 M6.W.2 markers
     - PASS in 5 draws of windows
   * - grid
     - PASS
     - PASS
   * - ir, VDD / VSS
     - 1.70% / 2.01%
     - 1.43% / 1.83%
   * - M7 tracks under straps
     - none
     - 440 of 3,746 (11.7%)
   * - global route, setup / hold after repair (r05 placement)
     - -13.0 / -3.6 ps
     - -13.1 / -3.7 ps

Narrower or sparser M7 straps were also tried. At 0.288 um and a 10.8 um
pitch the VSS drop rose to 3.50%, over the 3% limit. At 0.544 um and a
5.4 um pitch the drop fell to 1.19% / 1.49%, but the straps took 23.5% of
the M7 tracks.

Each DRC draw covers 65 of the die's 325 windows, so the five draws did not
cover every window; the grid repeats every 10.8 um. Two auxiliary via rules
that stock blocks also break, and which sign-off does not judge, now carry
more markers because of the wider M7 vias. Routing with this grid was first
done in run r10.
