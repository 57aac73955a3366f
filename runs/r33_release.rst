Run r33: release 2.0
====================

Release 2.0 is the three-tap derivative ``gingham_eq_taps3`` with the
die-area goal of its outline in its limits, its hand-off views, its model
check and proofs of its mutant survivors. Run r33 was a clean checkout of
commit 1d66bef in its own folder, with an empty build folder, through one
``make signoff``. That built release 1.1, release 1.2 and the derivative
to GDS at the pinned thread counts (8 for each flow, 7 for each sign-off
run, 4 for the hand-off views) and ran every check that the target holds.
``signoff run --release`` then ran on r33's build for each of the three
configurations, each into its own folder. Four further DRC draws on the
derivative ran beside the last hour of ``make signoff``.

``make signoff`` took 190.6 minutes of wall time (3:10:32 by
``/usr/bin/time``) and ended with exit status 0. The largest single
process reached 14.6 GB, and the machine's used memory, sampled every
20 s, peaked at 33.9 GB while the derivative's V1 cut stage, release 1.2's
ECO stage and release 1.1's sign-off ran at once. Apart from a few
minutes of proof runs in its first quarter hour and the DRC draws below
in its last hour, nothing else ran on the machine.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - r33
   * - ``make signoff``, release 1.1 (``gingham_eq``)
     - SIGNOFF PASS, 29 checks
   * - ``make signoff``, release 1.2 (``gingham_eq_freq``)
     - SIGNOFF PASS, 30 checks (frozen included)
   * - ``make signoff``, derivative (``gingham_eq_taps3``)
     - SIGNOFF PASS, 29 checks, the die-area goal among them
   * - own checks and their faulty inputs, all three builds
     - all passed and every faulty input rejected; the floorplan check
       rejected the derivative at release 1.1's outline
   * - survivor proofs and their variants, release 1.1 and 1.2
     - 22 proofs passed, 20 variants failed as they must
   * - survivor proofs and their variants, derivative
     - 15 proofs passed, 13 variants failed as they must
   * - hand-off views and model check, all three builds
     - every view written; within 1.2 ps (release 1.1 and 1.2) and 1.3 ps
       (derivative) of flat timing at SS, FF and TT; each faulty model
       rejected (+18.2 ps and +17.2 ps)
   * - model test ``make freq-pull-in`` and its faulty input
     - passed; fails as it must with the load skipped
   * - clock note of the derivative
     - written, equal to run r31's but for the run label
   * - ``signoff run --release``, three configurations
     - SIGNOFF PASS on each, 29, 30 and 29 checks, nothing open, about
       28 minutes with the three side by side at 5 threads each

The derivative's goals in r33's sign-off::

   die_area_um2                 pass  33590 (at most 33590)
   bench_loop_latency           pass  10 (at most 12)
   clocks_per_update_per_tap    pass  1024 (at most 1024)
   bench_taps/min, /max         pass  3

The die is 257.04 x 130.68 um, 33,589.99 um2, exactly at the goal that
the specification derives from the first synthesis.

Layout
------

``make same-layout`` compared release 1.1's and release 1.2's final DEF,
netlist and GDS with run r26's build of commit 7a4993f, and the
derivative's with run r31's build::

   release 1.1, r26 against r33
   6_final.def: equal byte for byte
   6_final.v: equal byte for byte
   6_final.gds: equal in 10329218 and 10329218 records, header dates left out
   release 1.2, r26 against r33
   6_final.def: equal byte for byte
   6_final.v: equal byte for byte
   6_final.gds: equal in 10341079 and 10341079 records, header dates left out
   derivative, r31 against r33
   6_final.def: equal byte for byte
   6_final.v: equal byte for byte
   6_final.gds: equal in 12151867 and 12151867 records, header dates left out

The derivative's placed and clock-tree databases equal r31's by md5
(``4_1_cts.odb`` ``1b4031c98ebfc973523c908634ad5d71``), and release 1.1's
equal r26's up to the clock tree. Every sign-off figure of the three
configurations equals r26's or r31's except the bench's simulation time
(``rtl_simulation_s``), which follows the machine's load: 1.17 s on the
derivative against 0.98 s in r31. The routed picture is r31's, byte for
byte (``r31_taps3_route.png``).

