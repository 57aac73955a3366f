Gingham-EQ specification
========================

Gingham-EQ is the widely linear dual-polarization equalizer with joint
carrier-frequency recovery of a coherent inter-satellite optical modem.
It takes one DP-16QAM symbol per clock at 1.0 GHz (1 GBd) as two T/2
samples of the four rails XI, XQ, YI and YQ, removes the carrier phase,
filters the derotated samples with a real 4x4 matrix per tap position,
and returns the soft symbols. The free-running lasers leave a carrier
offset that Doppler keeps moving, so a second-order carrier loop closes
through the decisions and tracks it. A time-shared updater adapts the taps
by block LMS from samples and errors held in 20 SRAM macros. The block is
implemented flat in ASAP7 with the top module ``gingham_eq``.

The parameter ``TAPS`` sets the number of T/2-spaced tap positions. It is
2 in the released block, and 3 and 4 are also legal. Release 2.0 adds a
derivative at ``TAPS`` = 3 (section `Three-tap derivative`_). What you
see at the ports, the configuration messages and the exact cycle of every
event are given in the Gingham-EQ interface specification.

Release 1.2 adds one configuration message, WRITE_FREQ, which loads a
coarse estimate of the carrier offset into ``freq`` (section
`Acquisition`_). It is made as a functional ECO (section `RTL freeze`_).

Data flow
---------

Samples enter at the west edge and are registered. A phase accumulator
(``theta``) and a quarter-wave sine and cosine table drive a rotator that
multiplies each sample by exp(-j*phase). The derotated samples of the
current symbol and of the previous one (held in a delay line) feed the
filter, whose output ``y`` goes east to the demapper and to the slicer.
The slicer decides each rail, forms the error ``e = d - y``, and the phase
detector turns decisions and errors into a phase error ``pd`` that drives
the loop filter and the phase accumulator.

The taps sit after the rotator, so the terms of the real 4x4 matrix that
act as conjugate terms turn opposite to the direct terms. The filter is
therefore widely linear. It corrects polarization mixing and IQ imbalance
that arises before the carrier offset, in the transmitter. Receiver IQ
imbalance arises after it, so behind the rotator its image turns at twice
the offset, and the taps remove it only near zero offset. The taps and
the carrier loop adapt together.

In parallel the capture unit writes the derotated samples and their
errors into one of two ping-pong blocks of 1,024 symbols, and the updater
walks the other block one tap position at a time. The configuration unit
on the north edge takes request packets for the loop gains, the step size,
the freeze bits, tap preload and read-back, and from release 1.2 the load
of ``freq``.

Pipeline
--------

Every stage advances every clock and carries a valid bit, so a bubble
(``in_valid`` low) travels through as an empty slot. The phase
accumulator, the delay line, the loop filter and the capture counters act
only on valid symbols. The stage names are register boundaries.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Register
     - Work
   * - I0
     - input
     - ``in_valid`` and ``in_data`` at the west edge.
   * - I1, I2
     - alignment
     - Delay the samples to meet their sine and cosine at L3.
   * - L1
     - angle
     - Even-sample angle from ``theta``, odd-sample angle from
       ``theta + freq/2``, 10 bits each.
   * - L2
     - sine, cosine
     - Quarter-wave table lookup and quadrant unfold for both samples.
   * - L3
     - rotator products
     - 16 products, 8 x 10 bits.
   * - L4
     - derotated samples
     - Complex sums, rounded and saturated to 8 bits. Also loads the
       delay line.
   * - L5
     - filter products
     - 16*TAPS products, 12-bit tap by 8-bit sample, in carry-save form.
   * - L6
     - partial sums
     - Compression of the 4*TAPS terms of each output rail.
   * - L7
     - filter output
     - Final add, round and saturate to four 8-bit soft values ``y``.
   * - L8
     - decision, error
     - DP-16QAM slicer per rail and error ``e = d - y``.
   * - L9
     - phase detector
     - ``pd``, positive when the output leads the decision.
   * - L0
     - loop filter, phase
     - ``freq`` and ``theta`` update in one cycle.
   * - O1, O2
     - output
     - Soft symbol ``y`` from L7 to the east edge.

A symbol accepted at edge *k* is in I0 during cycle *k* + 1 and on
``out_data`` during cycle *k* + 10.

Carrier loop
~~~~~~~~~~~~

The loop runs from ``theta`` through the rotator, the main tap, the
slicer and the phase detector back to ``theta``. The main tap is position
1 (sample 0 of the current symbol, straight from L4) for every ``TAPS``,
so the delay line never sits in the loop.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - From
     - Logic
     - Registers
   * - L0 to L2
     - angle, table lookup
     - 2 (L1, L2)
   * - L2 to L4
     - rotator
     - 2 (L3, L4)
   * - L4 to L7
     - filter through the main tap
     - 3 (L5, L6, L7)
   * - L7 to L9
     - slicer, phase detector
     - 2 (L8, L9)
   * - L9 to L0
     - loop filter, phase accumulator
     - 1 (L0)
   * - Total
     -
     - 10

The limit is 12. The phase detector sits at the east side of the carrier
region and the loop filter at the west edge, about 100 um apart, so one
wire stage may be added between L9 and L0 if the placement needs it,
which gives 11. The remaining cycle is margin. No other stage of the loop
can be pipelined further, because the loop latency sets the largest
usable proportional gain (see `Carrier loop gains`_).

Acquisition
^^^^^^^^^^^

The carrier offset can lie anywhere in +-500 MHz, and the loop pulls in
only a small part of that range from a zero ``freq``. From release 1.2 you
load a coarse estimate of the offset from the modem's acquisition
firmware, so that the loop has to pull in only the error of the estimate.
You acquire in three steps:

1. Set ``freeze_loop`` with WRITE_CONTROL, keeping the other fields.
2. Load the estimate with WRITE_FREQ.
3. Clear ``freeze_loop`` with WRITE_CONTROL.

The load acts whether the loop is frozen or not, but the freeze keeps the
loop from moving ``freq`` while the estimate is sent. While frozen,
``theta`` turns by the loaded estimate on every symbol, and when the
freeze is cleared the loop starts from that value. The edge of each step
and the outcome of a load that meets a loop update are given in the
Gingham-EQ interface specification, section Frequency load.

The loop has locked when ``freq`` follows the offset and every decision
is right under one rotation by a multiple of 90 degrees. The block does
not resolve that rotation, so the demapper must. The estimate error is
the estimate less the offset, and it must be small enough for the loop
to lock at the gains in use. The model test ``make freq-pull-in`` checks
that offsets of +380 MHz and -340 MHz lock from a loaded estimate and
not from a zero ``freq``.

The figures below are from run r43 of ``make freq-phase-sweep``, which
runs the bit-exact model in the patched source copy of release 1.2
(``build/freq/src``). Every trial has its own noise draw. A trial locks
at the symbol after its last wrong decision, under the turn by a
multiple of 90 degrees that fits its last 1,000 symbols, and the mean
``freq`` error of those 1,000 symbols must also lie within 100 kHz.
Symbols are counted from the release of the freeze. Noise can make the
loop slip a cycle before it locks, which adds hundreds to thousands of
symbols. Such a slip is rare and most likely near the edge of the loop's
range, so the sweep runs more trials at the largest magnitude of each
figure and one step beyond it. Each figure was met by every one of its
trials, the slowest of them with at least a tenth of the time to spare.

At the channel of the model test (offsets of +380 MHz and -340 MHz, a
Doppler ramp of 200 Hz/us either way, a start phase of 0.6 rad and noise
of 2 codes rms) and at the reset gains (``kp`` = 9, ``ki`` = 11, a
natural frequency of 0.87 MHz at a damping of 0.70), the sweep runs 100
trials for each offset, ramp direction and estimate error from -1.00 to
+1.00 MHz in steps of 50 kHz. It runs 300 more for each offset and ramp
direction at 0.35, 0.40, 0.70 and 0.75 MHz of either sign. It gives
these figures:

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Estimate error
     - Trials
     - Outcome
   * - -0.35 to +0.35 MHz
     - 8,400
     - Every trial locked within 3,000 symbols, the slowest within
       2,214.
   * - -0.70 to +0.70 MHz
     - 18,800
     - Every trial locked within 9,000 symbols, the slowest within
       7,518.
   * - -0.85 and +0.90 MHz
     - 400 each
     - 8 and 9 trials did not lock within 10,000 symbols.
   * - -1.00 and +1.00 MHz
     - 400 each
     - 356 and 264 trials did not lock within 10,000 symbols.

At 0.40 MHz every one of 3,200 trials locked within 3,000 symbols, and at
0.75 MHz every one of 3,200 within 9,000, but with less than a tenth of
the time to spare (slowest 2,760 and 8,845). The figures hold for a ramp
in either direction, because the ramp moves the offset by only 0.6 kHz
in 3,000 symbols.

The figures that follow hold from every start phase as well. The
constellation and the detector repeat every quarter turn, so the sweep
cuts a quarter turn into 180 bins of 0.5 degrees and runs several trials
in every bin, each at its own random phase inside the bin.

* The acquisition trials take the three steps above at the reset gains,
  offsets of +380 MHz and -340 MHz, a ramp of 200 Hz/us either way and
  noise of 1 and 2 codes rms. The estimate errors run from -0.50 to
  +0.50 MHz in steps of 50 kHz with two trials in every bin, and eight at
  0.35 and 0.40 MHz of either sign.
* The pull-in trials take a static offset of either sign, no load, a zero
  ``freq`` and noise of 0, 1 and 2 codes rms, with three trials in every
  bin. The offsets run from 0.1 to 0.8 MHz in steps of 0.1 MHz at the
  reset gains, with nine trials in every bin at 0.7 and 0.8 MHz, and from
  0.2 to 2.2 MHz in steps of 0.2 MHz at ``kp`` = 11 and ``ki`` = 15, with
  nine at 1.8 and 2.0 MHz.

The sweep gives these figures from every start phase:

