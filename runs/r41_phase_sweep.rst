Run r41: acquisition and pull-in over start phases
==================================================

Run r41 ran ``make freq-phase-sweep`` at commit 8b816f8 in the main
checkout, on the patched source copy of release 1.2 that ``make
freq-source`` wrote, at 14 jobs with nothing else on the machine. It took
35 minutes 23 seconds and ran 52,920 trials of the bit-exact model. No
layout, bench or sign-off ran. Each of its trials had one noise draw,
and run r43 (*Run r43: acquisition figures over noise draws*) replaced
its figures in the specification, section Acquisition, with figures that
hold over noise draws as well.

Why
---

The figures that the section gave for the estimate accuracy that the
acquisition firmware needs and for the pull-in without a load came from
``make freq-pull-in``, which starts every trial at 0.6 rad. The section
stated them with no start phase, and the carrier phase at a load or at
the start is arbitrary. At 0.6 rad an estimate error of 0.5 MHz locked
within 3,000 symbols, and the loop pulled in 0.8 MHz within 8,000 symbols
at the reset gains and 2.6 MHz within 4,000 symbols at ``kp`` = 11 and
``ki`` = 15. Over start phases none of these three held.

Figures
-------

The slowest lock over every start phase of the sweep, by the run's own
report (``build/freq/phase_sweep.log``), at each magnitude of the
estimate error or offset, both signs together:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Magnitude
     - Trials
     - Slowest lock (symbols)
   * - acquisition, reset gains
     - 0.00 to 0.35 MHz
     - 1,440 to 2,880 each
     - 2,249
   * - acquisition, reset gains
     - 0.40 MHz
     - 2,880
     - 2,865
   * - acquisition, reset gains
     - 0.45 MHz
     - 2,880
     - 2,771
   * - acquisition, reset gains
     - 0.50 MHz
     - 2,880
     - 3,888
   * - pull-in, reset gains
     - 0.1 to 0.6 MHz
     - 1,080 each
     - 4,810
   * - pull-in, reset gains
     - 0.7 MHz
     - 1,080
     - 7,263
   * - pull-in, reset gains
     - 0.8 MHz
     - 1,080
     - 9,531
   * - pull-in, ``kp`` = 11, ``ki`` = 15
     - 0.2 to 1.8 MHz
     - 1,080 each
     - 1,773
   * - pull-in, ``kp`` = 11, ``ki`` = 15
     - 2.0 MHz
     - 1,080
     - 2,795
   * - pull-in, ``kp`` = 11, ``ki`` = 15
     - 2.2 MHz
     - 1,080
     - 6,239
   * - pull-in, ``kp`` = 11, ``ki`` = 15
     - 2.4 MHz
     - 1,080
     - 8,493
   * - pull-in, ``kp`` = 11, ``ki`` = 15
     - 2.6 MHz
     - 1,080
     - 8,362, and 9 trials not locked within 10,000

Every trial locked but the nine at 2.6 MHz, which were at start phases of
45.5, 64.0 and 82.0 degrees (+2.6 MHz) and 14.0, 20.0, 22.0, 40.0, 44.5
and 89.0 degrees (-2.6 MHz), with noise of 0 to 2 codes rms.

The report's closing lines::

   phase_sweep:   up to 0.45 MHz estimate error of either sign locks within 2865 symbols (limit 3000) from every start phase
   phase_sweep:   up to 0.70 MHz of either sign locks within 7263 symbols (limit 8000) from every start phase
   phase_sweep:   up to 2.00 MHz of either sign locks within 2795 symbols (limit 4000) from every start phase

What changed
------------

The section now states an estimate accuracy of 0.4 MHz for lock within
3,000 symbols, rather than the 0.45 MHz that the sweep reached, so that a
start phase between two of the sweep's steps has some room: the slowest
trial up to 0.45 MHz took 2,865 of the 3,000 symbols. It states a pull-in
of 0.7 MHz within 8,000 symbols at the reset gains and 2.0 MHz within
4,000 symbols at ``kp`` = 11 and ``ki`` = 15, each from every start phase
of the sweep. The table at 0.6 rad stands as measured. The README points
to the section.

Not done
--------

* The sweep ran the model, not the RTL. The benches compare the RTL with
  the model's vectors cycle by cycle in other scenarios; no bench ran
  these trials.
* A start phase between two of the sweep's steps was not tried.
* The sweep checks nothing: it prints figures, and no test holds the
  section's figures to it.