Before and after
----------------

Against run r31, the derivative's layout and sign-off are unchanged, and
release 2.0 adds what r31 did not have:

.. list-table::
   :header-rows: 1

   * - Item
     - r31
     - r33
   * - die-area goal
     - not in the limits
     - passed, 33,590.0 of 33,590 um2
   * - hand-off views, model check
     - not built
     - built, 1.3 ps at SS, FF and TT
   * - mutant draws
     - seed 0
     - seeds 0 to 6; 16 of 17 survivors proved on the derivative's
       source, ``update_count`` bit 18 listed
   * - survivor proofs on the derivative's source
     - ``capture_gate`` by hand
     - 15 proofs and 13 variants in ``make signoff``
   * - DRC windows checked
     - 184 of 364 in five draws
     - 218 of 364 in nine draws
   * - ``make signoff``
     - not run with three configurations
     - one run, SIGNOFF PASS for each, exit status 0

Against release 1.2.1 (run r26, the ECO's figures), release 2.0 grows
with the third tap position:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (r26)
     - Release 2.0 (r33)
   * - ``TAPS``, update interval
     - 2, 2,048 clocks
     - 3, 3,072 clocks
   * - die
     - 244.08 x 124.20 um, 30,314.7 um2
     - 257.04 x 130.68 um, 33,590.0 um2
   * - synthesized cells, routed cells
     - 51,020, 57,038
     - 61,067, 66,210
   * - cell area, utilization
     - 7,550.7 um2, 56.1%
     - 8,956.7 um2, 54.9%
   * - flops
     - 5,404
     - 6,421
   * - setup at SS, hold at FF
     - +5.0 ps, +4.0 ps
     - +5.2 ps, +4.0 ps
   * - insertion at SS and FF
     - 231.0 ps, 158.2 ps
     - 222.8 ps, 151.7 ps
   * - skew at SS and FF
     - 44.6 ps, 33.7 ps
     - 41.9 ps, 29.7 ps
   * - port skew at SS, clock slew at TT
     - 19.5 ps, 44.6 ps
     - 19.4 ps, 43.4 ps
   * - hold buffers, SLVT
     - 3.13%, 14.0%
     - 2.82%, 19.76%
   * - IR drop, VDD and VSS
     - 1.43%, 1.83%
     - 1.37%, 1.83%
   * - power on the workload at TT
     - 128.8 mW
     - 132.8 mW
   * - wire
     - 376,553 um
     - 434,621 um
   * - bench cycles, twelve runs
     - 122,116
     - 138,711
   * - mutants, seed 0
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - model check
     - 1.2 ps
     - 1.3 ps

Mutant draws and proofs
-----------------------

``make taps3-mutant-draws`` ran the sign-off's mutant check with seeds 1
to 6 on the derivative's source, four cores each, three at a time, in
about 6 minutes a draw. The 17 survivors of seeds 0 to 6 are the
specification's table in section Verification, Survivors at TAPS = 3.
Each is a survivor of release 1.1's or the ECO's draws too, and each
but ``update_count`` bit 18 is proved on the derivative's source by a
copy of release 1.2.1's proof (``make taps3-proofs``). Two of release 1.1's
survivors are caught at three taps and need no proof: the write enable
of ``u_sample_b1_odd_m2`` stuck at 1 (seed 3, mutant 4, low_bandwidth)
and bit 4 of ``packet_words + 1`` in ``packet_ok`` (seed 3, mutant 31,
reset_traffic). Seed 3 also draws an overflow bit of the updater (mutant
28), which mixed_polarization catches.

While the proofs were carried over, ``updater_gate`` turned out to
elaborate ``eq_updater`` at its default ``TAPS`` of 3 in release 1.1's
proof too, with a walk of 3,072 reads written into its invariants. It now
takes ``TAPS``. At 2 with the old invariants its induction failed::

   proofs: updater_gate.prove: summary:   failed assertion updater_gate_proof._witness_.check_3004 at updater_gate.sv:256.7-256.85
   proofs: updater_gate.prove: DONE (UNKNOWN, rc=4)

With the walk's length and last position taken from ``TAPS`` it passes
at 2 and at 3, and its ``every_cycle`` variant fails at both. The fix
came after commit 1d66bef, so r33's ``make signoff`` ran the proof at 3
for release 1.1. ``make proofs proofs-fails`` with the derivative's
proofs passed on a clean clone of commit 535bae8, which holds the fix,
in 2.9 minutes at four jobs. CI runs them on every landing, and a clean
clone of commit 8fd9c22 passed all 11 of its steps in 834 s on an idle
machine, the proofs of the three configurations in 196 s.

The sed rewrite of the proof files is itself checked: each copy must read
a unit of the derivative and no unit or mutant of release 1.1 or the ECO.
Pointed at ``rtl/`` on purpose, it stopped::

   19:rtl/eq_slicer.sv
   proofs: build/taps3/proofs/sby/slicer.sby still reads the files above

DRC coverage
------------

The sign-off's DRC check judges 73 of the derivative's 364 windows in a
draw. Seeds 5 to 8 ran on r33's build (``make drc-draws`` with the
derivative's configuration, which ``make taps3-drc-draws`` runs), and
seeds 1 to 4 had run on r31's build, whose GDS is r33's apart from the
header dates. No draw found a judged marker::

   die 257.04 x 130.68 um, 26 x 14 = 364 windows
   draw                                     windows   new  judged markers  verdict
   build/signoff/taps3_full                      73    73               0     pass
   build/signoff/taps3_drc_seed5                 73    49               0     pass
   build/signoff/taps3_drc_seed6                 73    27               0     pass
   build/signoff/taps3_drc_seed7                 73    23               0     pass
   build/signoff/taps3_drc_seed8                 73    16               0     pass
   r31 taps3_drc_seed1                           73     9               0     pass
   r31 taps3_drc_seed2                           73     9               0     pass
   r31 taps3_drc_seed3                           73     7               0     pass
   r31 taps3_drc_seed4                           73     5               0     pass
   together 218 of 364 windows, 59.9% of the die

The last four draws added 30 windows between them. The other 146 windows
(40.1% of the die) are unchecked.

Worst paths
-----------

Written by ``flow/path_excerpt.py`` from r33's sign-off reports of the
derivative. They are r31's paths.

::

   setup func SS: slack +5.2 ps
     from u_rotator.l4_data[51]$_DFF_P_
     to   u_filter.product[0][117]$_DFF_P_
     launch clock 205.5 ps, data 24 stages, arrival 1113.8 ps
         89.1 ps  ^ _075570_/Y (XNOR2x2_ASAP7_75t_SL)
         73.2 ps  v u_rotator.l4_data[51]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         64.7 ps  ^ _090176_/Y (OA22x2_ASAP7_75t_R)
     capture clock 1158.9 ps at ^ u_filter.product[0][117]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty -30.0 ps
     clock reconvergence pessimism +13.3 ps
     library setup time -23.2 ps

   hold func FF: slack +4.0 ps
     from u_filter.g_shadow[2].taps[130]$_DFF_P_
     to   u_filter.active_taps[506]$_SDFF_PN0_
     launch clock 111.6 ps, data 2 stages, arrival 144.4 ps
         32.6 ps  v u_filter.g_shadow[2].taps[130]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.2 ps  v u_filter.active_taps[506]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
     capture clock 147.4 ps at ^ u_filter.active_taps[506]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty +8.0 ps
     clock reconvergence pessimism -21.9 ps
     library hold time +6.9 ps

Not run or not proved
---------------------

- r33's ``make signoff`` ran release 1.1's ``updater_gate`` proof at
  ``TAPS`` = 3, as release 1.2.1 did. The proof at 2 passed on a clean
  clone of commit 535bae8 and in CI, outside that run.
- The mutant draws ran once each, on the derivative's source at commit
  1d66bef, before run r33 started.
- 146 of the derivative's 364 DRC windows are unchecked.
- The proofs compare one unit each, and four of them rest on steps that
  are argued and not proved (README, Open and known weaknesses).
- The peak memory is the machine's, sampled every 20 s, and includes
  the idle machine's 0.7 GB.