* **Acquisition.** The loop locks within 3,000 symbols when the estimate
  error is within 0.35 MHz. Every one of 60,480 trials did, the slowest
  within 2,690 symbols. At 0.40 MHz, 1 of 23,040 trials took longer,
  the slowest 3,141 symbols. Your acquisition firmware must therefore
  estimate the offset to within 0.35 MHz, including any drift between
  its measurement and the load.
* **Pull-in at the reset gains.** Without a load, the loop pulls in at
  least 0.7 MHz of either sign from a zero ``freq`` within 8,000 symbols.
  Every one of 29,160 trials did, the slowest within 7,089 symbols. At
  0.8 MHz, 88 of 9,720 trials took longer, the slowest 9,738 symbols.
* **Pull-in at higher gains.** At ``kp`` = 11 and ``ki`` = 15 and without
  a load, the loop pulls in at least 1.8 MHz of either sign from a zero
  ``freq`` within 4,000 symbols. Every one of 35,640 trials did, the
  slowest within 2,546 symbols. At 2.0 MHz, 4 of 9,720 trials took
  longer, and one of them had not locked after 9,000 symbols.

Arithmetic
----------

All values are two's complement unless stated. ``sat8`` clamps to
[-128, 127] and ``sat12`` to [-2048, 2047]. ``>>>`` is an arithmetic shift
right.

Phase and table
~~~~~~~~~~~~~~~

``theta`` is 32 bits with one turn at 2^32 and wraps. ``freq`` is 42 bits:
32 integer bits in ``theta`` units per symbol and 10 fraction bits below
them. ``freq_int`` is ``freq[41:10]``. The symbol in I0 during cycle *k*
is derotated by ``theta`` during cycle *k*.

* Even angle: ``a_e = ((theta + 2^21) mod 2^32) >> 22``, the nearest of
  1,024 steps.
* Odd angle: ``a_o`` in the same way from
  ``(theta + (freq_int >>> 1)) mod 2^32``, because the odd sample lies half
  a symbol later.
* Table: ``C[i] = floor(511*cos(2*pi*i/1024) + 0.5)`` and
  ``S[i] = floor(511*sin(2*pi*i/1024) + 0.5)`` for *i* = 0 to 255.

.. list-table:: Quadrant unfold for angle *a*, *q* = a[9:8], *i* = a[7:0]
   :header-rows: 1

   * - *q*
     - cos
     - sin
   * - 0
     - C[i]
     - S[i]
   * - 1
     - -S[i]
     - C[i]
   * - 2
     - -C[i]
     - -S[i]
   * - 3
     - S[i]
     - -C[i]

Rotator
~~~~~~~

For each sample and polarization, with the cosine and sine of that
sample's angle, L3 holds ``p1 = xI*c``, ``p2 = xQ*s``, ``p3 = xQ*c`` and
``p4 = xI*s`` (18 bits), and L4 holds

* ``rI = sat8((p1 + p2 + 256) >>> 9)``
* ``rQ = sat8((p3 - p4 + 256) >>> 9)``

which is the sample times exp(-j*phase) at a gain of 511/512.

Filter
~~~~~~

The delay line holds both samples of the previous valid symbol from L4
and is reset to zero. The tap vectors for the symbol in L4 are
``x0`` = L4 sample 1, ``x1`` = L4 sample 0, ``x2`` = delay line sample 1
and ``x3`` = delay line sample 0, each with rails *i* = 0 to 3. With the
active taps ``W[k][o][i]`` (12 bits, 1.0 at 512) during the cycle in which
the symbol is in L4, L7 holds

``y[o] = sat8((sum over k, i of W[k][o][i]*xk[i] + 256) >>> 9)``.

Each product has 20 bits and the sum of 4*TAPS products fits 24 bits at
``TAPS`` = 4. The split of the sum between L6 and L7 is free.

Slicer and phase detector
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``y``
     - ``d``
   * - below -64
     - -96
   * - -64 to -1
     - -32
   * - 0 to 63
     - +32
   * - 64 and above
     - +96

The error ``e = d - y`` lies in -31 to 32 and is kept in 8 bits. L9 holds

``pd = wX*(eXI*dXQ - eXQ*dXI) + wY*(eYI*dYQ - eYQ*dYI)``

which is Im(y*conj(d)) summed over the polarizations that the detector
uses, so it is positive when the output leads the decision. The weight of
a polarization is 1 in two cases and 0 otherwise:

* an inner decision, with ``|dI|`` = ``|dQ|`` = 32
* a corner decision, with ``|dI|`` = ``|dQ|`` = 96, whose radial error
  ``r = eI*sign(dI) + eQ*sign(dQ)`` lies in -32 to 31

Middle-ring decisions are left out because, when the field is turned by
more than about 17 degrees, corner points are decided on the middle ring
with an error that pulls the loop away from lock. A corner decision taken
from a middle-ring point has ``r`` of at least 49, so the test on ``r``
leaves it out too. Inner decisions are right up to 45 degrees and corner
decisions that pass the test are right up to 17 degrees, so the detector's
mean output has the restoring sign everywhere between -45 and +45 degrees
and the loop has no stable point but the four true ones.

An inner polarization gives at most 2 * 32 * 32 = 2,048 and a corner one
at most 96 * 63 = 6,048, so ``|pd|`` is at most 12,096 and fits 15 bits.

Loop filter and phase accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At every edge, from the values during the cycle, with
``apply = L9 valid and not freeze_loop``:

* ``theta <= theta + (I0 valid ? freq_int : 0) + (apply ? pd << kp : 0)``,
  modulo 2^32
