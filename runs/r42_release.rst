Run r42: release 2.1 with the ECO rounds run one after another
===============================================================

Run r42 was a clean checkout of commit 32fa60a, which differs from run
r40's commit 840f3c2 only in documents and the model's phase sweep, in a
folder of its own with an empty build folder, with ``PYTHON_EXE`` set and
the threads pinned as in every release run (8 a flow, 7 a sign-off run, 4
for the views). It ran ``make signoff`` with nothing else on the machine.

First invocation
----------------

``make signoff`` started at 19:25. The derivative was built through its
ECO stage (one round, +2.5 ps) to GDS and its sign-off started at 20:38.
At 20:43 the kernel's out-of-memory killer stopped an ``openroad``
session of release 1.1's ECO stage (11.8 GB resident) in the detailed
routing of the third round::

   Out of memory: Killed process 21176 (openroad.bin) total-vm:12594792kB, anon-rss:11803864kB
   Error: eco.tcl, 253 child killed: kill signal
   Error: eco.tcl, 253 child process exited abnormally
   stage 5_3_eco: FAILED (exit 1) after 2116 s

The two error lines come from the second and the first round's sessions.
Each round started the next with ``exec`` and waited for it, so at the
third round three sessions held the block's database at once, beside the
round's extraction session and the derivative's sign-off. Run r40's first
invocation was stopped the same way at the same place; the DRC draws that
ran beside it then were not needed for it. The derivative's sign-off
ended in SIGNOFF PASS with 29 checks, and the invocation was stopped at
20:56 during the derivative's own checks, since release 1.1 and 1.2 could
not finish.

Fix
---

Commit 09a6681 runs the rounds one after another. The stage's session
reads no database: it starts round 1, 2 and 3 as ``openroad`` sessions of
their own, with the environment and flags that the rounds had before,
and a round that leaves misses writes the next round's number to
``5_3_eco.next`` and ends. At most one round's database is held at a
time. A stand-in ``openroad`` under ``tclsh`` showed the three rounds run
in order and a failing round stop the stage.

Second invocation
-----------------

The checkout was fast-forwarded to commit 09a6681, which changes only
``flow/eco.tcl`` after 32fa60a, and ``make signoff`` started again at
20:57 on the same build folder, with nothing else on the machine. The
stages rerun only when the content of their inputs changes, so both
ECO stages and everything after them ran anew; every stage before them
was kept.

* The derivative's ECO ran one round in 1,179 s (peak 14.2 GB) and read
  +2.5 ps after routing, as in the first invocation.
* Release 1.1's ECO ran three rounds in 3,147 s, the largest session
  reaching 12.4 GB, and printed r40's figures in every round: -14.0 ps
  before the ECO, then +5.6 and -15.4 ps, +23.4 and -0.4 ps, and +21.5
  and +3.4 ps, each pair repaired and routed.

* Release 1.2's ECO and everything after it ran on release 1.1's new
  final database.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - r42, second invocation
   * - derivative (``gingham_eq_taps3``)
     - SIGNOFF PASS, 29 checks. Setup +2.5 ps at SS, hold +4.0 ps at FF
       in both modes.
   * - release 1.1 (``gingham_eq``)
     - SIGNOFF PASS, 29 checks. Setup +3.5 ps at SS, hold +4.0 ps at FF
       in both modes.
   * - release 1.2 (``gingham_eq_freq``)
     - SIGNOFF PASS, 30 checks. Setup +3.2 ps at SS, hold +4.0 ps at FF
       in both modes.

``make same-layout`` found each configuration's final DEF and netlist
equal to run r40's byte for byte, and its GDS equal but for the header
dates. Every figure of r40's tables therefore stands for r42's build.

The second invocation took 2:31:02 by ``/usr/bin/time``, its largest
process reached 14.5 GB, and it ended with exit status 0. Every own check
of the three configurations passed and rejected its faulty input, the
hand-off views were written, the model checks passed and rejected the
faulty model, the survivor proofs passed and their variants failed as
they must, and release 1.2's model test ``make freq-pull-in`` passed.

Not done
--------

* No invocation from an empty build folder has run with commit 09a6681,
  so no single uninterrupted ``make signoff`` has passed for release 2.1.
* ``signoff run --release``, the DRC draws and the clock notes were not
  run on r42's build; its layouts equal r40's, on which they ran.
