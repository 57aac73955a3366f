Run r43: acquisition figures over noise draws
=============================================

Run r43 measured the figures of the specification, section Acquisition,
again with the bit-exact model, with many noise draws at each start
phase and estimate error. It ran in the main checkout on the patched
source copy of release 1.2 that ``make freq-source`` wrote, at 14 jobs
with nothing else on the machine, in two parts:

* ``make freq-phase-sweep`` at commit d668faf ran the table's channel,
  the acquisition and the pull-in, 138,440 trials in 2 h 14 min 30 s.
* ``phase_sweep.py --only edge`` at commit 81b25d4 ran 70,080 more trials
  at the largest magnitude of each figure and one step beyond it, in
  59 min 42 s.

Commit 81b25d4 generates the first part's trials with the same
arguments and seeds as d668faf, so ``make freq-phase-sweep`` at 81b25d4
or later runs both parts in one. The edge part had run once before, at
commit 4798856, with only the first half of its trials (35,040 in
30 min 5 s). Those are the same trials with the same seeds, and their
lines equal the first half of the second part's log. A run at commit
3c9454f was stopped within a minute, when the step beyond each figure
was added. The report below is
``phase_sweep.py --from-log`` at commit 312eb7e on the two logs. No
layout, bench or sign-off ran.

Why
---

Each figure rested on one noise draw per trial: the table on one trial
at each estimate error at the start phase of 0.6 rad, and the figures
from every start phase on one trial at each start phase of run r41.
Noise can make the loop slip a cycle before it locks, which adds
hundreds to thousands of symbols, so a figure near the edge of the loop's
range held only for the draws that happened to come. In this run, with
the same lock rule:

* The table's row "-0.50 to +0.50 MHz, 3,000 symbols" missed in 3 of 800
  trials at 0.50 MHz, the slowest 3,141 symbols.
* The row "-0.80 to +0.80 MHz, 9,000 symbols" missed in 3 of 800 trials
  at 0.80 MHz, the slowest 9,819 symbols.
* From every start phase, an estimate error of 0.4 MHz missed 3,000
  symbols in 1 of 23,040 trials, which took 3,141 symbols.
* At ``kp`` = 11 and ``ki`` = 15, a pull-in of 2.0 MHz missed 4,000
  symbols in 4 of 9,720 trials, and one of them had not locked after
  9,000 symbols.

The pull-in of 0.7 MHz within 8,000 symbols at the reset gains held.

What changed
------------

Every trial of ``make freq-phase-sweep`` has its own noise draw. The
table's channel runs 100 trials for each offset, ramp direction and
estimate error. From every start phase, a quarter turn is cut into 180
bins of 0.5 degrees, and every bin gets two acquisition or three pull-in
trials at each estimate error or offset, each at its own random phase
inside the bin, so a start phase between two grid points is tried as
well. The edge of each figure gets 300 more trials for each offset, ramp
direction and sign at the table's channel and six more in every bin from
every start phase.

A figure is stated at the largest magnitude at which every trial, of
either sign and at every smaller magnitude, locked with at least a tenth
of the limit to spare. At 0.40 MHz every one of 3,200 trials at the
table's channel met 3,000 symbols, but the slowest took 2,760, and at
0.75 MHz every one of 3,200 met 9,000 symbols, but the slowest took
8,845, and at 0.45 MHz the slowest of 800 took 2,800. The 3,000-symbol
row therefore stops at 0.35 MHz and the 9,000-symbol row at 0.70 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (one noise draw per trial)
     - Run r43
   * - Table, 3,000 symbols
     - -0.50 to +0.50 MHz
     - -0.35 to +0.35 MHz, 8,400 trials, slowest 2,214
   * - Table, 9,000 symbols
     - -0.80 to +0.80 MHz
     - -0.70 to +0.70 MHz, 18,800 trials, slowest 7,518
   * - Table, no lock within 10,000 symbols
     - -1.00 and +0.95 MHz (+380 MHz), -0.85 and +1.00 MHz (-340 MHz)
     - 8 of 400 trials at -0.85 MHz and 9 of 400 at +0.90 MHz, both
       offsets together
   * - Acquisition from every start phase, 3,000 symbols
     - 0.4 MHz
     - 0.35 MHz, 60,480 trials, slowest 2,690
   * - Pull-in at the reset gains, 8,000 symbols
     - 0.7 MHz
     - 0.7 MHz, 29,160 trials, slowest 7,089
   * - Pull-in at ``kp`` = 11 and ``ki`` = 15, 4,000 symbols
     - 2.0 MHz
     - 1.8 MHz, 35,640 trials, slowest 2,546

The acquisition firmware must now estimate the offset to within
0.35 MHz rather than 0.4 MHz. The README points to the section and lists
the model-only figures as open.

The report's figure lines, for the table at 3,000 and 9,000 symbols, the
acquisition and the two pull-ins::

   phase_sweep:   figure: up to 0.35 MHz estimate error of either sign every one of 8400 trials locked within 3000 symbols, the slowest within 2214
   phase_sweep:   figure: up to 0.70 MHz estimate error of either sign every one of 18800 trials locked within 9000 symbols, the slowest within 7518
   phase_sweep:   figure: up to 0.35 MHz estimate error of either sign every one of 60480 trials locked within 3000 symbols, the slowest within 2690
   phase_sweep:   figure: up to 0.70 MHz of either sign every one of 29160 trials locked within 8000 symbols, the slowest within 7089
   phase_sweep:   figure: up to 1.80 MHz of either sign every one of 35640 trials locked within 4000 symbols, the slowest within 2546

Not done
--------

* The sweep ran the model, not the RTL. The benches compare the RTL with
  the model's vectors cycle by cycle in other scenarios; no bench ran
  these trials.
* The sweep checks nothing. No test holds the section's figures to it.
* Away from the edge of each figure, a magnitude got two or three trials
  in every bin (100 per offset and ramp direction at the table's
  channel). A noise draw or start phase that the sweep did not try can
  lock later than a figure.
* Only the project's own channel ran, in which both T/2 samples carry
  the symbol. A channel whose second sample lies between two symbols was
  not run.
