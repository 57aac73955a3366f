Runs r24 to r26: release 1.2.1
==============================

Release 1.2.1 keeps release 1.2's layout and answers every survivor of
the sign-off's mutant check with seeds 0 to 6 on both configurations. It
adds cases to existing testbench runs, proofs of the survivors that no
input can show, a floorplan check of the keep-outs on final databases and
corrected comments in the pin and clock-tree stage scripts.

Trial run r24 was a clean checkout of commit 4a928a5, the first with the
corrected comments, through ``make flow-backend freq-backend``. Its
release 1.1 half gave every stage database, the final DEF and the netlist
equal to run r23's by md5. Its build folder was not kept, and neither was
r23's, so run r25 rebuilt release 1.2's commit 6cb775b from a clean
checkout with ``make flow-backend freq-backend`` as the reference for the
layout comparison. Run r26 was a clean checkout of commit 7a4993f with an
empty build folder, through one ``make signoff``, which took 171 minutes
at a peak of 13.0 GB while runs r25, CI and the two ``--release`` runs
below shared the machine. ``signoff run --release`` then ran on r26's
build for both configurations, each into its own folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - r26
   * - ``make signoff``, release 1.1 (``gingham_eq``)
     - SIGNOFF PASS, 29 checks
   * - ``make signoff``, release 1.2 (``gingham_eq_freq``)
     - SIGNOFF PASS, 30 checks (frozen included)
   * - own checks and their faulty inputs, both builds
     - all passed and every faulty input rejected, the floorplan check
       now on both final databases with its keep-out section
   * - survivor proofs and their variants (``make proofs proofs-fails``)
     - 22 proofs passed, 20 variants failed as they must
   * - hand-off views and model check, both builds
     - every view written; faulty model rejected (+18.2 ps)
   * - model test ``make freq-pull-in`` and its faulty input
     - passed; fails as it must with the load skipped
   * - ``signoff run signoff/gingham_eq.toml --release``
     - SIGNOFF PASS, 29 checks, nothing open
   * - ``signoff run signoff/gingham_eq_freq.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open

The floorplan check on the ECO's final database and its faulty input
(r26)::

   checking build/freq/flow/6_final.odb
        utilization 56.1% of a 239.76 x 119.88 um core
   pass macro keep-outs and channel contents
   FLOORPLAN CHECK PASSED
   moved _49311_ (AND2x2_ASAP7_75t_R) to (153400, 44160) dbu, on the north edge of u_capture.u_error_b0_m0.u_macro
   the floorplan check rejects the faulty input, as it must:      _49311_ lies inside the keep-out of u_capture.u_error_b0_m0.u_macro

Layout
------

``make same-layout`` compares two flow folders: the final DEF and netlist
byte for byte, and the GDS record by record without the dates in its
library and structure headers, which the writer sets to the time of the
run. It reports a difference between release 1.1's and the ECO's builds
of one run, as it must.

.. list-table::
   :header-rows: 1

   * - Files
     - Release 1.1, r25 against r26
     - ECO, r25 against r26
   * - ``6_final.def``, ``6_final.v``
     - equal byte for byte
     - equal byte for byte
   * - ``6_final.gds``
     - equal in 10,329,218 records
     - equal in 10,341,079 records
   * - stage databases
     - equal up to ``4_1_cts.odb``, byte order differs from ``5_1_grt.odb`` on
     - not compared

The SPEF files differ only in their ``*DATE`` line. The stage databases
differ in byte order from global route on, as those of runs r20 and r21
did, and the cause is still not known. The sign-off's figures of r26 for the
ECO equal those that the README gives from r23.

Survivors
---------

The draws before the new cases ran at commit a86a573 (release 1.2's
testbench), and their build folders were not kept. The draws after them
ran with ``make mutant-draws`` on the testbench, RTL and configurations of
commit 7a4993f. Seed 0 is the default draw of the sign-off, from runs r23
and r26. Numbers are the mutants' numbers in each configuration's draw.

.. list-table::
   :header-rows: 1

   * - Seed
     - Release 1.1, before
     - Release 1.1, after
     - ECO, before
     - ECO, after
   * - 0
     - 29
     - 29
     - 29
     - 29
   * - 1
     - 3, 24, 100
     - 24, 100
     - 3, 24, 100
     - 24, 100
   * - 2
     - 18, 108
     - 18, 94
     - 18
     - 18, 94
   * - 3
     - 3, 10, 28, 103, 105
     - 3, 10, 31, 103, 105
     - 3, 10, 27, 101, 103, 109
     - 3, 10, 30, 101, 103, 109
   * - 4
     - 17, 99
     - 17, 99
     - 17, 99
     - 17, 99
   * - 5
     - 13, 92, 94, 98, 102, 103
     - 92, 98, 102, 103
     - 13, 92, 94, 98, 102
     - 92, 98, 102
   * - 6
     - 11
     - 11
     - 11
     - 11