* ``freq <= freq_load ? {freq_value, 10'b0} : apply ? sat42(freq + (pd << ki)) : freq``,
  where the sum is formed exactly and clamped to [-2^41, 2^41 - 1]

The integral term lands 10 bits below the unit of ``theta`` and only
``freq_int`` reaches ``theta``. This is the deepest single-cycle stage of
the loop: a shift of ``pd`` by up to 31 places, a 47-bit add with
saturation into ``freq`` and a three-input 32-bit add into ``theta``.

Release 1.2 adds the load term. The configuration unit decodes WRITE_FREQ
with a count of 1 into one new packet flag register (``packet_freq``). At
the packet's data word it raises the load strobe ``freq_load``, decoded
from its word register and that flag, and drives ``freq_value`` straight
from the word register. In the phase loop the load enters on the hold
side of the enable of ``freq``. ``freq`` takes ``freq_next`` when
``apply`` is set and no load is present, the load value when a load is
present, and otherwise holds. Only the select gains a term, so the
``freq_next`` input keeps its single mux level and the deepest stage is
not lengthened. The plan estimated about 45 muxes and decode gates and
one flop. On the routed database the ECO took 64 gates and the flop (run
r23): 42 hold-side cells, one for each ``freq`` bit, because synthesis
folded each bit's enable into its adder logic, a freeze gate and two
strobe drivers in the phase loop, and 19 cells of decode, count check,
flag logic and strobe beside the word register. The touched ``freq``
endpoints keep at least 16.5 ps of setup slack at SS.

Number ranges
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Quantity
     - Bits
     - Range and reason
   * - input rail
     - 8
     - Nominal levels +-16 and +-48. A corner point of 48 + 48j under a
       45 degree carrier phase and a 45 degree polarization mix gives a
       rail of 48 * 2 = 96, so 31 codes (2.4 dB) of headroom remain.
   * - ``theta``
     - 32
     - One turn at 2^32. One radian is 2^32 / (2*pi) = 6.84e8 units.
   * - ``freq``
     - 42
     - +-2^31 ``theta`` units per symbol, +-500 MHz at 1 GBd. The 10
       fraction bits let ``ki`` reach the 100 kHz loop.
   * - angle
     - 10
     - Quantization of +-pi/1024 rad, 0.3 codes on a 96-code rail.
   * - sine, cosine
     - 10
     - Amplitude 511.
   * - rotator product
     - 18
     - 128 * 511 < 2^17.
   * - derotated sample
     - 8
     - Saturates only beyond the headroom above.
   * - tap
     - 12
     - -4.0 to +4.0 with 1.0 at 512. The main tap is 2.0 at reset.
   * - filter product, sum
     - 20, 24
     - 2048 * 128 = 2^18, and 16 terms at ``TAPS`` = 4.
   * - ``e``
     - 8
     - -31 to 32.
   * - ``pd``
     - 15
     - At most 12,096.
   * - update product
     - 16
     - 32 * 128 = 2^12.
   * - accumulator
     - 26
     - 1,024 terms of at most 2^12 need 24 bits, so 2 bits are spare.

The nominal levels and the reset taps go together. With the taps at 2.0 a
clean input at +-16 and +-48 lands on the slicer levels +-32 and +-96,
while the input keeps the headroom that rotation and polarization mixing
need. You must scale the front end to these levels.

Carrier loop gains
------------------

The gains are powers of two, so the loop filter needs only shifters and
adders. You set them with ``kp`` and ``ki`` in the control register.

For a small phase error of phi radians the output is ``y = d*exp(j*phi)``,
and a used polarization adds ``|d|^2`` times phi to ``pd``. A quarter of
the symbols are inner points (``|d|^2`` = 2 * 32^2) and a quarter are
corners (``|d|^2`` = 2 * 96^2), so the mean per polarization is
(2,048 + 18,432) / 4 = 5,120 and the detector gain is 10,240 per radian
(about 2^13.3). In radians per symbol the loop gains are

* ``Kp = 10240 * 2^kp / 6.84e8 = 1.498e-5 * 2^kp``
* ``Ki = 10240 * 2^ki / (6.84e8 * 1024) = 1.463e-8 * 2^ki``

For loop gains well below 1 the loop behaves as a second-order loop with
natural frequency ``wn = sqrt(Ki)`` radians per symbol, which is
``fn = 19.25 kHz * 2^(ki/2)`` at 1 GBd, and damping
``zeta = Kp / (2*sqrt(Ki)) = 0.0619 * 2^(kp - ki/2)``. The loop bandwidth
below is the natural frequency. Damping near 0.7 therefore needs
``kp = 3.5 + ki/2``, which the integer shifts meet for odd ``ki``.

The ten registers of the loop limit ``Kp``. With the proportional path
alone the loop ``theta[n+1] = theta[n] - Kp*phi[n-9]`` is stable for
``Kp < 2*sin(pi/38) = 0.165``, so ``kp`` must not exceed 13. The phase
margins and bandwidths in the table are calculated from the loop transfer
function with the delay, ``L(z) = z^-9 * (Kp*(z - 1) + Ki) / (z - 1)^2``,
and are not simulation results.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 10 16 22

   * - Target
     - ``ki``
     - ``kp``
     - ``fn``
     - zeta
     - Phase margin
     - Note
   * - 100 kHz
     - 5
     - 6
     - 109 kHz
     - 0.70
     - 65 deg
     -
   * - 1 MHz
     - 11
     - 9
     - 871 kHz
     - 0.70
     - 61 deg
     - Reset values.
   * - 10 MHz
     - 18
     - 12
     - 9.86 MHz
     - 0.50
     - 8 deg
     - Too little margin.
   * - 10 MHz
     - 18
     - 13
     - 9.86 MHz
     - 0.99
     - 8 deg
     - Too little margin.
   * - highest usable
     - 17
     - 12
     - 6.97 MHz
     - 0.70
     - 28 deg
     -
   * - 10 MHz at -3 dB
     - 15
     - 11
     - 3.48 MHz
     - 0.70
     - 47 deg
     - Closed-loop -3 dB bandwidth 9.9 MHz.

The range of 100 kHz to 10 MHz therefore takes ``ki`` from 5 to 18 and
``kp`` from 6 to 13. Note that a natural frequency of 10 MHz is beyond
what ten registers of delay allow with useful margin. The loop reaches
7 MHz at a damping of 0.7, or a closed-loop bandwidth of 10 MHz at
``ki`` = 15 and ``kp`` = 11. The reset values ``kp`` = 9 and ``ki`` = 11
give a natural frequency of 0.87 MHz at a damping of 0.70.

The 10 fraction bits of ``freq`` are what make the low end reachable. If
``pd`` were added at the unit of ``theta``, the smallest integral gain
(the present ``ki`` = 10) would give 0.62 MHz, and a 100 kHz loop would
need ``kp`` near 5 with a damping of 0.06. With ``ki`` now reaching 0
(19 kHz), the loop covers the range at the intended damping.

Adaptation
----------

The taps adapt by block LMS. The gradient of a block is
``G[k][o][i] = sum over n of e_o(n) * xk_i(n)`` over the 1,024 symbols of
the block, and the update is ``W <= sat12(W + ((G + 2^(mu-1)) >>> mu))``
for ``mu`` of 1 or more, so a half rounds up, and ``W <= sat12(W + G)``
for ``mu`` = 0. The
exact conditions and cycle numbers of every event are given in the
Gingham-EQ interface specification, section Adaptation.

Capture
~~~~~~~

A capture takes 1,024 consecutive valid symbols into a FREE block. Each
symbol's two derotated samples are written from L4, and its error follows
four cycles later from L8, so the capture ends with the 1,024th error and
the block becomes FULL. Every sample of a block is filtered by one tap
set, because a commit waits while a capture runs and a capture waits while
a commit is pending.

Walk
~~~~

The updater walks a FULL block in 1024*TAPS clocks. For tap position *k*
it reads, in clocks *k* * 1024 + *n*, one sample word and one error of
symbol *n* for *n* = 0 to 1,023, and accumulates the 16 products
``e_o * x_i`` in 26-bit accumulators. Positions 2 and 3 use the sample of
symbol *n* - 1, and their term for *n* = 0 (before the block start) is
zero. At the end of each position the sums are scaled by ``mu`` as
``(G + 2^(mu-1)) >>> mu`` for ``mu`` of 1 or more, so a half rounds up,
added to that position's active taps with
saturation and written into the shadow bank. The accumulators restart on
the next clock, so positions follow without a gap.

.. list-table:: Read pipeline for read *j*, counted during cycle *c*
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Action
   * - *c* - 1
     - Macro request registered in the SRAM wrapper, one cycle ahead of
       the walk counter.
   * - *c*
     - Macro reads.
   * - *c* + 1
     - Read data registered (zero where no macro was read).
   * - *c* + 2
     - 16 products registered, each as two partial products split at the
       sample's nibble.
   * - *c* + 3
     - Accumulators updated.
   * - *c* + 4
     - For the last read of a position, the finished sums shifted by
       ``mu`` with rounding.
   * - *c* + 5
     - Shifted sums added to the active taps with saturation and written
       into the shadow taps.

Only the timing of the last two rows is visible at the ports, through the
commit. A fetch in the cycle before a flush still reads its macro, but the
word is discarded and the flushed block is not written before it is
captured again.

Drain, commit and swap
~~~~~~~~~~~~~~~~~~~~~~

When the other block is FULL, the next walk issues its first read in the
clock after the old walk's last read, so reads never pause while input is
continuous. The last sums of the old walk drain through the read, product
and accumulator registers during the first clocks of the new walk. The
shadow bank is complete 5 clocks after the last read, and the commit
copies it into the active taps in the next clock. Capture into the freed
block starts one clock after the commit. The new walk's position 0 first
needs the active taps 1,024 clocks after its start, so it always scales
against the committed set. If the commit is still held at that point
(by a long tap read-back), the walk waits before the last read of
position 0.

With continuous input this gives exactly one tap update per 1024*TAPS
clocks (2,048 at ``TAPS`` = 2). With bubbles a capture can still be
running when a walk ends, and the updater waits for it, so a block is
always walked whole and a macro is never read and written in one clock.
The update interval is then set by the input rate. The first update after
reset comes after one capture and one walk, 3,088 clocks after the first
edge that samples ``rst_n`` high, with continuous input.

A block is captured with the taps of the commit before its walk, and its
gradient is applied to the taps of the following commit. The update is
therefore delayed LMS with a delay of one update.

Step size
~~~~~~~~~

In tap units a gradient ``G`` moves a tap by ``G * 2^-mu / 512`` per
block. For an eigenmode of the input correlation with eigenvalue
``lambda`` (in input codes squared) the tap error shrinks by the factor
``g = lambda * 2^(1 - mu)`` per update. Delayed LMS with one update of
delay is stable for ``g`` < 1. At the nominal input levels each rail has a
mean square of (16^2 + 48^2) / 2 = 1,280, and ``lambda`` lies between
1,280 for uncorrelated samples and 1,280 * TAPS = 3,840 for fully
correlated neighbours.

.. list-table::
   :header-rows: 1

   * - ``mu``
     - ``g``
     - Note
   * - 12
     - 0.63 to 1.9
     - Can be unstable.
   * - 13
     - 0.31 to 0.94
     - Smallest stable value.
   * - 14
     - 0.16 to 0.47
     - Reset value. An uncorrelated mode settles by 1/e in about 6
       updates (20 us at 1 GBd).
   * - 24 and above
     - 0
     - Every update rounds to zero, since ``|G|`` is at most 2^22.

Memory map
----------

All 20 macros are single-port kit macros behind the wrappers
``eq_sram_256x32`` (fakeram7_256x32) and ``eq_sram_256x64``
(fakeram_256x64). A wrapper registers the request (enable, write enable,
address, write data), so the macro acts one clock after the request, and
its read data is registered in the clock after the macro read. The kit
model drives X on the read data in any other clock. A macro is enabled
only in a clock in which it reads or writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Store
     - Kit macro
     - Count
     - Organization
   * - samples
     - fakeram7_256x32
     - 16
     - 2 blocks x 2 banks (sample 0, sample 1) x 4 macros
   * - errors
     - fakeram_256x64
     - 4
     - 2 blocks x 2 macros, two symbols per word

For symbol *n* (0 to 1,023) of block *b*:

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - Data
     - Macro
     - Address
     - Word
   * - sample 0
     - sample, block *b*, bank 0, macro n[9:8]
     - n[7:0]
     - ``{YQ, YI, XQ, XI}`` from L4
   * - sample 1
     - sample, block *b*, bank 1, macro n[9:8]
     - n[7:0]
     - ``{YQ, YI, XQ, XI}`` from L4
   * - error
     - error, block *b*, macro n[9]
     - n[8:1]
     - bits [31:0] for even *n*, [63:32] for odd *n*, each
       ``{YQ, YI, XQ, XI}``

During a capture both sample banks of the block are written for every
valid symbol, and its error macro every second error, with the first
error of a pair held in a register. During a walk one sample macro (bank 1
for positions 0 and 2, bank 0 for positions 1 and 3) and one error macro
of the block are read per clock. The two blocks change roles only at a
walk start and a capture start, so no macro is read and written in one
clock. By the given estimates of 2.0 mW per 256x32 and 3.0 mW per 256x64
the macros draw 44 mW.

Floorplan
---------

The outline is a 2:1 rectangle, west to east, set at RTL freeze from 52%
utilization of the core including the macros.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells after scan, clock tree and repair (estimate)
     - 10,000 um2
   * - macros, 16 x 8.36 x 42 um + 4 x 16.72 x 42 um (LEF)
     - 8,427 um2
   * - core at 52% utilization
     - about 35,400 um2
   * - outline at 2:1
     - about 266 x 133 um

These figures were the plan's estimate. The outline was fixed at RTL
freeze from the measured synthesized area, as given in section
`RTL freeze`_.

Regions
~~~~~~~

The carrier loop takes about the west 114 um over the full height and
holds about 7,500 um2 of cells at about half density. From west to east
it holds the input registers, the phase accumulator, the loop filter and
the table at the west edge, then the rotator, then the filter with its
active and shadow taps, and the slicer and phase detector on its east
side. The configuration unit sits on the north edge above the filter,
under its pins.

The macros take about the east 152 um in two rows flush with the north and
south edges, block 0 in the south row and block 1 in the north row. Each
row holds one block as four facing pairs of sample macros and one facing
pair of error macros. A sample pair is bank 0 and bank 1 of one macro
number, which are written together at one address. That is 100.3 um of
macros and five pin channels of about 10 um. The band between the rows,
about 49 um high, holds the capture unit, the updater and the output
pipeline to the east edge.

Every pin of a kit macro lies on one side edge on M4. In R0 the pins are
on the west edge with the clock, enable and address pins at the top and
the read data at the bottom. The two macros of a pair face each other
across a pin channel. South-row macros are MY (west of a channel) and R0
(east of it), and north-row macros R180 and MX, so the clock and address
pins lie at the end nearest the band. A channel holds only buffers and
inverters, with the grid straps that feed them, and the wrapper registers
sit at its mouth in the band. The buffers delay hold paths to the SRAM
inputs. The inverters are clock-tree cells that reach the SRAM clock pins
and a few inverters after scan flops, whose SDFHx1 has only an inverted
output, which the hold repair left in the channel (ten in run r23).

A channel's soft blockage ends inside the first row of the band, so a
legalization can slide a gate at the channel's mouth one row down into
it. After its last legalization the clock-tree stage therefore looks for
gates other than buffers and inverters in the channels and legalizes
them again with every other cell locked and the channels blocked. In
release 1.1 it finds none. In the derivative's run r28 two AO222x2 gates
of the read-data select were left in a channel, and from run r31 on the
stage moves them out.

Ports and layers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``in_valid``, ``in_data``
   * - east
     - ``out_valid``, ``out_data``
   * - north
     - ``rst_n``, ``cfg_*``
   * - south
     - ``clk`` at the center, ``scan_*`` west of it

``clk`` is on M5 at x = 122.028 um, on the M5 track nearest the die's
center line (122.040 um) that keeps the M5 spacing to the power straps;
the nearest straps end 0.5 um to its west. The middle of the south edge
lies under the SRAM ``u_capture.u_sample_b0_even_m1``, whose abstract,
like that of every kit SRAM, obstructs M1 to M4 only. The buffer that
drives the trunk sits on the pin's line just north of the macro and its
2 um halo, at (122.028, 46.295) um. The plan was to run the clock net
straight north on M5 over the macro, but the global router takes it
around the macro. It runs 5 um east on M4 below the macro, 44.6 um north
on M5 in the pin channel 0.4 um east of the macro's edge, and back west
on M4 above it (run r21). The flow gives the router no guide for this
net, so the detour is its choice, and it costs about 10 um of wire.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, and an M8 and M9 mesh whose M9 straps are the supply pins of the
block. The static IR drop limit is 3% per rail.

After detailed routing the flow repairs setup, hold (to a 4 ps margin on
extracted parasitics) and slew in one ECO round, and then keeps every
router V1 cut at least 23 nm corner to corner from the V1 cuts inside the
cells. That rule (V1.S.2) is in the DRC deck but not in the technology
LEF, so the router does not see it; the flow moves each such via by a
temporary obstruction and a reroute of its net.

Clocking
--------

There is one clock, ``clk``, and there are no crossings. The flat design
has one level, so timing across a hierarchy does not apply.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC clock
     - Period
     - ``scan_en``
   * - ``func``
     - ``core_clk``
     - 1.0 ns
     - 0
   * - ``shift``
     - ``scan_clk``
     - 10 ns
     - 1

The flow builds its own tree. It splits each of the 40 clock gates of the
RTL into copies by location, each with the same enable and test enable, so
that every gate drives at most 24 registers within 30 um. The free
registers get leaf buffers alike, and each SRAM clock pin gets a buffer of
its own two levels above the leaves. Above the leaves a binary inverter
tree of seven levels rises to the root, with each merge point placed where
the wire reach of its two branches is equal. The root is driven by a
buffer on the clock pin's line just north of the south SRAM that the
clock net crosses on M5 (section `Floorplan`_).
The leaf drivers and the stage above them are then sized in rounds towards
the median arrival, under a 55 ps slew limit, and each SRAM buffer towards
an arrival 30 ps ahead of it.

The global router holds the clock nets above the leaves to M4 to M7 and
routes the leaf nets, from each leaf driver or gate to its registers, on
the signal layers.

Every clock net above the leaves carries the non-default rule
``CLOCK_2S``. These are the clock port's net, the trunk from the pin
buffer to the root, the tree's inner nets and the nets that drive the
leaf buffers and clock gates, 257 nets in all. The rule doubles the spacing on M4 to M7
(0.048 um on M4 and M5, 0.064 um on M6 and M7) and keeps the default
width, because the width tables of those layers allow no double width.
After the minimum, the next legal width is 0.12 um on M4 and M5 and
0.16 um on M6 and M7, five times the minimum. M1 to M3 keep the default
spacing, since the tree cells' pins are on M1 and the router reaches them
by short stubs on M2 and M3. The 305 leaf nets, which reach the registers
and the SRAM clock pins, keep the default rule.

The rule is there for crosstalk. The sign-off timing takes coupling
capacitance as a load to ground and computes no crosstalk delta delay, so
nothing in the flow or the sign-off analyses a clock net routed beside a
switching net, and the 64-bit sample bus crosses the whole block.
Double spacing keeps a neighbour on the same layer at least twice the
minimum gap from the upper levels of the tree, where one net's delay
reaches hundreds or thousands of registers, and so lowers the coupling
that a switching neighbour could turn into delay. The leaf nets are short
and each one reaches at most 24 registers, so they stay on the default
rule.

In run r21 the tree's 562 nets had 11.9 mm of wire. The 257 nets on
``CLOCK_2S`` had 3.9 mm, of which 1.9 mm lay on M4, 1.7 mm on M5 and
0.1 mm on M6, and 0.2 mm of stubs on M2 and M3. The 305 leaf nets had
7.9 mm, almost all of it on M2 and M3. The trunk runs 72 um, 56 um of it
on M5, and no clock wire lies on M7. The rule cost little
routability. Global routing needed one extra iteration to clear the
overflow of its first pass, where run r16 needed none, and ended with
none, and the detailed router ended with no violation. Insertion and skew
came out lower than in run r16 without the rule (231.0 against 246.1 ps,
and 44.6 against 51.5 ps, at SS). The placement changed with the clock
pin as well, and the runs do not separate the two effects.

The SRAM buffers sit only two levels above the leaves, so sizing alone
cannot bring their arrival the full 30 ps ahead. The SRAM clock pins lead
the register mean by 6 to 30 ps (18.2 ps on average at the slow corner in
run r21), and the hold step for SRAM inputs of section `Timing budget`_
buffers the inputs that the smaller lead leaves short. The resulting
hold-buffer area is in the table of section `Placement results`_.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - As built (run r21, slow corner)
   * - insertion delay, clock pin to every flop and SRAM clock pin
     - 350 ps
     - 231.0 ps
   * - skew over flops and SRAM clock pins together
     - 80 ps
     - 44.6 ps
   * - SRAM clock pins ahead of the register mean
     -
     - 18.2 ps (flow target 30 ps)
   * - setup uncertainty, hold uncertainty
     - 30 ps, 8 ps
     -

Timing budget
~~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a stage has 1,000 ps less 30 ps of
uncertainty, about 60 ps of OCV (5% on the clock and data paths) and
about 40 ps of local skew, which leaves 870 ps for clock-to-output, logic
and setup. The SRAM paths use the kit model, which carries one set of
values for every corner, so these figures are estimates. A read takes
218 ps from clock to output, 240 ps with a 10% derate, which leaves about
630 ps for the wire along the pin channel and the read register. Write
setup and hold are 50 ps each.

Every SRAM input needs a hold fix, because the wrapper register and the
macro pin are close and the macro's 50 ps hold time exceeds a flop's
clock-to-output at the fast corner (about 34 ps for DFFHQNx1). The SDC's
derate of the SRAM cells scales their delays, not this check. Scheduling
the SRAM clock 30 ps early would remove most of the difference. The tree
as built leads by about 18 ps, and hold buffers cover the rest. There are
968 SRAM input pins (42 on each 256x32 and 74 on each 256x64). In run r21,
1,668 hold buffers (121.6 um2) lie in front of them, 1,494 of them from
the SRAM step below, which is 1.6% of the cell area against the limit of
10% and a plan of 5%. Every SRAM input keeps at least 14.6 ps of hold
slack at FF in that run. These figures rest on the typical-only view and
are estimates.

Hold is repaired at the fast corner to a margin of 5 ps in the clock-tree
and global-route stages and 4 ps in the ECO stage, on top of the SDC's
8 ps of hold uncertainty and the 5% derates. Two classes of paths get
more, before detailed routing. Input ports get 15 ps. Their minimum
input delay of 0 ps counts from the mean clock arrival, so a flop late in
the tree sees a port's data through one buffer or two, and such short
paths move by several ps with routing. SRAM inputs get 15 ps as well,
30% of the view's 50 ps hold time, because that time comes from the
typical-only view and is the least certain hold figure of the block. The
global-route estimate reads these paths up to about 11 ps slower than
extraction (run r18), so the flow delays every SRAM-input hold path
under 25 ps there. The flow reads the SDC after the parasitics in every routed
stage, as the sign-off does, so that each margin is measured against the
sign-off's own reference register.

Other cell limits: SLVT cells at most 32% of cells, with a plan under
20%.

Reset
-----

``rst_n`` is synchronous and active low. It is registered once at the
north edge, and that first stage clears the port registers directly. Each
unit registers it once more, and that second stage clears the rest of the
reset registers. Every clock gate's enable includes its unit's reset, so
the gated registers (active taps, configuration) are reset too. The
minimum reset length is 4 cycles. The exact port timing at both edges of
``rst_n``, its derivation and the effect on packets in flight are given
in the Gingham-EQ interface specification, section Reset.

Scan and clock gating
---------------------

Every flop is a scan flop. The 8 chains (``scan_in[7:0]``,
``scan_out[7:0]``) are of near-equal length and stitched in placement
order, about 750 flops each for the planned 6,000 flops, so a load takes
about 7.5 us at 100 MHz. The scan ports stand in the RTL with
``scan_out`` tied low until stitching.

Clock gates are the kit's integrated clock gate (ICGx1_ASAP7_75t_R)
behind the wrapper ``eq_clock_gate``, with the test enable on
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gated registers
     - Enable (each OR the unit reset)
   * - active taps
     - commit or preload
   * - shadow taps, one gate per position
     - shadow write of that position
   * - updater
     - walk active or draining
   * - capture
     - capture active
   * - configuration
     - register write

Release 1.2 adds one flop, ``packet_freq``, to the configuration
registers on the configuration unit's gated clock. It is a scan flop in
chain 3, between ``packet_control`` and ``packet_required[5]``, which
share its clock leaf. The position is chosen that way, not by placement
order alone, because a direct scan link between leaves about 30 ps apart
can miss hold at FF. Its scan input keeps 17.4 ps of hold slack (run
r23).

Sizes
-----

``TAPS`` is set once from the first synthesis count, to come nearest
50,000 standard cells. The filter scales with ``TAPS`` and the rest does
not.

.. list-table:: Cell estimate at ``TAPS`` = 3
   :header-rows: 1

   * - Unit
     - Cells
   * - filter
     - 24,000
   * - rotator
     - 6,000
   * - updater
     - 6,000
   * - sine and cosine tables
     - 3,000
   * - capture and read multiplexer
     - 3,000
   * - loop filter, slicer and phase detector
     - 2,000
   * - configuration
     - 2,000
   * - total
     - about 46,000

First synthesis
~~~~~~~~~~~~~~~

The first flat synthesis of the full RTL (run r01 in the run records,
commit 640ac47) counted logic cells without buffers, ties and macros at
each legal ``TAPS``. The filter came out about a quarter over the estimate
above, so ``TAPS`` = 2 is nearest the planned 50,000 cells and was chosen.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Logic cells
     - Flops
     - Standard-cell area
   * - 2 (chosen)
     - 53,290
     - 5,407
     - 7,166 um2
   * - 3
     - 66,138
     - 6,615
     - 8,928 um2
   * - 4
     - 78,950
     - 7,823
     - 10,683 um2

At ``TAPS`` = 2 the outline at 52% utilization is a core of
239.76 x 119.88 um (run r03), which was kept at RTL freeze.

Placement results
~~~~~~~~~~~~~~~~~

Run r03 placed the ``TAPS`` = 2 design (RTL commit 0cd139f) with scan
flops stitched into 8 chains, ideal clocks, OCV derates and uncertainty.
Run r05 then built the clock tree and routed the block; its clock
figures are added below and miss the insertion and skew limits. Run r10
built the own tree of section `Clocking`_ and meets both.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - utilization
     - 54.8% placed (52.3% at synthesis)
   * - worst setup slack, slow corner
     - -7.0 ps (TNS -27 ps)
   * - west region width
     - 89 um (the macro rows take the east 150.3 um)
   * - scan chains
     - 8, of 675 and 676 flops
   * - wire stage between L9 and L0
     - not needed at placement
   * - insertion delay, slow / fast corner (run r05, stock tree)
     - 385.8 / 255.8 ps against 350 ps
   * - skew across flops and SRAM clock pins (run r05, stock tree)
     - 86.4 / 63.0 ps against 80 ps
   * - insertion delay, slow / fast corner (run r10, own tree)
     - 246.6 / 168.9 ps against 350 ps
   * - skew across flops and SRAM clock pins (run r10, own tree)
     - 52.5 / 31.9 ps against 80 ps
   * - hold-buffer area (run r13, with the ECO stage)
     - 1.49% of standard-cell area
   * - hold-buffer area (run r15, with the port step and the ECO stage)
     - 1.56% of standard-cell area
   * - insertion delay, slow / fast corner (run r21, clock pin at the center, rule ``CLOCK_2S``)
     - 231.0 / 158.2 ps against 350 ps
   * - skew across flops and SRAM clock pins (run r21)
     - 44.6 / 33.7 ps against 80 ps
   * - hold-buffer area (run r21, with the SRAM step)
     - 3.13% of standard-cell area

RTL freeze
----------

The RTL is frozen at commit 776def5. From this point an RTL change needs a
reason from a report, a review finding or a failing test, and the reason is
given in the commit and in the run record that follows it. The flow,
constraints and tests may still change.

Release 1.2 leaves the frozen RTL and flow as they are. Its change to the
RTL, the model and the testbench is a patch that make applies to a copy,
and its change to the layout is a scripted edit of the routed release 1.1
database with its own sign-off configuration.

The areas below come from run r06, which synthesized the frozen RTL with
every register kept one for one and named after its RTL bit. Standard-cell
areas are LEF areas without tap cells. Utilization counts the standard
cells and the 20 macros (8,426.9 um2) against the core.

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Standard-cell area
     - Utilization
   * - synthesized
     - 51,069
     - 6,568.6 um2
     - 52.2%
   * - scan-inserted (scan flops swapped in)
     - 51,069
     - 6,962.5 um2
     - 53.5%
   * - placed (port buffers and placement repair)
     - 52,870
     - 7,144.0 um2
     - 54.2%

The outline is set from 52% utilization of the synthesized cells and the
macros, which gives 28,837 um2 of core. At 2:1, with the height rounded to
whole row pairs and the width to the site and M5 pitch, the core is
239.76 x 119.88 um (28,742 um2, 52.2%). The die adds a 2.16 um margin on
every side and is 244.08 x 124.20 um. This outline is fixed in the flow
(``FLOW_CORE_SIZE``), and the floorplan check fails on any other core, so
it can be taken as the block's die-area target.

The floorplan check, which counts the tap cells too, reads 54.7% after
placement. Scan, the clock tree and repair add about 4 points of
utilization in all. Run r05 routed the same outline at 56% without overflow, so the
outline is not grown for them.


Three-tap derivative
--------------------

Release 2.0 adds the derivative ``gingham_eq_taps3`` beside the released
block. It is the design of release 1.2, WRITE_FREQ included, at ``TAPS`` =
3, with the same ports, clocks, modes, memories and budgets and an outline
of its own. The top module keeps the name ``gingham_eq``, and
``gingham_eq_taps3`` is the name of its sign-off level. Release 1.2.1 is
not changed by it.

The plan's filter length is three T/2-spaced taps. They span 1.5 symbols
and reach further into polarization-mode dispersion and residual
chromatic dispersion than two. Release 1.x runs two, because ``TAPS`` = 2
came nearest the size estimate at the first synthesis (run r01, section
`First synthesis`_). The requirements accept 2 to 4.

Source and build
~~~~~~~~~~~~~~~~

The derivative is built from a patched copy, so the frozen files stay as
they are. ``make taps3-source`` copies ``rtl/``, ``model/`` and ``tb/``
into ``build/taps3/src`` and applies these patches in order:

1. The WRITE_FREQ patches of ``eco/freq_load/``, so that the load is RTL
   in the copy.
2. ``taps3/top.patch``, which sets the top's ``TAPS`` default and the
   model's ``TAPS`` to 3. The testbench may not override parameters, so
   the default must change.

It then generates the copy's vectors with the copy's model. The locked
testbench file and its frequency-load patch are used unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``make taps3-source``
     - Patched copy, its vectors and its design file
   * - ``make taps3-bench``
     - Lock, design and bench checks of the derivative into
       ``build/signoff/taps3_bench``
   * - ``make taps3-place``
     - Synthesis, floorplan and placement with the release 1.1 scripts
       into ``build/taps3/flow``
   * - ``make taps3-backend``
     - Clock tree, routing, ECO and V1 cut stages, fill and GDS
   * - ``make taps3-signoff``
     - The whole sign-off of ``gingham_eq_taps3``, mutants and coverage
       included, and the project's own checks on its build

Size at synthesis
~~~~~~~~~~~~~~~~~

Run r27 synthesized the derivative (commit d19d5ab) with the frozen
synthesis script. The figures of release 1.1 come from the synthesis of
run r26, the clean rebuild of release 1.2.1 by the same script.
Cells include the 20 macros, and logic cells include the flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (run r26)
     - Derivative (run r27)
     - Difference
   * - cells
     - 51,089
     - 61,087
     - 9,998
   * - logic cells
     - 48,113
     - 57,463
     - 9,350
   * - buffers
     - 2,948
     - 3,596
     - 648
   * - ties
     - 8
     - 8
     - 0
   * - flops
     - 5,403
     - 6,421
     - 1,018
   * - standard-cell area
     - 6,568.6 um2
     - 7,935.1 um2
     - 1,366.5 um2

The third position costs 9,998 cells, 1,018 flops and 1,366.5 um2. Run
r01 counted 70,030 cells at ``TAPS`` = 3 with the synthesis settings of
its time. The derivative's limit ``cells`` is 140,000, against 100,000
for the released block, and its sign-off holds ``taps`` at exactly 3.

Outline
~~~~~~~

The outline follows the rule of release 1.0, which the floorplan stage
applies when it is given no size. The standard cells of run r27 and the
macros (8,426.9 um2) at 52% utilization give

* a core area of (7,935.1 + 8,426.9) / 0.52 = 31,465.4 um2,
* a height at 2:1 of sqrt(31,465.4 / 2) = 125.43 um, rounded to
  round((125.43 - 1.08) / 2.16) x 2.16 + 1.08 = 58 x 2.16 + 1.08 =
  126.360 um (468 rows),
* a width of 2 x 126.36 = 252.72 um, snapped up to the 0.432 um step
  (8 sites of 0.054 um and 9 M5 pitches of 0.048 um), which is 585 steps
  or 252.720 um,
* a die with a margin of 2.16 um on every side, 257.040 x 130.680 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Derivative
   * - core
     - 239.760 x 119.880 um (28,742.4 um2)
     - 252.720 x 126.360 um (31,933.7 um2)
   * - die
     - 244.080 x 124.200 um (30,314.7 um2)
     - 257.040 x 130.680 um (33,590.0 um2)
   * - utilization at synthesis
     - 52.2%
     - 51.2%

The outline is frozen in ``taps3/taps3.mk`` as ``TAPS3_CORE_SIZE``, which
the derivative's targets pass to the flow as ``FLOW_CORE_SIZE``. The
floorplan check (``flow/check_floorplan.py``) therefore holds the
derivative to this outline, and ``make taps3-outline-fails`` shows that it
rejects the derivative's placement at release 1.1's outline. The
derivative's limits hold the die to this outline as a goal of at most
33,590 um2, which release run r33 meets at 33,589.99 um2.

Regions and pins
~~~~~~~~~~~~~~~~

The floorplan scripts of release 1.1 take the outline and every object by
query, so the derivative uses them unchanged. The two macro rows keep
their size along the north and south edges of the east side. Each is
150.32 um wide (100.32 um of macros and five pin channels of 10 um) and
42 um high. Only the west region and the band between the rows grow.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.1
     - Derivative
   * - west region, core width less 150.32 um
     - 89.44 x 119.88 um (10,722.1 um2)
     - 102.40 x 126.36 um (12,939.3 um2)
   * - band between the rows, core height less 2 x 42 um
     - 150.32 x 35.88 um (5,393.5 um2)
     - 150.32 x 42.36 um (6,367.6 um2)

The west region, which holds the filter with its third position, grows by
20.7% and the band by 18.1%, while the synthesized standard-cell area
grows by 20.8%. The placed densities therefore stay close to release
1.1's, as ``make taps3-regions`` shows on the two placed databases (cells
counted by their centers, taps and macros left out). The placement was
not tuned for the derivative.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.1 (run r26)
     - Derivative (run r27)
   * - west region
     - 5,142.1 um2 of cells, 48.0%
     - 6,177.2 um2 of cells, 47.7%
   * - band
     - 2,032.2 um2 of cells, 37.7%
     - 2,364.5 um2 of cells, 37.1%

