Gingham-EQ design review
========================

Each row below is a fault of the plan that was shown by working a
concrete case through it by hand against the requirements. Nothing was
simulated when the cases were worked, except for the model runs of the
release 2.0 review below. The design takes the fix in every
row, and the specification and the interface specification describe the
fixed design. A row stays open until its covering test or run has passed. The
testbench runs named in rows R1 to R10 pass on the RTL under the sign-off
bench check, those of rows R11 to R13 on the patched RTL of release 1.2,
and those of rows R14 and R15 on the derivative's RTL at ``TAPS`` = 3.

Rows R11 to R13 come from the review of release 1.2, the frequency load,
in which the plan for the load was also read against the frozen design's
interface specification and RTL. The decode, the load edge against the
word register, the meeting rules, a reset at each edge of the packet,
saturation and the gated clock of the new flag register were worked
through there with no fault found.

Rows R14 to R16 come from the review of release 2.0, the derivative
``gingham_eq_taps3`` at ``TAPS`` = 3, in which the plan was also read
against the locked limits and the released RTL, model and testbench, and
the reference model was run at ``TAPS`` = 3 with the frequency-load
patch applied. No flow or synthesis was run for it. The field widths at
48 tap words, the read count up to 3,071, the position-2 fetch, the
update interval, the testbench's cycle budget, the outline and region
widths, the physical budgets and the byte-for-byte rebuild of release
1.2.1 were worked through with no fault found.

