Runs
====

Each run that decided something has a record beside this table. Slack is
setup at the slow corner (SS 0.63 V 100 C) with OCV and uncertainty;
hold, overflow and DRC are given only where the run reached that stage.
From run r13 on, each record that gives slack also gives the worst setup
path at SS and the worst hold path at FF, written by
``flow/path_excerpt.py`` from the sign-off's reports. The records of runs
r05 to r11 give slack without such excerpts, because their sign-off
reports were not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - 640ac47
     - synthesis, ``TAPS`` = 2, 3, 4
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 7,166 / 8,928 / 10,683
   * - `r02 <r02_place_taps3.rst>`_
     - 640ac47
     - detailed placement, ``TAPS`` = 3
     - -177.7
     - -200.4
     - not run
     - not run
     - not run
     - 8,928 at synthesis
   * - `r03 <r03_place_taps2.rst>`_
     - 0cd139f
     - detailed placement, ``TAPS`` = 2
     - -7.0
     - -0.027
     - not run
     - not run
     - not run
     - 7,184
   * - `r04 <r04_place_readback.rst>`_
     - 776def5
     - detailed placement, ``TAPS`` = 2
     - -38.0
     - -0.126
     - not run
     - not run
     - not run
     - 7,143
   * - `r05 <r05_route_signoff.rst>`_
     - 776def5
     - routed, GDS, whole sign-off
     - -11.0
     - not recorded
     - -8.9
     - 0
     - 107 (M6.W.2)
     - 7,524
   * - `r06 <r06_synthesis_names.rst>`_
     - 776def5
     - synthesis and RTL proof, then detailed placement
     - -48.0
     - -0.172
     - not run
     - not run
     - not run
     - 7,144
   * - `r07 <r07_power_grid.rst>`_
     - 776def5
     - power grid alone (DRC), grid on r05's routed block (IR)
     - -13.1 at global route
     - not recorded
     - -3.7 at global route
     - 0
     - 0 on the grid alone
     - not changed
   * - `r08 <r08_eco_on_r05.rst>`_
     - 776def5
     - ECO stage on r05's routed block, sign-off timing
     - +6.2
     - 0
     - +8.1
     - not run
     - not run
     - 7,623
   * - `r09 <r09_clock_tree.rst>`_
     - 776def5
     - own clock tree on r05's placement, routed, ECO stage
     - +7.9
     - 0
     - +11.6
     - 0
     - not run
     - not recorded
   * - `r10 <r10_route_signoff.rst>`_
     - 776def5
     - routed, GDS and whole sign-off without the ECO stage, which stopped
     - -4.2
     - -0.025
     - -5.2
     - 0
     - 1 (V1.S.2)
     - 7,391
   * - `r11 <r11_eco_cuts.rst>`_
     - 776def5
     - ECO stage at 4 ps and V1 cut stage on r10's routed block, GDS, whole sign-off
     - +5.2
     - 0
     - +1.7
     - 0
     - 0
     - 7,398
   * - `r12 <r13_clean_signoff.rst>`_
     - 776def5
     - clean checkout; stopped at the GDS stage (no klayout Python in the run's environment), then resumed
     - +5.2
     - 0
     - +1.7
     - 0
     - 0
     - 7,398
   * - `r13 <r13_clean_signoff.rst>`_
     - 776def5
     - clean checkout, one ``make signoff`` to GDS and whole sign-off
     - +5.8
     - 0
     - +0.8
     - 0
     - 0
     - 7,398
   * - `r14 <r14_eco_margin6_probe.rst>`_
     - 776def5
     - probe on r13's routed block: ECO stage at a 6 ps hold margin, stopped with 22 router violations (not adopted)
     - not timed
     - not timed
     - not timed
     - not read
     - 22 router violations
     - not recorded
   * - `r15 <r15_port_hold.rst>`_
     - 776def5
     - flow of 81de35a from r13's scan-stitched database: SDC read on parasitics, port hold before routing, GDS, whole sign-off
     - +5.1
     - 0
     - +3.5
     - 0
     - 0
     - 7,403
   * - `r16 <r16_release.rst>`_
     - 776def5
     - release 1.0: clean checkout of 69ad37b, one ``make signoff`` to GDS, sign-off, own checks and hand-off views, then ``--release``
     - +5.1
     - 0
     - +3.5
     - 0
     - 0
     - 7,403
   * - `r17 <r16_release.rst>`_
     - 776def5
     - second clean checkout of 69ad37b beside r16; every stage database and figure equal to r16's
     - +5.1
     - 0
     - +3.5
     - 0
     - 0
     - 7,403
   * - `r18 <r18_center_clock.rst>`_
     - 776def5
     - trial of 86def66: clock pin at the center, rule ``CLOCK_2S``, SRAM inputs delayed to 15 ps at global route; own build from pins on, record written from it
     - +6.6
     - 0
     - +4.1
     - 0
     - 0
     - 7,487
   * - `r19 <r18_center_clock.rst>`_
     - 776def5
     - clean checkout of 86def66, ``make signoff``; stage databases equal to r18's, release step not run
     - +6.6
     - 0
     - +4.1
     - 0
     - 0
     - 7,487
   * - `r20 <r21_release.rst>`_
     - 776def5
     - clean checkout of 73a4e2e: SRAM inputs delayed to 25 ps at global route; ``make signoff``
     - +5.0
     - 0
     - +4.0
     - 0
     - 0
     - 7,543
   * - `r21 <r21_release.rst>`_
     - 776def5
     - release 1.1: clean checkout of bd27aa3, ``make signoff``, then ``--release`` and further DRC draws
     - +5.0
     - 0
     - +4.0
     - 0
     - 0 in 177 of 325 windows
     - 7,543
   * - `r22 <r23_release.rst>`_
     - 776def5 with the WRITE_FREQ patch
     - trial ECO on r21's database at fc09186 to 5612545: ECO stages, sign-off with ``--record``, DRC draws with seeds 1 to 6
     - +5.0
     - 0
     - +4.0
     - 0
     - 0 in 177 of 325 windows
     - 7,551
   * - `r23 <r23_release.rst>`_
     - 776def5 with the WRITE_FREQ patch
     - release 1.2: clean checkout of 6cb775b, ``make signoff`` of release 1.1 and the ECO, then ``--release``
     - +5.0
     - 0
     - +4.0
     - 0
     - 0 in the default draw
     - 7,551
   * - `r24 <r24_r26_release.rst>`_
     - 776def5
     - trial: clean checkout of 4a928a5 to release 1.1's final database, equal to r23's
     - not run
     - not run
     - not run
     - 0
     - not run
     - 7,543
   * - `r25 <r24_r26_release.rst>`_
     - 776def5 with the WRITE_FREQ patch
     - clean checkout of 6cb775b to both final databases, the reference for r26's layout
     - not run
     - not run
     - not run
     - 0
     - not run
     - 7,551
   * - `r26 <r24_r26_release.rst>`_
     - 776def5 with the WRITE_FREQ patch
     - release 1.2.1: clean checkout of 7a4993f, ``make signoff`` of release 1.1 and the ECO, then ``--release`` on both
     - +5.0
     - 0
     - +4.0
     - 0
     - 0 in the default draw
     - 7,551
   * - `r27 <r27_taps3_place.rst>`_
     - d19d5ab, ``TAPS`` = 3 with the WRITE_FREQ patch
     - derivative ``gingham_eq_taps3``: synthesis, outline, detailed placement
     - -38.9
     - -0.196
     - not run
     - not run
     - not run
     - 7,935 at synthesis, 8,542 placed
   * - `r28 <r28_taps3_signoff.rst>`_
     - d19d5ab, ``TAPS`` = 3 with the WRITE_FREQ patch
     - derivative: clock tree to GDS (commit 0d348be), ``make taps3-signoff``; every check passed but ``record``, own floorplan check failed
     - +6.0
     - 0
     - +4.1
     - 0
     - 0 in the default draw
     - 8,955
   * - `r29 <r28_taps3_signoff.rst>`_
     - d19d5ab, ``TAPS`` = 3 with the WRITE_FREQ patch
     - derivative: whole sign-off of r28's build with ``--record``, SIGNOFF PASS
     - +6.0
     - 0
     - +4.1
     - 0
     - 0 in the default draw
     - 8,955
   * - `r30 <r30_r32_release_rebuilds.rst>`_
     - 776def5 with the WRITE_FREQ patch
     - release 1.1 and 1.2 rebuilt from a clean checkout of d19d5ab; final views equal to r26's
     - not run
     - not run
     - not run
     - 0
     - not run
     - 7,551
   * - `r31 <r31_taps3_channels.rst>`_
     - d19d5ab, ``TAPS`` = 3 with the WRITE_FREQ patch
     - derivative from the clock tree to GDS with the channel fix (commit 4ae4896), sign-off with ``--record`` and own checks
     - +5.2
     - 0
     - +4.0
     - 0
     - 0 in the default draw
     - 8,957
   * - `r32 <r30_r32_release_rebuilds.rst>`_
     - 776def5 with the WRITE_FREQ patch
     - release 1.1 and 1.2 rebuilt from the clock tree with commit 4ae4896's script; final views equal to r26's
     - not run
     - not run
     - not run
     - 0
     - not run
     - 7,551
   * - `r33 <r33_release.rst>`_
     - 776def5 with the WRITE_FREQ patch, and at ``TAPS`` = 3
     - release 2.0: clean checkout of 1d66bef, one ``make signoff`` of release 1.1, 1.2 and the derivative, SIGNOFF PASS for each, ``--release`` on each; final views equal to r26's and r31's
     - +5.0 (release 1.1 and 1.2), +5.2 (derivative)
     - 0
     - +4.0
     - 0
     - 0 in the default draws and in four further draws of the derivative
     - 7,551 (release 1.2), 8,957 (derivative)
   * - `r34 <r34_eco_rounds.rst>`_
     - 515e871: phase detector without false lock, reset gains 9 and 11
     - clean checkout, ``make signoff``: release 1.1 and the derivative routed; release 1.1's ECO stopped in its second round (RSZ-0074); stopped
     - -5.2 after the ECO's first round (release 1.1)
     - not timed
     - +4.2
     - 0
     - 0 (router)
     - 7,469 at global route (release 1.1)
   * - r35
     - 1c20f5c, 7def5cc, then 6adfdbf
     - clean checkouts, ``make signoff``; each stopped before its ECO stage, when the ECO change that it carried had failed on r34's database
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - `r36 <r36_release.rst>`_
     - 63899bc: the repair of r34 with the ECO stage's second round on placement estimates
     - ``make signoff`` on r34's build, every stage from the ECO on run anew: SIGNOFF PASS for release 1.1 and the derivative; release 1.1's floorplan check fails (two gates in a pin channel); release 1.2's ECO stage stops
     - +1.5 (release 1.1), +2.5 (derivative)
     - 0
     - +4.2 (release 1.1), +4.0 (derivative)
     - 0
     - 0 in the default draws
     - 7,471 (release 1.1), 8,957 (derivative)
   * - r37
     - 4d8dc6a: pin channels cleared after global route, release 1.2's load strobe through inverters
     - clean checkout, ``make signoff``; stopped in global routing when a trial on r36's database showed release 1.2's load strobe without ``packet_ok``
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - r38
     - 381b6d1: release 1.2's whole execute strobe
     - clean checkout, ``make signoff``; stopped in global routing when a trial on r36's database showed ``freq`` still updated during a load
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - `r39 <r39_release.rst>`_
     - f8f3b86, fast-forwarded to b74ebfb (release 1.2's ECO script only) before release 1.2's stages
     - clean checkout, ``make signoff``: SIGNOFF PASS for the derivative, whose layout equals r36's; release 1.1 SIGNOFF FAIL on setup after two ECO rounds; release 1.2 built again (71 cells, ``equiv`` passed) and SIGNOFF FAIL on setup; every own check passed
     - -1.8 (release 1.1), -0.6 (release 1.2), +2.5 (derivative)
     - -0.004 (release 1.1), -0.001 (release 1.2), 0 (derivative)
     - +4.0 (each)
     - 0
     - 0 in the default draws
     - 7,471 (release 1.1), 7,479 (release 1.2), 8,957 (derivative)
   * - `r40 <r40_release.rst>`_
     - 840f3c2: release 2.1, with release 1.1's ECO stage at up to three rounds
     - release 2.1: clean checkout, ``make signoff`` started twice on one checkout and build folder after the first invocation's release 1.1 ECO stage was killed for lack of memory; SIGNOFF PASS for release 1.1, release 1.2 and the derivative, every own check passed; derivative's layout equal to r36's and r39's
     - +3.5 (release 1.1), +3.2 (release 1.2), +2.5 (derivative)
     - 0
     - +4.0 (each)
     - 0
     - 0 in the default draws; 0 in seven further draws on the derivative's GDS, two on release 1.1 and six on release 1.2
     - 7,471 (release 1.1), 7,479 (release 1.2), 8,957 (derivative)
   * - `r41 <r41_phase_sweep.rst>`_
     - 8b816f8 (release 2.1's RTL): ``make freq-phase-sweep``, the model only
     - acquisition and pull-in from 180 start phases across a quarter turn, 52,920 trials; the figures of the specification's section Acquisition
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r42 <r42_release.rst>`_
     - 32fa60a, fast-forwarded to 09a6681 (the ECO rounds one after another) for the second invocation
     - clean checkout, ``make signoff`` started twice on one checkout and build folder: release 1.1's ECO stage killed for lack of memory in its third round in the first, with nothing else on the machine; SIGNOFF PASS for all three configurations in the second, every own check passed; every final DEF and netlist equal to r40's
     - +3.5 (release 1.1), +3.2 (release 1.2), +2.5 (derivative)
     - 0
     - +4.0 (each)
     - 0
     - 0 in the default draws
     - 7,471 (release 1.1), 7,479 (release 1.2), 8,957 (derivative)
   * - `r43 <r43_noise_draws.rst>`_
     - d668faf and 81b25d4 (release 2.1's RTL): ``make freq-phase-sweep``, the model only
     - acquisition and pull-in over noise draws and start phases, 208,520 trials; the figures of the specification's section Acquisition
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