The clock pin is placed by the rule of release 1.1 at the center of the
south edge, on the M5 track nearest the die's center line that is clear
of the power straps. In run r27 that is x = 128.508 um, 12 nm west of the
center line. The port sides, the pin layers and the pin pitch are those
of release 1.1. Pin placement chooses the order of the bus bits along
each edge, and on the west and east edges it chose another order than in
release 1.1, so each pin's place is taken from the derivative's own
abstract.

Filter and carrier loop at TAPS = 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each filter output sums 12 products in place of 8. L6 registers one
partial sum of four products per position, so the third partial joins
L7's final add, round and saturate, inside the carrier loop. Run r27's
placed timing has no path into the filter's L7 registers among its
violators, so no register is added. O1 stays, a symbol accepted at edge
*k* is on ``out_data`` during cycle *k* + 10 for every ``TAPS``, and the
carrier loop stays at 10 registers against the limit of 12. The testbench
measures a loop latency of 10 at ``TAPS`` = 3.

If a later change needs one more register in the filter at ``TAPS`` = 3,
that register replaces O1 of the output pipeline, so that the port
latency stays *k* + 10. The loop then has 11 registers, and the capture
unit's error realignment grows by one clock. A timing change in the RTL
must be written so that ``TAPS`` = 2 elaborates to the same netlist.