Rows R17 and R18 were found after release 2.0, R17 by model runs from
start phases across a quarter turn and R18 by timing a two-cell netlist
of a clock gate and a scan flop with and without the shift mode's case
value. Their runs are on the RTL of all three configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A residual rotation of +0.1 rad on d = (96, 0) gives y = (95.5,
       9.6) and e = (0.5, -9.6). With ``pd = eQ*dI - eI*dQ`` the detector
       gives -921, ``theta`` falls and the rotation grows until ``freq``
       runs to its limit.
     - high
     - ``pd = sum of (eI*dQ - eQ*dI)``, which is Im(y*conj(d)) and
       positive when the output leads. The tap update keeps
       ``e = d - y``.
     - phase_step (the first correction must reduce the rotation),
       offset_ramp (must lock)
     - passed, bench at ``TAPS`` = 2
   * - R2
     - ``pd`` and ``freq`` were added at the bottom of a 32-bit ``theta``.
       With ``|pd|`` at most 12,288 and right-shift gains the largest
       correction is 1.8e-5 rad per symbol (a bandwidth near 5 kHz), a
       24-bit ``freq`` covers only 1.95 MHz, and ``freq`` did not
       saturate.
     - high
     - One turn of ``theta`` at 2^32, ``freq`` in the same unit with
       saturation at half a turn per symbol, and ``pd`` entering both by
       left shifts whose ranges are derived from the loop bandwidths.
     - phase_step (loop latency figure), offset_ramp (largest offset and
       a ramp)
     - passed, bench (loop latency 10)
   * - R3
     - The active taps and the configuration registers are clocked
       through gates enabled only by commit, preload or a write. During
       reset none of these happens, so the taps never return to the
       identity and a random freeze bit can stop adaptation for good.
     - high
     - Every clock gate's enable includes its unit's reset.
     - reset runs reset_traffic and reset_start (tap read-back right after a reset in mid-traffic,
       reset_start from a random register and memory state),
       four-state simulation of the control outputs after reset, and the
       proofs of the reset and gate-enable terms (specification, section
       Verification)
     - passed, bench and ``make proofs``. The mutant that inverts the
       capture gate's reset term survives the sign-off's draw, because a
       capture start opens that gate from the second cycle of every reset.
       Proof ``capture_gate`` shows it equivalent for the minimum reset of
       4 cycles.
   * - R4
     - Commit, then swap, then the next walk makes the update interval
       about 3,077 clocks at ``TAPS`` = 3. With one valid symbol in four,
       the other block holds 768 symbols when a walk ends, so a swap
       walks stale data or reads and writes one single-port macro in one
       clock.
     - high
     - The next walk issues its first read in the clock after the old
       walk's last read, the commit lands during its position 0, and
       capture into the freed block starts after the commit. A walk
       starts only on a fully captured block.
     - workload (clocks per update must equal 1024*TAPS), bubbles (one
       valid symbol in four)
     - passed, bench (2,048 clocks per update)
   * - R5
     - A tap read-back is back-pressured after word 10, a walk ends with
       its commit waiting, and a preload completes. The read-back mixes
       two tap sets, and the late commit writes old taps plus an old
       gradient over the preload.
     - medium
     - No request is taken while a response is sent, a commit waits for
       a tap read-back, a preload discards a pending commit and a walk in
       progress, and a preload wins a same-clock tie with a commit.
     - configuration runs preload_commit, readback_stall, freeze_gains and
       malformed_packets (preload during a walk, against a pending
       commit and in the commit's clock, read-back under back-pressure)
     - passed, bench
   * - R6
     - ``rst_n`` reaches the unit registers two edges after it is
       sampled, so ``cfg_in_ready`` and ``out_valid`` stay high for up to
       three cycles and a request word can be taken as its logic resets.
       A cut response never sends ``last``, and a request resumed after
       reset has its data parsed as a header.
     - medium
     - The first reset stage clears the port registers, the interface
       specification gives the port timing at both edges of ``rst_n``,
       and a reset aborts packets in both directions so that the sender
       starts again with a header.
     - reset runs reset_traffic and reset_start (mid-packet in each direction, at the minimum length
       from a random state, an access in the first cycle after reset)
     - passed, bench
   * - R7
     - A macro row is 8 x 8.36 + 2 x 16.72 = 100.3 um of macros plus five
       pin channels, 140 um at 8 um channels, against 132.5 um for half of
       a 265 um outline. An 8 um channel leaves too little room for the
       wrapper registers and hold buffers, and the plan used the Liberty
       macro area (8,256 um2) in place of the LEF area (8,427 um2).
     - high
     - The macro field takes about the east 152 um with 10 um channels
       that hold only hold buffers and straps, the wrapper registers sit
       at the channel mouths, and the west region is about 114 um wide.
     - floorplan run (legal macro placement), floorplan check in CI
     - passed, run r03 (macro field 150.3 um, west region 89 um)
   * - R8
     - With the reset main tap at position floor(TAPS/2), ``TAPS`` = 4
       puts it on sample 2n - 1, one delay register after L4. The loop
       becomes 11 registers, 13 with two wire stages, against 12.
     - medium
     - The main tap is position 1 (sample 2n, straight from L4) for every
       ``TAPS``, and the loop budget is ten registers plus at most one
       wire stage.
     - phase_step at the ``TAPS`` chosen after the first synthesis
     - passed, bench at ``TAPS`` = 2
   * - R9
     - Unity reset taps need input levels of 32 and 96. X = Y = 96 + 96j
       under a 45 degree carrier phase and a 45 degree polarization mix
       needs a rail of 192, which clips at 127, and ideal derotation and
       taps then return 63.5, so 32 is decided for 96 with no noise. At
       half the level, the reset taps give 16 and 48, both slice to 32,
       and the mean of e*x drives the taps towards a false solution.
     - high
     - Nominal input levels of +-16 and +-48 and reset main taps of 2.0
       (1,024), with the slicer levels kept at +-32 and +-96. The worst
       rail is then 96, inside the 8-bit range.
     - mixed_polarization (rotated and mixed polarizations), workload at
       the nominal levels
     - passed, bench (input peak 100, no decision errors)
   * - R10
     - With ``pd`` shifted left into a ``freq`` in the unit of ``theta``,
       the smallest integral gain (shift 0) is 3.0e-5 per symbol, a
       natural frequency of 0.0055 rad per symbol (0.87 MHz), and cannot
       go lower. A 100 kHz loop needs a proportional shift near 4 with a
       damping of 0.04, and at a shift of 3 the ratio of proportional to
       integral gain is 8 clocks, less than the loop delay, so the loop
       is unstable.
     - high
     - ``freq`` has ten fraction bits below the unit of ``theta``, the
       shifted ``pd`` is added at that scale, and only ``freq[41:10]`` is
       added to ``theta``. ``ki`` = 4 with ``kp`` = 5 then gives 109 kHz
       at a damping of 0.70.
     - low_bandwidth (100 kHz setting), offset_ramp
     - passed, bench
   * - R11
     - The bench has twelve runs (workload to reset_start), and the
       sign-off's design check accepts at most twelve. The plan added a
       thirteenth run for the load, so the ``gingham_eq_freq``
       configuration fails its design check in CI and in
       ``make signoff``.
     - high
     - The bench keeps its twelve runs and no case is removed. The new
       cases extend existing runs: offset_ramp takes the acquisition
       with a load, freeze_gains the load at the loop's update edge, the
       load while running and a READ_OFFSET right after the load,
       malformed_packets the rejected counts and a truncated packet, and
       reset_traffic a reset in the packet and a load in the first cycle
       after reset.
     - design and bench checks of the ``gingham_eq_freq`` configuration
       in CI
     - passed, r23
   * - R12
     - Release 1.1's worst hold path at FF is a direct QN to SI scan
       link at +4.0 ps (30.4 ps clock to QN, 4.8 ps hold, 8 ps
       uncertainty, 12.2 ps reconvergence credit), which holds only while
       capture lags launch by about 30 ps. The new flop is on the
       configuration unit's gated clock, and a chain neighbour on another
       leaf can lag by up to the 33.7 ps skew at FF, which gives about
       -2 ps. The plan went from placement to routing, fill and
       extraction with no timing step, and 33 new long nets add coupling
       beside paths at the 5 ps setup margin.
     - medium
     - After the ECO's detailed route, both corners are timed on
       extracted parasitics, hold is repaired on the touched endpoints to
       the frozen ECO stage's 4 ps margin with only new cells legalized,
       and setup is checked. The new flop's chain position is chosen so
       that its scan neighbours share its clock leaf where possible.
       Buffers added count in the ECO's own targets.
     - the ECO run's record (slack at SS and FF before and after, every
       touched endpoint listed), timing checks of the
       ``gingham_eq_freq`` configuration
     - passed, r23
   * - R13
     - The technology LEF allows V1 cuts 18 nm apart, while the DRC deck
       asks 23 nm corner to corner (V1.S.2). Run r10 had a router via
       20.6 nm from a clock gate's own cut, which is why the frozen flow
       runs its V1 cut stage after its ECO routing. The plan routed new
       nets to a scan flop, a clock leaf and new muxes and went straight
       to fill, so such a via fails a drawn DRC window or stays in the
       GDS unseen in an undrawn one.
     - medium
     - The frozen V1 cut stage's search and reroute run on the ECO
       database after its detailed route, the database is written before
       extraction as in the final stage, and the ECO stage's retry for a
       pin without access point is kept.
     - the ECO run's cut-stage log (nets found and rerouted), drc check
       of the ``gingham_eq_freq`` configuration with the further draws
       of ``make freq-drc-draws``
     - passed, r22 and r23
   * - R14
     - At ``TAPS`` = 3 two scenarios fail their own checks, so the
       generator stops and the derivative has no vectors.
       mixed_polarization waits a fixed 4,000 clocks for the update that
       comes 4,108 clocks after its ``mu`` = 0 preload, and its +40
       nudge, tuned at ``TAPS`` = 2, gives position 0 YQ gradients of
       -426,490 and -428,924, which saturate the tap through its high
       bits. In the patched freeze_gains run ``freq[9:0]`` is 0 at the
       point of its check.
     - high
     - mixed_polarization waits 1,024 x (``TAPS`` + 1) + 64 clocks
       (4,160 at 3) and searches its nudge from +40 until the position 0
       YQ gradient lies between 4,096 and 8,191 (-71 at 3). freeze_gains
       checks ``freq[9:0]`` in the clock before each load edge and holds
       the load until a copy of the run shows it not zero there, in the
       copy only. Each corner prints a fact line, and the ``TAPS`` = 2
       vectors stay byte-equal.
     - the derivative's twelve runs (``make taps3-bench``), the
       generator's own checks, ``make vectors-check`` and the lock check
       at ``TAPS`` = 2, and the derivative's mutant draw
       (``make taps3-mutants``)
     - bench, generator, vectors-check and lock passed at commit d19d5ab,
       and the bench again in release run r33 (138,711 cycles). The draws
       with seeds 0 to 6 left 17 survivors, 16 of them proved on the
       derivative's source by ``make taps3-proofs`` in r33 and
       ``update_count`` bit 18 listed. Seed 3 draws the overflow-bit
       mutant, and mixed_polarization catches it.
   * - R15
     - L6 registers a partial sum of four products per position, so at
       ``TAPS`` = 3 the third partial joins L7's final add inside the
       loop. An extra filter register there would move ``out_data`` from
       cycle *k* + 10 to *k* + 11. The locked testbench fixes that
       latency, so all twelve of its runs would fail.
     - medium
     - A register that the filter needs at ``TAPS`` = 3 replaces O1 of
       the output pipeline, so the port latency stays *k* + 10. The loop
       then has 11 registers and the capture unit's error realignment
       grows by one. Run r27's placed timing needed no such register, so
       O1 stays.
     - the derivative's bench (every port in every cycle, loop latency
       against the limit of 12) and its placed timing
     - passed, bench at commit d19d5ab (loop latency 10), run r27 (no
       violating path into L7), and release run r33 (loop latency 10,
       setup +5.2 ps at SS)
   * - R16
     - CI goes past its 20-minute aim when the derivative's vector
       generation, Verilator build and twelve runs, its synthesis and
       ``--early`` are added in series to release 1.2.1's steps, which
       took 20 minutes on an idle machine (run r26's record).
     - low
     - ``.ci/run`` runs the derivative's steps beside the released
       block's flow through placement, and the derivative's mutants and
       coverage run in ``make signoff``.
     - CI's own timing, recorded in run r28's record
     - passed: 635 s on a clean clone of commit dcd7f2c, 744 s on one
       of commit 0d348be while two routing runs shared the machine, and
       825 s on one of commit 47b8085 beside the derivative's checks.
       With the derivative's proofs added, a clean clone of commit
       8fd9c22 passed all 11 steps in 834 s on an idle machine.
   * - R17
     - Start at a carrier phase of 0.5 rad with no offset and the reset
       gains. The detector weighed every 16-QAM decision alike, and its
       mean output crosses zero with the restoring sign near 28 and 36
       degrees (modulo 90), and the loop held there. In the model, 19 of
       32 start phases 2.8 degrees apart, from 19.7 to 70.3 degrees, left
       4,477 of 5,980 polarization decisions wrong from symbol 3,000 to
       5,989.
     - high
     - The detector uses a polarization only for an inner decision, or
       for a corner decision whose radial error lies in -32 to 31. Its
       gain halves to 10,240 per radian, so the reset gains move to
       ``kp`` = 9 and ``ki`` = 11 and the loop keeps its bandwidth and
       damping.
     - phase_step's acquisition from 0.5 rad and, in release 1.2 and
       the derivative, offset_ramp's acquisition of +380 MHz at
       200 Hz/us from 0.5 rad: every decision from symbol 3,000 right,
       checked by the model and by the bench's decision check; the model
       test ``make freq-pull-in``
     - passed: ``make bench``, ``make freq-bench`` and
       ``make taps3-bench`` in CI, and the sign-off bench of release 1.1
       and of the derivative in runs r36 and r39, and of all three
       configurations in release run r40; both checks failed on the old
       detector
       (3,003 and 3,026 of 4,000 decisions wrong)
   * - R18
     - Shift mode held ``scan_en`` at 1 on the port, and OpenSTA passes
       no clock edge through a clock gate whose ``SE`` is held at 1, so
       every register behind a gate had no setup or hold check in that
       mode.
     - medium
     - ``constraints/shift.sdc`` holds the scan flops' ``SE`` pins at 1
       and leaves the gates' ``SE`` free. The hand-off's
       ``gingham_eq_shift.sdc`` is written from it.
     - the own check ``checks-shift-endpoints``, which rejects the old
       SDC, and sign-off timing in shift mode, run r36
     - passed on release 1.1 in run r36: 5,403 of 5,403 scan flops
       checked, 2,923 without a check under the old SDC, shift-mode hold
       +4.2 ps at FF, and on the derivative: 6,421 of 6,421 checked, 3,480 without under the old SDC, shift-mode hold +4.0 ps at FF.
       In runs r39 and r40: 5,403, 5,404 and 6,421 of as many scan flops
       checked in release 1.1, release 1.2 and the derivative, shift-mode
       hold +4.0 ps at FF in each, and in r40 SIGNOFF PASS for all three