Mutant 94 of seed 2 and mutant 31 of seed 3 (30 on the ECO) survived the
draws after the new cases because the sign-off's own proof of them did
not finish within its time limit on the loaded machine. That proof sets
them aside on an idle one, and each now has a proof of its own.

The new cases and what they catch, each shown caught in the draw that
held it (``mutants.csv`` of that draw):

.. list-table::
   :header-rows: 1

   * - Run and case
     - Mutant caught
   * - mixed_polarization, 24 full-scale corner symbols that saturate all
       16 rotator rails both ways
     - seed 1 #3 and seed 5 #13, bits of the rotator's saturation
       constants, on both configurations
   * - mixed_polarization, a preload nudge at ``mu`` = 0 that makes one
       update sum overflow in bit 12 alone
     - seed 3 #28 (ECO #27), an overflow bit stuck at 0
   * - preload_commit, a preload in the clock after a walk's last read
     - seed 5 #94, ``flush`` dropped from ``read_load``, on both
       configurations
   * - malformed_packets, WRITE_CONTROL with a count of 2 and one word,
       and PRELOAD with a count of 31 and 32 words
     - seed 2 #108, ``!packet_bad`` stuck at 1 (the ECO's #109 was caught
       before)
   * - low_bandwidth, ``freq`` clamped at both ends with ``ki`` = 31
     - none; it covers the last line and branch of release 1.1, whose
       coverage was 99.6% and 99.7% in run r23

Every other survivor has a proof (specification, section Verification)
but ``update_count`` bit 18 stuck at 0 (seed 5 #92). The bit is first set
by the 262,144th commit, at edge *f* + 536,871,952 with continuous input,
and a run would need about 537 million cycles.

Testbench
---------

The twelve runs kept every case and added cycles only in the runs that
got new cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, release 1.2
     - Cycles, release 1.2.1
   * - low_bandwidth
     - 12,000
     - 12,086
   * - malformed_packets
     - 288
     - 319
   * - mixed_polarization
     - 20,040
     - 23,371
   * - preload_commit
     - 9,614
     - 13,728
   * - all twelve
     - 114,554
     - 122,116

In r26 the twelve runs took 0.88 s of simulation (``rtl_simulation_s``)
on release 1.1 and on the ECO, and the sign-off's bench check, with the
Verilator build, 143 s on the loaded machine. In CI the bench step took
18 s. Coverage is 100% of lines and branches on both configurations
(1,031 and 663 on release 1.1, 1,035 and 664 on the ECO), and the default
draw catches 29 of 30 mutants and 20 of 20 in control logic on both.

CI
--

A clean clone of commit 26489f4 ran ``.ci/run`` with an empty home in 23
minutes while run r26 shared the machine: the flow through placement took
15.4 minutes, the mutant check 2.1 and the proofs, four at a time, 2.6. A
clean clone of commit 1f641cc, which adds the records, passed all nine
steps in 20 minutes on an idle machine, the proofs in 1.9.

Worst paths
-----------

Written by ``flow/path_excerpt.py`` from r26's sign-off reports of the
ECO. They are r23's paths.

::

   setup func SS: slack +5.0 ps
     from u_updater.tag2_half$_SDFF_PN0_
     to   u_updater.product_high[2][11]$_DFF_P_
     launch clock 211.7 ps, data 24 stages, arrival 1133.4 ps
         64.9 ps  ^ _56875_/Y (XOR2x2_ASAP7_75t_R)
         60.1 ps  ^ u_updater.tag2_half$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
         59.7 ps  v _56874_/Y (XNOR2x2_ASAP7_75t_R)
     capture clock 1174.9 ps at ^ u_updater.product_high[2][11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty -30.0 ps
     clock reconvergence pessimism +12.3 ps
     library setup time -18.9 ps

   hold func FF: slack +4.0 ps
     from u_capture.u_sample_b1_even_m1.wdata_q[15]$_DFF_P_
     to   u_capture.u_sample_b1_even_m1.wdata_q[9]$_DFF_P_
     launch clock 120.1 ps, data 2 stages, arrival 150.6 ps
         30.4 ps  v u_capture.u_sample_b1_even_m1.wdata_q[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.2 ps  v u_capture.u_sample_b1_even_m1.wdata_q[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     capture clock 146.0 ps at ^ u_capture.u_sample_b1_even_m1.wdata_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     clock uncertainty +8.0 ps
     clock reconvergence pessimism -12.2 ps
     library hold time +4.8 ps

Not run or not proved
---------------------

- The mutant draws before the new cases are given from their runs at
  commit a86a573, whose folders were not kept. The seed 1 to 6 draws
  after them ran once.
- The proofs compare one unit each. That no port of the block changes
  follows from the units meeting only at their ports, and was not run as
  a proof of the whole block.
- The read register proofs assume that the updater uses the read
  registers only from the first read load after a reset. The updater
  gate proof takes ``shadow_taps`` as equal when the registers that make
  it are, and shares one free product between the two copies' multipliers.
- The stage databases of r26 were not compared with r24's, whose folder
  was not kept.