Position 2 takes sample 1 of the previous valid symbol from a delay line
of 32 flops, which loads from L4 on every valid symbol and is reset to
zero. Sample 0 of the previous symbol is used only at ``TAPS`` = 4 and is
not kept. The tap read-back and the updater's selects see a third
position, a range that is not a power of two. The walk's 12-bit read
count runs to 3,071 and its top two bits give the position, position 2
reads bank 1 at symbol *n* - 1 with a zero term for *n* = 0, the update
add selects the active taps of position 2 by its tag, and the read-back
selects one of 48 taps.

With continuous input the derivative commits once per 1,024 x 3 = 3,072
clocks, and the first commit after reset is at edge *f* + 4112, where *f*
is the first edge that samples ``rst_n`` high. A preload and a tap
read-back carry 48 tap words. The sign-off's goal
``clocks_per_update_per_tap`` is 3,072 / 3 = 1,024, against its limit of
1,024. The exact edges are given in the Gingham-EQ interface
specification.

Testbench at TAPS = 3
~~~~~~~~~~~~~~~~~~~~~

``make taps3-bench`` runs the sign-off's lock, design and bench checks of
``gingham_eq_taps3`` into ``build/signoff/taps3_bench``. On the source
of commit 2d864e7 all three pass, and every run ends with 0 mismatches.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Cycles
     - Mismatches
   * - workload
     - 20,000
     - 0
   * - phase_step
     - 6,821
     - 0
   * - bubbles
     - 16,600
     - 0
   * - offset_ramp
     - 19,183
     - 0
   * - low_bandwidth
     - 12,086
     - 0
   * - mixed_polarization
     - 32,969
     - 0
   * - preload_commit
     - 16,860
     - 0
   * - readback_stall
     - 10,578
     - 0
   * - freeze_gains
     - 14,368
     - 0
   * - malformed_packets
     - 474
     - 0
   * - reset_traffic
     - 1,990
     - 0
   * - reset_start
     - 5,386
     - 0
   * - all twelve
     - 157,315
     - 0

The runs report ``symbols_per_clock`` 1, ``clocks_per_update`` 3072,
``taps`` 3 and ``loop_latency`` 10. They take 1.252 s of RTL simulation,
and the bench check takes 13 s with the Verilator build, against the
40 s of section `Verification`_.

Some corners of the scenarios were tuned at ``TAPS`` = 2. They are
derived again at 3, and the generator confirms each by its own checks
and prints it:

* mixed_polarization waits 1,024 x (``TAPS`` + 1) + 64 clocks after its
  ``mu`` = 0 preload. At ``TAPS`` = 3 that is 4,160 clocks for an update
  that comes 4,108 clocks after the preload (3,136 and 3,084 at
  ``TAPS`` = 2). The old fixed wait was 4,000 clocks.
* Its nudge on the YQ diagonal tap of position 1 (tap 31) is searched
  from +40. At ``TAPS`` = 3 the search gives -62 (799 to 737), and the YQ
  diagonal gradient sum of position 0 is 5,563, inside the window of
  4,096 to 8,191, so that only the lowest overflow bit saturates the tap.
* Its two later nudges give, at ``TAPS`` = 3, an XQ gradient sum of 167
  at ``mu`` = 0 and a YQ one of 111,972 at ``mu`` = 4, inside their
  windows of -2,048 to 2,047 and 65,536 to 131,071.
* freeze_gains checks ``freq[9:0]`` in the clock before each load edge,
  where it is 0x200 before edge 13,879 and 0x180 before edge 13,942 at
  ``TAPS`` = 3. It holds the load until a copy of the run shows a value
  that is not zero there, and for the load with a loop update a ``pd``
  that is not zero. Release 1.2's patch makes this change for both
  sizes.
* workload checks the first commit at 1,024 x (``TAPS`` + 1) + 16 clocks
  after the first input (3,088 at ``TAPS`` = 2, 4,112 at 3) and one
  commit per 1,024 x ``TAPS`` clocks after it.
* preload_commit preloads in the clock after read 3,071.
* readback_stall's read-back of 48 words holds the walk 247 clocks at
  read 1,023.
* freeze_gains freezes in the drain after read 3,071.

``make vectors-check`` confirms that the committed ``TAPS`` = 2 vectors
are the model's.

The sign-off's mutant check runs on the derivative with seed 0
(``make taps3-mutants``) and seeds 1 to 6 (``make taps3-mutant-draws``).
Section `Survivors at TAPS = 3`_ gives every survivor and its answer.
Seed 3 draws the overflow-bit mutant that mixed_polarization's nudge is
aimed at (bit 0 of the updater's overflow test), and mixed_polarization
catches it. Coverage (``make taps3-coverage``) is 100% of 1,040 lines and
100% of 667 branches.


Verification
------------

The testbench ``gingham_eq_tb`` runs the RTL against vectors that the
reference model writes for twelve scenarios (``make vectors``). It applies
the model's inputs and compares the ports with the model's in every cycle
from the first reset on: ``out_valid``, ``cfg_in_ready`` and
``cfg_out_valid`` in every cycle, and ``out_data``, ``cfg_out_data`` and
``cfg_out_last`` in every cycle in which their valid is high. The
sign-off runs the twelve runs on the RTL, on the synthesized and final
netlists, for coverage and for each mutant of its draw. Together they
must stay under 40 s.

The bench top ``gingham_eq_bench`` holds this testbench and a decision
check on ``out_data`` that does not use the expected vectors: in the
window that the model marks in ``decisions.txt`` of a case (symbols
3,000 to 4,999, counted from 0, of phase_step's acquisition from 0.5 rad
at the reset gains, and in release 1.2 of offset_ramp's acquisition of
+380 MHz at 200 Hz/us), every decision must equal the sent symbol up to a turn by a
multiple of 90 degrees in each polarization, which the model also checks
and ``make decisions-fails`` shows to fail on a wrong decision.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Run
     - What it drives
     - Cycles
   * - workload
     - Continuous input through a mild channel, status read every 8
       clocks and the taps read once between updates
     - 20,000
   * - phase_step
     - A carrier phase step, for the loop latency, then an acquisition
       from 0.5 rad at the reset gains with no request
     - 6,821
   * - bubbles
     - Input with empty slots, so that walks wait for captures
     - 16,600
   * - offset_ramp
     - A carrier offset with a ramp, which the loop must lock
     - 10,000
   * - low_bandwidth
     - The smallest loop gains on a 20 kHz offset, and ``freq`` clamped
       at both ends with ``ki`` = 31
     - 12,086
   * - mixed_polarization
     - A 45 degree carrier and polarization mix, full-scale corner symbols
       that saturate every rotator rail both ways, and update sums that
       overflow in bit 12 alone at ``mu`` = 0, stay inside 12 bits at
       ``mu`` = 0 and overflow in bit 16 alone at ``mu`` = 4
     - 29,785
   * - preload_commit
     - Preloads during a walk, two edges before a commit, against a commit
       held by a slow capture, and in the clock after a walk's last read
     - 13,728
   * - readback_stall
     - A tap read-back held by back-pressure past the next walk's last
       read of position 0
     - 7,474
   * - freeze_gains
     - Freezes in a capture, a walk, the drain and a held commit, and gain
       and step-size changes
     - 10,577
   * - malformed_packets
     - Gaps inside packets, reads back to back, wrong counts, and packets
       that are truncated, overlong, or carry a bad count with the right
       number of words
     - 319
   * - reset_traffic
     - Resets during a walk, a preload and a response, and traffic at both
       edges of a reset
     - 1,791
   * - reset_start
     - A random register and memory state, random traffic before the
       first reset, and minimum resets in traffic, a capture and a walk
     - 4,362

Mutants
~~~~~~~

The sign-off's mutant check draws 30 mutants over all modules and 20 more
in control logic, and sets aside a mutant that its own proof shows to
change no output. Seed 0 is the default draw, and ``make mutant-draws``
runs seeds 1 to 6 on release 1.1 and on the ECO's configuration. The table
gives every survivor of these draws, on release 1.2's testbench or on
this one, with its number in each configuration's draw and what answers
it. The two configurations
draw mostly the same mutants.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 40 32

   * - Seed
     - Release 1.1
     - ECO
     - Place and change
     - Answer
   * - 0
     - 29
     - 29
     - ``rst2_n`` inverted in the capture unit's gate enable
       (``capture_enable``)
     - Proof ``capture_gate``
   * - 1
     - 3
     - 3
     - A rotator saturation constant, one bit
     - Caught by mixed_polarization
   * - 1
     - 24
     - 24
     - ``!rst2_n`` stuck at 0 in the capture read gate enable
       (``read_enable``)
     - Proof ``capture_read.stuck_low``
   * - 1
     - 100
     - 100
     - ``preload`` stuck at 1 in ``config_enable``
     - Proof ``config_gate_preload``
   * - 2
     - 18
     - 18
     - ``read_held`` stuck at 1 in ``read_enable``
     - Proof ``capture_read_held``
   * - 2
     - 94
     - 94
     - ``!word_header`` stuck at 1 in ``staging_write``
     - Proof ``config_staging_header``
   * - 2
     - 108
     - 109
     - ``!packet_bad`` stuck at 1 in ``packet_ok`` (the ECO's bench
       caught it already)
     - Caught by malformed_packets
   * - 3
     - 3
     - 3
     - The registered write enable of SRAM ``u_sample_b1_odd_m2`` stuck
       at 1
     - Proof ``sample_write_enable``
   * - 3
     - 10
     - 10
     - ``rst2_n`` stuck at 1 in the slicer
     - Proof ``slicer``
   * - 3
     - 28
     - 27
     - An update sum's overflow bit 0
     - Caught by mixed_polarization
   * - 3
     - 31
     - 30
     - Bit 4 of ``packet_words + 1`` stuck at 0 in ``packet_ok``
     - Proof ``config_packet_ok``
   * - 3
     - 103
     - 101
     - ``commit_pending`` stuck at 1 in ``updater_enable``
     - Proof ``updater_gate``
   * - 3
     - 105
     - 103
     - ``rst2_n`` stuck at 1 in the rotator
     - Proof ``rotator``
   * - 3
     - not drawn
     - 109
     - ``!rst2_n`` stuck at 1 in the ECO's ``config_enable``
     - Proof ``config_gate``
   * - 4
     - 17
     - 17
     - ``!rst2_n`` inverted in ``read_enable``
     - Proof ``capture_read.inverted``
   * - 4
     - 99
     - 99
     - ``rst2_n`` stuck at 1 in ``read_enable``
     - Proof ``capture_read.reset_stuck_high``
   * - 5
     - 5
     - 5
     - Bit 2 of the phase detector's radial sum stuck at 1 in
       ``radial < 32`` of Y
     - Proof ``detector_radial``
   * - 5
     - 13
     - 13
     - A rotator saturation constant, another bit
     - Caught by mixed_polarization
   * - 5
     - 21
     - 21
     - The test of sum bit 13 against the sign inverted in the XQ
       diagonal's ``overflow``
     - Caught by mixed_polarization
   * - 5
     - 92
     - 92
     - ``update_count`` bit 18 stuck at 0
     - Caught by the count test
   * - 5
     - 94
     - 94
     - ``flush`` dropped from ``read_load``
     - Caught by preload_commit
   * - 5
     - 98
     - 98
     - ``word_valid || preload`` stuck at 1 in ``config_enable``
     - Proof ``config_gate_word``
   * - 5
     - 102
     - not drawn
     - ``rst2_n`` stuck at 1 in the phase detector
     - Proof ``detector``
   * - 5
     - 103
     - 102
     - ``packet_words`` bit 6 stuck at 0
     - Proof ``config_packet_words``
   * - 6
     - 11
     - 11
     - The clock of staging word 17's gate inverted
     - Proof ``config_early_tap``
   * - 6
     - 17
     - 17
     - Bit 2 of the constant 4 inverted in ``tag4_mask[4]``, which is
       then set only at ``mu`` = 0
     - Caught by mixed_polarization

Seeds 1 to 6 were drawn again after the phase detector gained its radial
test, which moved some numbers. The tables give the new numbers.

Mutant 21 of seed 5 changes the XQ diagonal tap only at ``mu`` = 0 or 1,
and mutant 17 of seed 6 any tap only at ``mu`` = 1 to 4, each for an
update sum in a narrow band. mixed_polarization therefore takes two more
updates after its ``mu`` = 0 update, each from a preload of the settled
taps with one diagonal tap of position 1 moved:

* At ``mu`` = 0 the XQ gradient sum of position 0 is stepped to within
  -2,048 to 2,047, so that no overflow bit is set and the tap takes the
  whole sum. Mutant 21 sets the overflow and saturates the tap.
* At ``mu`` = 4 the YQ gradient sum of position 0 is stepped into 65,536
  to 131,071, so that only overflow bit 4 saturates the tap. With
  mutant 17 the shifted sum wraps negative instead.

The derivative draws the same change as its mutant 19 of seed 6, and
freeze_gains catches it there.

The sign-off's own proof sets aside mutants 94 of draw 2 and 31 of draw 3
when it finishes within its time limit, and they survive when the machine
is heavily loaded, so they have proofs of their own.

Proofs
~~~~~~

``make proofs`` runs each proof with SymbiYosys by k-induction, and
``make proofs-fails`` runs, for each, a variant that drops its key
assumption and must end in a counterexample. The variant of
``detector_radial`` instead forces bit 5 of the radial sum, which is not
equivalent. A proof compares one unit
from ``rtl/`` with a copy that make writes with one ``sed`` edit (the
mutant), from any state that both copies share, and compares the copies'
registers too so that the induction holds. These assumptions are common
to every proof:

* ``rst_n`` is held low for at least 4 cycles (section `Reset`_). The
  ``capture_read``, ``updater_gate`` and ``detector_radial`` proofs need
  no bound.
* Ports are compared from the first unit reset on, as the testbench does.
  Before it, every unit's reset register may hold another value.
* Every other unit registers ``rst1_n`` once, as the unit under proof does.
* A clock gate is the kit cell, a latch open while the clock is low and an
  AND. The macros return free read data, the same for both copies, and the
  proof checks that both copies drive the same macro pins.
* ``scan_en`` is low, except in the proofs of the configuration unit and
  in ``capture_read_held``, which leave it free. The sign-off's draw holds
  it low as well.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Proof
     - Claim
     - Further assumptions
   * - ``slicer``
     - ``l8_valid`` agrees at every edge where the detector and the
       capture unit are out of reset, and the data always agrees
     - ``y_valid`` is low after every edge of the filter's reset
   * - ``rotator``
     - ``l4_valid`` agrees at every edge where the filter and the capture
       unit are out of reset, and ``l4_data`` with it
     - ``i2_valid`` is low after every edge of the input stage's reset
   * - ``detector``
     - ``pd_valid`` agrees at every edge where the carrier loop is out of
       reset, and ``pd`` with it
     - ``l8_valid`` is low after every edge of the slicer's reset
   * - ``detector_radial``
     - ``pd_valid`` and ``pd`` agree from the third edge on, for any
       input and reset, with the mutant's compare in Y only
     - None
   * - ``capture_read``
     - ``read_sample`` and ``read_error`` agree from the first read load
       after a reset
     - The updater uses the read registers only from that load on
   * - ``capture_gate``
     - Every port and macro request agrees
     - After each edge of their reset the updater keeps
       ``commit_pending``, ``walk_start``, ``walk_end``, ``read_fetch``
       and ``read_load`` low, the configuration unit ``freeze_taps`` and
       ``preload``, and the data path ``l4_valid`` and ``l8_valid``. The
       filter and the slicer carry ``l4_valid`` to ``l8_valid`` in 4
       cycles.
   * - ``capture_read_held``
     - Every port of the capture unit agrees, and the original's read
       registers hold zero outside reset while ``read_held`` is low
     - The updater keeps ``read_load`` low from the second cycle of its
       reset
   * - ``config_gate_preload``, ``config_gate_word``,
       ``config_packet_words``, ``config_packet_ok``
     - Every port of the configuration unit agrees
     - None
   * - ``config_early_tap``, ``config_staging_header``
     - Every port of the configuration unit agrees, except that
       ``preload_taps`` agrees only at the edges where ``preload`` is
       high, the only edges at which the filter loads it
     - ``scan_en`` is low in ``config_early_tap``
   * - ``updater_gate``
     - The read selects agree while ``read_load`` is high,
       ``select_half`` in the cycle after a read load or a reset edge,
       ``shadow_k`` and the registers that make ``shadow_taps``
       (``halved``, ``overflow``, ``negative``) while ``shadow_we`` is
       high, and every other port at every edge. No reset length is
       assumed.
     - Both copies read the same sample and error data, and the 32
       multipliers of each copy are one free product shared by both.
       ``shadow_taps`` is taken as equal when its registers are, because
       both copies compute it from them and the shared active taps with
       one function. This step is not proved.
   * - ``sample_write_enable``
     - With one ``eq_updater`` at ``TAPS`` = 2 walking both copies of the
       capture unit, ``cap_active``, ``block_state``, ``read_sample`` and
       ``read_error`` agree, every macro pin agrees but the mutated write
       enable, and no read of the mutated macro returns a word that the
       mutant overwrote and no capture has written since
     - An enabled macro returns the word that it held before the edge and
       a write stores the write data, as the sign-off's corrected fakeram
       model does. The inputs from the data path, the configuration unit
       and the read-back are free. The updater's active taps are 0, since
       they reach only the shadow taps.
   * - ``config_gate``
     - Every port of the ECO's configuration unit agrees, and the response
       data while ``cfg_out_valid`` is high
     - None

The proofs ``config_gate_preload``, ``config_gate_word``,
``config_packet_words``, ``config_packet_ok``, ``config_early_tap`` and
``config_staging_header`` run on release 1.1's configuration unit and,
with the prefix ``freq_``, on the ECO's, where ``freq_load`` is compared
outside reset (the phase loop's reset takes priority over the load) and
``freq_value`` always. The ECO changes no other unit that a proof covers.
``make proofs`` runs 23 proofs and ``make proofs-fails`` 21 variants, in
about two minutes at four jobs.

Each proof explains its survivor. The radial compare mutant forces bit 2
of the 9-bit sum in ``radial < 32``. A sum below 32 with bit 2 set is
still below 32, because the bits above it are unchanged, and a sum of 32
or more only grows. A slicer, rotator or detector mutant
leaves its valid bit set for one or two cycles after the first edge of a
reset, while the units that read it are already in reset. A capture gate
mutant misses the first edge of a reset, and a capture start opens the
gate at the second. A read gate mutant keeps stale data in the read
registers after a reset, and the first read of a walk overwrites it before
any product of it is used, or, with ``read_held`` stuck at 1, reloads the
zeros that the registers already hold. A configuration gate mutant opens
the clock in clocks where every register loads its own value. The word
count never reaches 64, or 16 while the required count is below 16,
because it stops at the packet's required count of 0, 1 or 32. Staging
word 17 on an inverted clock takes its word half a cycle early, and
``preload`` is high only once the whole preload packet has arrived, so no
staging word is written at an edge where the filter loads the taps. A
header written into the staging bank after a short preload is overwritten
by the next preload before it loads.

The updater gate mutant keeps the updater clock running while the updater
is idle. The walk, commit and valid registers then load the values that
they already hold, and only tag fields, products and sums change, which
are read only under their valid bits and are loaded again before use. The
SRAM write enable mutant makes each walk read of that macro also overwrite
the word just read. At ``TAPS`` = 2 a walk reads each word of the odd
sample bank once, at position 0, and a capture writes every word of a
block before its next walk, so no overwritten word is ever read. At
``TAPS`` = 3 position 2 reads each word again, and the proof's variant
``read_twice`` shows the mutant there.

Survivor caught by the count test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``update_count`` bit 18 is first set by the 262,144th commit. With
continuous input from reset that commit is at edge *f* + 1040 + 2048 *
262,144 = *f* + 536,871,952, where *f* is the first edge that samples
``rst_n`` high, and a READ_STATUS can show it a few clocks later. A run
would need about 537 million cycles, against the 65,536 that the
testbench accepts in one run and about 134,000 cycles in all twelve runs,
so the sign-off's mutant check counts it as a survivor.

The unit test ``make count-check`` (``tests/count/``) catches it. It runs
``eq_updater`` alone at ``TAPS`` = 2 and 3 with both blocks full, so the
updater walks and commits back to back, and counts the ``commit`` pulses
itself. After three commits from reset it forces the counter to
2\ :sup:`k` - 1 for each *k* from 1 to 32 in turn, just after a commit,
and requires 2\ :sup:`k` modulo 2\ :sup:`32` after the next one, and no
change between commits. Forcing the counter leaves the unit in a
reachable state, because no other register of the unit reads it, so the
rest of the unit is in the state that it would have after any number of
commits. A watchdog fails the run when a commit is more than
2 x 1024 x ``TAPS`` + 64 cycles late. ``make count-check-fails`` runs the
test on three edited copies of the unit, which it must reject: bit 18 of
``update_count + 32'd1`` held at 0 (the survivor of seed 5), bit 31 held
at 0, and ``commit`` held low.

Survivors at TAPS = 3
~~~~~~~~~~~~~~~~~~~~~

The derivative's units are byte-equal to the ECO's, so its draws pick
mostly the same places as release 1.1's, under other numbers. Every
proof of the section `Proofs`_ runs again on the derivative's patched
copy with ``make taps3-proofs``, and its variants with
``make taps3-proofs-fails``. Each mutant is written from the copy by the
proof's own ``sed`` edit, and the configuration proofs take the ECO's
ports and ``TAPS`` = 3. Two proofs are not carried over, because at three
taps their mutants change the ports and the derivative's runs catch them:

* ``sample_write_enable``. Position 2 reads every odd sample word a second
  time, as the proof's variant ``read_twice`` shows. Seed 3's mutant 4
  (the write enable of ``u_sample_b1_odd_m2`` stuck at 1) is caught by
  low_bandwidth.
* ``config_packet_ok``. A preload packet has 48 words, and 47 + 1 has
  bit 4 set, so the mutant never accepts a preload, and the proof's
  induction fails at three taps. Seed 3's mutant 31 is caught by
  reset_traffic.

Seeds 1 to 6 were drawn again on the derivative's source with the phase
detector of commit 8a5f875, and seed 0 comes from the source of runs r31
and r33 (commit 1d66bef). The table
counts each seed's draw before any answer, and what stays open after the
proofs.

.. list-table:: Survivors by seed at ``TAPS`` = 3, 30 mutants and 20 in control logic a seed
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Seed
     - Caught
     - Control caught
     - Survivors
     - Proved
     - Open
   * - 0
     - 29
     - 20
     - 1
     - 1
     - 0
   * - 1
     - 29
     - 19
     - 2
     - 2
     - 0
   * - 2
     - 29
     - 19
     - 2
     - 2
     - 0
   * - 3
     - 29
     - 17
     - 4
     - 4
     - 0
   * - 4
     - 29
     - 19
     - 2
     - 2
     - 0
   * - 5
     - 29
     - 17
     - 4
     - 3
     - 1
   * - 6
     - 29
     - 20
     - 1
     - 1
     - 0

Before this release only seed 0 had been drawn on the derivative, and
its survivor was answered by a copy of ``capture_gate`` that was run by
hand. Of the 18 survivors of seeds 0 to 6, 17 are now proved on the
derivative's source and one is listed below. Numbers in the next table
are the derivative's, with release 1.1's number of the same change.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 40 28

   * - Seed
     - Derivative
     - Release 1.1
     - Place and change
     - Answer
   * - 0
     - 29
     - 29
     - ``rst2_n`` inverted in ``capture_enable``
     - Proof ``capture_gate``
   * - 1
     - 25
     - 24
     - ``!rst2_n`` stuck at 0 in ``read_enable``
     - Proof ``capture_read.stuck_low``
   * - 1
     - 100
     - 100
     - ``preload`` stuck at 1 in ``config_enable``
     - Proof ``config_gate_preload``
   * - 2
     - 18
     - 18
     - ``read_held`` stuck at 1 in ``read_enable``
     - Proof ``capture_read_held``
   * - 2
     - 94
     - 94
     - ``!word_header`` stuck at 1 in ``staging_write``
     - Proof ``config_staging_header``
   * - 3
     - 10
     - 10
     - ``rst2_n`` stuck at 1 in the slicer
     - Proof ``slicer``
   * - 3
     - 102
     - 103
     - ``commit_pending`` stuck at 1 in ``updater_enable``
     - Proof ``updater_gate``
   * - 3
     - 104
     - 105
     - ``rst2_n`` stuck at 1 in the rotator
     - Proof ``rotator``
   * - 3
     - 110
     - not drawn (ECO 109)
     - ``!rst2_n`` stuck at 1 in the ECO's ``config_enable``
     - Proof ``config_gate``
   * - 4
     - 17
     - 17
     - ``!rst2_n`` inverted in ``read_enable``
     - Proof ``capture_read.inverted``
   * - 4
     - 101
     - 99
     - ``rst2_n`` stuck at 1 in ``read_enable``
     - Proof ``capture_read.reset_stuck_high``
   * - 5
     - 5
     - 5
     - Bit 2 of the radial sum stuck at 1 in ``radial < 32`` of Y
     - Proof ``detector_radial``
   * - 5
     - 92
     - 92
     - ``update_count`` bit 18 stuck at 0
     - Caught by the count test
   * - 5
     - 98
     - 98
     - ``word_valid || preload`` stuck at 1 in ``config_enable``
     - Proof ``config_gate_word``
   * - 5
     - 102
     - 103
     - ``packet_words`` bit 6 stuck at 0
     - Proof ``config_packet_words``
   * - 6
     - 11
     - 11
     - The clock of staging word 17's gate inverted
     - Proof ``config_early_tap``

``make taps3-proofs`` runs 16 proofs and ``make taps3-proofs-fails`` 14
variants, in about 70 s at four jobs.

Up to release 1.2.1 the ``updater_gate`` proof elaborated ``eq_updater``
at the unit's default ``TAPS`` of 3, and its invariants were written for
a walk of 3,072 reads. It therefore covered the derivative's updater and
not release 1.1's, which runs at ``TAPS`` = 2. The proof now takes
``TAPS`` as a parameter, 2 in ``make proofs`` and 3 in
``make taps3-proofs``, and passes at both, with its ``every_cycle``
variant failing at both. At 2 with the old invariants the induction
fails, which is how the gap showed.

At ``TAPS`` = 3 the derivative commits every 3,072 clocks, and its first
commit is at *f* + 1040 + 3072, so ``update_count`` bit 18 is first set
at *f* + 1040 + 3072 x 262,144 = *f* + 805,307,408. A run would need
about 805 million cycles, and the derivative's twelve runs take about
139,000 cycles in all. The count test at ``TAPS`` = 3 catches it.
