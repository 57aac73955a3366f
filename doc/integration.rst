Gingham-EQ integration notes
============================

Gingham-EQ is a flat ASAP7 hard block with one clock, ``clk``, at
1.0 GHz. Samples enter on the west edge, soft symbols leave on the east
edge, the configuration streams and the reset sit on the north edge, and
the clock and scan ports on the south edge. The two-tap block contains
about 56,000 standard cells and the three-tap derivative about 66,000,
each with 20 SRAM macros. The sign-off corners are SS (0.63 V, 100 C)
with 5% OCV, and for hold also FF (0.77 V, 0 C). What the ports carry,
cycle by cycle, is given in the Gingham-EQ interface specification.

Release 2.1 repairs the phase detector and the shift-mode constraints.
It keeps the two-tap block's ports, outline, pins, clock and modes, and
gives it a layout of its own. Every figure in these notes comes from
release run r40 (commit 840f3c2), a clean checkout built by ``make
signoff``, unless it names another run. The two-tap sections (Release
1.2, and Abstract to What the block does not check) give release 1.1 from
r40's ``build/flow`` and release 1.2 from its ECO build ``build/freq``.
Section Release 2.1, three taps gives release 2.1's derivative, with its
figures from run r39, whose layout r40 rebuilt byte for byte. In every configuration of release 2.1
you must time scan shift with its own ``gingham_eq_shift.sdc``, which
holds the scan flops' ``SE`` pins at 1, not the ``scan_en`` port. The
clock figures are detailed in the Gingham-EQ clock note.

Release 1.2
-----------

Release 1.2 adds the WRITE_FREQ message (Gingham-EQ interface
specification, section Frequency load) as a functional ECO on release
1.1's routed database. In run r40 it adds 71 cells and one scan flop in the
configuration unit and the phase loop, and moves no other cell. Ports,
pins, pin order, outline, placement and the clock tree are those of
release 1.1, apart from the new flop as one more sink of the
configuration unit's gated clock, and the sign-off's frozen check holds
them so. The same ``make signoff`` builds both releases, and writes
release 1.2's views into ``build/freq/flow/handoff`` with the names of
the table below. Its timing models differ slightly from release 1.1's,
because the ECO's nets and the new sink change the extracted block, so
use release 1.2's own views. In run r23 they differed by up to 2.4 ps in
an arc table at SS (1.1 ps at FF, 1.6 ps at TT). In
run r40 the model check holds release 1.2's models within 1.3 ps of flat
timing at SS and 1.2 ps at FF and TT. The only change that you see at the
ports is that one scan chain gains one flop, chain 4 in run r40 (see
Scan).

Release 2.1, three taps
-----------------------

Release 2.1's three-tap derivative ``gingham_eq_taps3`` is the design of
release 1.2, WRITE_FREQ included, at ``TAPS`` = 3 (Gingham-EQ
specification, section Three-tap derivative), with release 2.1's
repaired phase detector and shift-mode SDC. It keeps release 1.2's
ports, clock, modes, port budgets and latency, and it has an outline, pin
places and a clock tree of its own. Every figure in this section comes
from run r39, the derivative's routed build, its own checks and its
sign-off, unless it names another run. Runs r36 and r40 built the same
final DEF and netlist, and the derivative's sign-off passed in both r39
and r40. Release run r40 signed off release 2.1 in all three
configurations, and its views are the ones to use.

Every configuration has the top module ``gingham_eq``, and the LEF
abstract, the Liberty views and the netlists of each describe a cell of
that name. Only one abstract, and one set of Liberty views, can sit in a
library at a time. You must pick the views of the configuration that your
chip instantiates and keep the other views out of the libraries and
search paths of the chip. ``gingham_eq_taps3`` is the name of the
derivative's sign-off, not of a module.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 257.04 x 130.68 um (33,590.0 um2) with its origin at the lower
left corner. Its area meets the specification's die-area goal of at most
33,590 um2, which the sign-off of run r39 judges. The core is 252.720 x
126.360 um, inset by 2.16 um on every side as in release 1.1. Signals
route on M2 to M7, and the LEF abstract obstructs M1 to M8 over the whole
die, as for release 1.1 (see Abstract).

Signal pins keep release 1.1's sides, layers, size (0.024 x 0.084 um) and
pitch (0.096 um). The north pins and the south scan pins keep release
1.1's order and lie 12.96 um further east. On the west and east edges
pin placement chose another order of the bus bits, so you must take each
pin's place from the derivative's own LEF abstract.

.. list-table:: Signal pins, run r39
   :header-rows: 1
   :widths: 12 34 8 22 24

   * - Edge
     - Ports
     - Layer
     - Pin centers (um)
     - Order
   * - west
     - ``in_valid``, ``in_data[63:0]``
     - M4
     - y = 62.316 to 68.460
     - placement order
   * - east
     - ``out_valid``, ``out_data[31:0]``
     - M4
     - y = 65.388 to 68.460
     - placement order
   * - north
     - ``rst_n``, ``cfg_in_*``, ``cfg_out_*`` (71 pins)
     - M5
     - x = 95.820 to 102.540
     - placement order, the two streams interleaved
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5
     - x = 100.908 to 102.444
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for *k* = 0
       to 7, west to east
   * - south
     - ``clk``, 0.024 x 0.500 um
     - M5
     - x = 128.508
     - alone

The clock pin is placed by release 1.1's rule, 12 nm west of the die's
center line (x = 128.520 um) on the M5 track that keeps the M5 spacing to
the block's power straps. It lies below the SRAM
``u_capture.u_sample_b0_odd_m0`` of the south row, which spans x = 122.92
to 131.28 um. Inside the block the port's net jogs 0.5 um west on M4 at
the pin and runs straight north on M5 over that SRAM to the block's clock
buffer at (128.52, 46.31) um. As for release 1.1, the chip's clock route
must reach the pin on M5 from the south.

``VDD`` and ``VSS`` each have 12 straps on M9 in place of 11, with the
width, pitch and positions of release 1.1. The ``VSS`` straps are
centered at x = 6.16 + 21.6 *k* um and the ``VDD`` straps at
x = 11.56 + 21.6 *k* um, for *k* = 0 to 11, and they reach the north and
south edges.

Port timing
~~~~~~~~~~~

The derivative's SDC of each mode gives every port the budget, driver or
load, minimum delay and uncertainty of release 1.1 (see Port budgets).
The budgets count from the derivative's own budget reference, which at
SS is 7.4 ps earlier than the 194.3 ps of release 1.2 (see Clock). A
neighbor that crosses at full rate must see its own port registers
clocked at this reference, or you must take the difference out of the
port budgets.

.. list-table:: Clock arrival after ``clk`` in ps, run r39
   :header-rows: 1

   * - Corner
     - Flop insertion, min to max
     - Flop mean, late
     - Budget reference
   * - SS
     - 188.4 to 221.2
     - 208.9
     - 186.9
   * - TT
     - 148.9 to 175.6
     - 164.9
     - 147.8
   * - FF
     - 128.8 to 152.9
     - 142.2
     - 127.7

The port registers sit within 17.8 ps of the reference at SS, against the
limit of 50 ps. At FF the smallest hold slack of any input port is
5.0 ps, from ``scan_in[6]`` to the first flop of chain 6 in both modes,
so you must drive the scan inputs from registers clocked no earlier than
the reference. ``scan_en`` keeps 16.0 ps to the scan enable of a flop in
the ``func`` mode. Inside the block the worst setup slack is 2.5 ps at SS
and the worst hold slack 4.0 ps at FF, in both modes.

Views and model check
~~~~~~~~~~~~~~~~~~~~~

``make taps3-handoff`` writes the derivative's views into
``build/taps3/flow/handoff`` from its final database. The files have the
names, corners and contents of release 1.1's (see Views and timing
models), and the LEF abstract holds the 187 signal pins and the 12 straps
of each supply. Read and time them as release 1.1's, with the SS pair for
setup, the FF pair for hold and the TT pair for typical timing, each as a
late view and its ``_min`` early view. The arcs that pass through an SRAM
are estimates.

``make taps3-model-check`` times the derivative's 186 ports flat and
through its models at SS, FF and TT, and compared 744 arcs at each corner
in run r39.

.. list-table:: Model against flat timing, run r39
   :header-rows: 1

   * - Corner
     - Worst difference
     - Arc
   * - SS
     - 1.0 ps
     - ``cfg_out_data[12]``, clock to output, late
   * - FF
     - 1.0 ps
     - ``cfg_out_data[12]``, clock to output, late
   * - TT
     - 1.0 ps
     - ``cfg_out_data[12]``, clock to output, late

Setup and hold at the inputs agree to within 0.1 ps, and the
clock-to-output arcs of the models are up to 1.0 ps earlier than flat
timing. ``make taps3-model-check-fails`` scales the late clock-to-output
table of ``out_data[5]`` in the SS model by 5%, and the check rejected it
by 16.6 ps.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

The table gives what changes for you. Release 1.2's figures in it are
those of its own layout, from run r21, or from run r23 where the ECO
changed them.

.. list-table:: Release 1.2 against release 2.1's derivative, run r39
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2 (runs r21, r23)
     - Release 2.1 (run r39)
   * - ``TAPS``
     - 2
     - 3
   * - data words of a PRELOAD_TAPS request and a READ_TAPS response
     - 32
     - 48
   * - cycles of ``cfg_in_ready`` low for a READ_TAPS
     - 35
     - 51
   * - update interval with continuous input
     - 2,048 clocks
     - 3,072 clocks
   * - first commit after reset, with continuous input
     - edge *f* + 3088
     - edge *f* + 4112
   * - die
     - 244.08 x 124.20 um (30,315 um2)
     - 257.04 x 130.68 um (33,590.0 um2)
   * - core
     - 239.76 x 119.88 um
     - 252.72 x 126.36 um
   * - ``clk`` pin
     - x = 122.028 um
     - x = 128.508 um
   * - M9 straps per supply
     - 11
     - 12
   * - standard cells
     - 57,038 (7,550.7 um2)
     - 66,163 (8,956.8 um2)
   * - flops
     - 5,404
     - 6,421
   * - flops per scan chain, shift cycles of a load
     - 675 or 676, 676
     - 802 or 803, 803
   * - flop insertion at SS, max
     - 231.0 ps
     - 221.2 ps
   * - budget reference at SS
     - 194.3 ps
     - 186.9 ps

The Gingham-EQ interface specification gives the packet and update
figures as formulas of ``TAPS`` in its sections Messages, Handshake rules
and Adaptation, and the word of every tap in its section Taps. Taps 0 to
31 keep their words, and taps 32 to 47 of position 2 follow them. Every
other message is unchanged.

In the derivative, chains 0, 2 and 5 have 802 flops and keep the polarity
of ``scan_in``, and chains 1, 3, 4, 6 and 7 have 803 flops and invert it.
A load takes 803 shift cycles, 8.03 us at 100 MHz. The scan check writes
the order of the chains to ``build/taps3/checks/final/chains.json``.

The following are the same in both releases:

* the ports, their widths and directions, and the 187 signal pins
* the pin sides, the pin layers (M4 on the west and east edges, M5 on the
  north and south edges), the pin size and the pitch
* the clock ``clk``, at 1.0 GHz in the ``func`` mode and 100 MHz in the
  ``shift`` mode, and the SDC's driver of the clock port
* the port budgets, drivers, loads and uncertainties
* the latency, with a symbol accepted at edge *k* on ``out_data`` during
  cycle *k* + 10, and the carrier loop of 10 registers
* the modes ``func`` and ``shift``, the reset and the 8 scan chains
* the 20 SRAMs and the sign-off corners

On the workload at TT the sign-off reads 132.8 mW, with the SRAM power
counted twice as described in section Power and IR drop, and the static
IR drop is 1.37% (9.57 mV) on ``VDD`` and 1.83% (12.8 mV) on ``VSS``. The
gaps of section What the block does not check hold for the derivative
too, with its own figures. The sign-off's DRC check ran with its
default draw and seven further seeds (1 to 3 and 5 to 8,
``make taps3-drc-draws``) on run r39's GDS, which equals run r40's but
for the header dates. Together the eight draws covered 213 of the 364
windows, 58.5% of the die, with no marker, and the other 151 windows are
unchecked. Every SRAM input keeps at least 13.8 ps of
hold slack at FF (estimate), and 4 of them keep less than 15 ps.

Against release 2.0
~~~~~~~~~~~~~~~~~~~

Release 2.1 changes no port, message, outline, pin side or mode of the
derivative. The figures of the table in section Outline and pins, and
the clock pin, the clock buffer and the supply straps, are the same as in
release 2.0 (run r31). The phase detector changed, so synthesis, scan
chains, clock tree and routing are new, and the bus bits on the west and
east edges must be taken from release 2.1's abstract, not from release
2.0's.

.. list-table:: Derivative of release 2.0 (run r31) against release 2.1 (run r39)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.0 (runs r31, r33)
     - Release 2.1 (run r39)
   * - phase detector gain
     - 20,480 per radian
     - 10,240 per radian
   * - control register after reset
     - 0x0E0A0800 (``kp`` = 8, ``ki`` = 10)
     - 0x0E0B0900 (``kp`` = 9, ``ki`` = 11)
   * - useful range of ``kp``, of ``ki``
     - 5 to 12, 4 to 17
     - 6 to 13, 5 to 18
   * - case value of the ``shift`` mode
     - ``scan_en`` port at 1
     - ``SE`` pins of the 6,421 scan flops at 1
   * - synthesized and routed cells
     - 61,067 and 66,210
     - 61,663 and 66,163
   * - standard-cell area
     - 8,956.7 um2
     - 8,956.8 um2
   * - hold buffers, SLVT share
     - 2.82%, 19.76%
     - 2.55%, 18.67%
   * - flop insertion at SS, min to max
     - 184.4 to 222.8 ps
     - 188.4 to 221.2 ps
   * - budget reference at SS, TT and FF
     - 184.4, 145.2 and 125.0 ps
     - 186.9, 147.8 and 127.7 ps
   * - port registers from the reference at SS
     - within 19.4 ps
     - within 17.8 ps
   * - worst setup slack at SS
     - +5.2 ps
     - +2.5 ps
   * - worst hold slack at FF
     - +4.0 ps
     - +4.0 ps in both modes
   * - smallest hold slack at FF of an input port
     - 11.5 ps (``scan_in[0]``)
     - 5.0 ps (``scan_in[6]``)
   * - hold slack at FF of ``scan_en``, ``func`` mode
     - 19.5 ps
     - 16.0 ps
   * - smallest hold slack at FF of an SRAM input (estimate)
     - 11.4 ps, 3 inputs under 15 ps
     - 13.8 ps, 4 inputs under 15 ps
   * - static IR drop on ``VDD`` and ``VSS``
     - 1.37% and 1.83%
     - 1.37% and 1.83%
   * - models against flat timing, worst arc
     - 1.3 ps
     - 1.0 ps

The repaired detector has half the gain of release 2.0's, so the reset
values of ``kp`` and ``ki`` are one step higher and the loop keeps its
bandwidth and damping (Gingham-EQ specification, section Carrier loop
gains). Gains that your firmware wrote for release 2.0 give half the loop
gain in release 2.1, and you must add 1 to both ``kp`` and ``ki`` to keep
that loop. The detector no longer holds the loop at a false lock point
(Gingham-EQ design review, case R17), and no message or port changes
with it.

Release 2.0's ``gingham_eq_shift.sdc`` held the ``scan_en`` port at 1.
The timer passes no clock through a clock gate whose ``SE`` is held at 1,
so every register behind a gate had no setup or hold check in that mode
(Gingham-EQ design review, case R18). Release 2.1's file holds the ``SE``
pin of every scan flop at 1 and leaves the gates' ``SE`` pins free. Time
scan shift with release 2.1's file only. On run r39's final database it
gives every scan flop a setup and a hold check at its ``SI`` pin, 3,308
of them clocked straight from a clock gate, where release 2.0's file
leaves 3,480 of the 6,421 without one. The worst shift-mode slack is
+5,512.3 ps for setup at SS and +4.0 ps for hold at FF.

Abstract
--------

The die is 244.08 x 124.20 um (30,315 um2) with its origin at the lower
left corner. The core is 239.76 x 119.88 um, inset by 2.16 um on every
side. Signals route on M2 to M7 inside the block. The power grid has M1
and M2 rails, M5 and M6 straps and an M8 and M9 mesh. Keep chip signals
off M1 to M8 over the block. The LEF abstract obstructs those layers over
the whole die, and on M9 the block has nothing but its supply straps.

Signal pins are 0.024 um wide and 0.084 um deep, at a pitch of 0.096 um.
Within each edge the bits of a bus are in the order that pin placement
chose, not in index order, so you must take each pin's place from the LEF
abstract.

.. list-table:: Signal pins, run r40
   :header-rows: 1
   :widths: 12 34 8 22 24

   * - Edge
     - Ports
     - Layer
     - Pin centers (um)
     - Order
   * - west
     - ``in_valid``, ``in_data[63:0]``
     - M4
     - y = 58.380 to 64.524
     - placement order
   * - east
     - ``out_valid``, ``out_data[31:0]``
     - M4
     - y = 60.588 to 63.660
     - placement order
   * - north
     - ``rst_n``, ``cfg_in_*``, ``cfg_out_*`` (71 pins)
     - M5
     - x = 82.860 to 89.580
     - placement order, the two streams interleaved
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5
     - x = 87.948 to 89.484
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for *k* = 0
       to 7, west to east
   * - south
     - ``clk``, 0.024 x 0.500 um
     - M5
     - x = 122.028
     - alone

The clock pin lies 12 nm west of the middle of the south edge, on the
M5 track nearest it that keeps the M5 spacing to the block's power
straps. It lies below the SRAM ``u_capture.u_sample_b0_even_m1`` of the
south row. Inside the block the clock net runs straight north on M5 over
that SRAM and jogs 0.6 um west on M4 above it, to the block's clock
buffer just north of the SRAM. The
chip's clock route must reach the pin on M5 from the south, because the
block's LEF abstract obstructs M1 to M8 over the whole die.

The supply pins are on M9. ``VDD`` and ``VSS`` each have 11 straps,
1.6 um wide and the full height of the die, at a pitch of 21.6 um. The
``VSS`` straps are centered at x = 6.16 + 21.6 *k* um and the ``VDD``
straps at x = 11.56 + 21.6 *k* um, for *k* = 0 to 10. They reach the north
and south edges, where the chip grid can join them on M9.

Views and timing models
-----------------------

``make handoff`` writes the views into ``build/flow/handoff`` from the
final database of a routed build, and ``make signoff`` runs it after the
sign-off. In the file names, *C* stands for the corner (``SS``, ``FF`` or
``TT``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 38

   * - View
     - Files
     - Corner or mode
     - Contents and use
   * - GDS
     - ``gingham_eq.gds``
     - none
     - The final layout as signed off, for chip assembly. The 20 SRAMs
       are empty cells (``fakeram7_256x32``, ``fakeram_256x64``),
       because the kit has no layout for them.
   * - LEF abstract
     - ``gingham_eq.lef``
     - none
     - Outline, the 187 signal pins, ``VDD`` and ``VSS`` on M9, and
       obstructions over the whole die on M1 to M8.
   * - Verilog netlist
     - ``gingham_eq.v``
     - none
     - Every cell but the physical-only ones (fillers and tap cells),
       without supply pins. For simulation, equivalence and timing.
   * - Verilog netlist with supplies
     - ``gingham_eq.pg.v``
     - none
     - Every cell, including the physical-only ones, with ``VDD`` and
       ``VSS`` connected. For LVS at chip level.
   * - SPEF
     - ``gingham_eq_C.spef``
     - SS, FF, TT
     - Parasitics for flat chip timing. The kit has one set of RC rules,
       so the three files hold the same extraction.
   * - SDC
     - ``gingham_eq_func.sdc``, ``gingham_eq_shift.sdc``
     - ``func``, ``shift``
     - The block's constraints as the tool holds them on the built tree,
       with every name and reference register resolved, for flat chip
       timing in each mode.
   * - Liberty
     - ``gingham_eq_C.lib`` and ``gingham_eq_C_min.lib``
     - SS, FF, TT, ``func``
     - Timing model of the block, a late and an early view per corner.

Use the SS pair for setup and the FF pair for hold, as the block is
signed off, and the TT pair for typical timing. Read both views of a
corner, the late one for late arrivals and the early one for early
arrivals::

   read_liberty -max gingham_eq_SS.lib
   read_liberty -min gingham_eq_SS_min.lib

Time the models with propagated clocks, as the block's own SDC does. The
``clk`` pin carries the block's measured insertion delay as its clock
tree arcs, and the clock-to-output arcs and the checks at the inputs
already contain it, so you must not add it again as clock latency. The
setup and hold values at the inputs include the block's 5% derates,
because a timer derates cell delays but never checks. The clock-to-output
arcs are nominal, so your own timing derates apply to them as to any
cell. With derates of 5%, as in the block's SDC, they give the block's
own flat timing. The SRAM paths inside the block use the kit's SRAM view, which is
typical only and serves every corner under a 10% derate, so the arcs
that pass through an SRAM are estimates.

The models cover the ``func`` mode only. You must time scan shift flat,
with the netlist, the SPEF and ``gingham_eq_shift.sdc``.

``make model-check`` times every port of the block flat with its SPEF
and the ``func`` SDC at SS, FF and TT, times the same ports through the
models in a wrapper, and fails if any arc differs by more than 3 ps. In
run r40 it compared 744 arcs of 186 ports at each corner.

.. list-table:: Model against flat timing, run r40
   :header-rows: 1

   * - Corner
     - Worst difference
     - Arc
   * - SS
     - 1.3 ps
     - ``cfg_out_data[24]``, clock to output, late
   * - FF
     - 1.2 ps
     - ``cfg_out_data[24]``, clock to output, late
   * - TT
     - 1.2 ps
     - ``cfg_out_data[24]``, clock to output, late

Setup and hold at the inputs agree to within 0.1 ps, and the
clock-to-output arcs of the models are up to 1.3 ps earlier than flat
timing. Release 1.2's models give the same worst arcs and differences.
``make model-check-fails`` scales the late clock-to-output table of
``out_data[5]`` in the SS model by 5% and must see the check fail, which
it did by 16.9 ps in run r40 for both releases.

Clock
-----

The block's registers receive the clock about 182 ps after ``clk`` at
SS, and its port budgets count from the mean of those arrivals. The
figures below come from the clock note of run r40, which ``make
clock-note CLOCK_NOTE_RUN=r40`` wrote on r40's final database, and
release 1.2's note differs from them by at most 0.1 ps. A
neighbor that crosses at full rate must see its own port registers
clocked at that mean arrival, so the chip tree must deliver ``clk`` to
this block that much earlier than to the neighbor's registers. Otherwise
you must take the difference out of the port budgets below.

.. list-table:: Clock arrival after ``clk`` in ps, run r40
   :header-rows: 1

   * - Corner
     - Flop insertion, min to max
     - Flop mean, late
     - Budget reference
   * - SS
     - 189.1 to 217.5
     - 203.6
     - 182.1
   * - TT
     - 148.7 to 170.8
     - 160.3
     - 143.6
   * - FF
     - 127.6 to 146.8
     - 137.9
     - 123.9

The budget reference is the mean over the flops of the midpoint between
the early and the late arrival, which is what the SDC's port budgets
count from. The tree clocks the SRAMs ahead of the flops to ease hold at
the SRAM inputs. At SS the SRAM clock pins arrive 14.7 to 24.1 ps before
the flop mean (19.2 ps on average), and the earliest of them arrives at
179.5 ps, before the earliest flop. At TT and FF, too, the earliest SRAM
clock pin leads the earliest flop. The sign-off of run r40 puts the port
registers within 12.8 ps of the reference at SS, against a limit of
50 ps. The clock port is
driven by BUFx8_ASAP7_75t_R in the SDC, and the limit on insertion delay
is 350 ps.

The clock port's net ends at the block's clock buffer, which is placed
just north of the SRAM ``u_capture.u_sample_b0_even_m1``. The 257 clock nets above the leaves, from the port's
net down to the nets that drive the leaf buffers and clock gates, are
routed on the non-default rule ``CLOCK_2S``. It doubles the spacing on
M4 to M7 and keeps the default width. The 289 leaf nets, which reach the
flop and SRAM clock pins, keep the default rule. The spacing protects
the upper clock nets from switching neighbors, because the block's
sign-off computes no crosstalk delta delay. If you run crosstalk
analysis on the block, note that the leaf nets have no extra spacing.

Port budgets
------------

Each budget is the share of the cycle that the outside takes, counted
from the budget reference above. The block keeps the rest, less 30 ps of
setup uncertainty. Minimum delays are 0 in both directions, so an input
must hold its value until the reference arrival, and every output holds
its value until then. Hold is checked with 8 ps of uncertainty. In run
r40 the smallest hold slack of any input port is 11.2 ps at FF in both
modes, from ``scan_in[6]`` (10.6 ps in release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 14 24

   * - Ports
     - Edge
     - ``func`` (1.0 ns)
     - ``shift`` (10 ns)
     - Driver or load
   * - ``in_valid``, ``in_data``
     - west
     - 400 ps input
     - 4.0 ns
     - BUFx4_ASAP7_75t_R
   * - ``out_valid``, ``out_data``
     - east
     - 450 ps output
     - 4.0 ns
     - 4 fF
   * - ``rst_n``, ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``,
       ``cfg_out_ready``
     - north
     - 550 ps input
     - 4.0 ns
     - BUFx4_ASAP7_75t_R
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``,
       ``cfg_out_last``
     - north
     - 550 ps output
     - 4.0 ns
     - 10 fF
   * - ``scan_en``, ``scan_in``
     - south
     - 500 ps input
     - 4.0 ns
     - BUFx4_ASAP7_75t_R
   * - ``scan_out``
     - south
     - 500 ps output
     - 4.0 ns
     - 4 fF

Every input is registered next to its pin and every output comes
straight from a register. If a driver is weaker or a load larger than
the table gives, you must time that port again at chip level.

Scan
----

Every flop is a scan flop, in 8 chains from ``scan_in[k]`` to
``scan_out[k]``. The block has no ``test_mode`` port. ``scan_en`` is both
the shift enable of every flop and the test enable of every clock gate,
so holding it at 1 opens every gate and shifts every chain. Shift runs on
``clk`` at 100 MHz in the ``shift`` mode. In the ``func`` mode ``scan_en``
must be held at 0.

.. list-table:: Scan chains of release 1.1, run r40
   :header-rows: 1

   * - Chains
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 4, 6
     - 675
     - inverted
   * - 2, 5, 7
     - 676
     - same polarity

In release 1.2 the ECO stitches the WRITE_FREQ packet flag into one
chain. In run r40 this is chain 4, so chain 4 has 676 flops and its
``scan_out`` has the same polarity as its ``scan_in``. A load still takes
676 shift cycles.

Every ASAP7 scan flop has only an inverting output, so a chain of odd
length inverts. A load takes 676 shift cycles, 6.76 us at 100 MHz. The
chains are stitched in placement order, so the order of flops in a chain
changes from run to run. You must take it from the final netlist of the
release run. The project's scan check traces it there and writes it to
``build/checks/final/chains.json``.

At FF in run r40, ``scan_en`` keeps 12.3 ps of hold slack to the scan
enable of a flop in the ``func`` mode, and ``scan_in[0]`` keeps 15.6 ps
to the first flop of chain 0 in both modes (11.7 ps and 15.1 ps in
release 1.2). Both count from a minimum input delay of 0
at the budget reference, so drive these pins from registers clocked no
earlier than the reference.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is timed like any
other north input, with a budget of 550 ps, so you must drive it from a
register on the same clock and hold it low for at least 4 cycles while
``clk`` runs. The port behavior at both edges of the reset, and its
effect on packets in flight, are given in the Gingham-EQ interface
specification, section Reset.

Power and IR drop
-----------------

The sign-off measures power on the testbench's workload run (20,000
cycles at 1.0 ns with ``in_valid`` held high) on the final netlist with
extracted parasitics, in the ``func`` mode at TT (0.7 V, 25 C). Activity
comes from a simulation without cell delays, so glitch power is left out.
Run r40 gives 128.2 mW for release 1.1 and 128.3 mW for release 1.2.

.. list-table:: Power of release 1.1 on the workload at TT in mW, run r40
   :header-rows: 1
   :widths: 50 15 35

   * - Group
     - Power
     - Source
   * - clock tree (buffers, inverters, clock gates)
     - 4.5
     - Liberty
   * - flops
     - 7.8
     - Liberty
   * - other standard cells
     - 15.5
     - Liberty
   * - SRAMs, by the kit's SRAM Liberty
     - 56.6
     - Liberty (estimate)
   * - SRAMs, added estimate (16 x 2.0 + 4 x 3.0 mW)
     - 44.0
     - sign-off setting
   * - total
     - 128.2
     -

The sign-off reports the SRAMs as one group of 100.6 mW. That group is
not a measurement to compare with the 44 mW of the SRAM estimates,
because it contains them. The sign-off adds the estimate of each macro
type to every instance, on top of the power that the kit's SRAM Liberty
gives that instance at the workload's activity. Its split into internal,
switching and leakage power (69.5, 12.1 and 2.7 mW) leaves the added
44.0 mW out, so those three do not add up to the total.

The kit's SRAM Liberty is a typical view at 0.7 V and 25 C, the same at
every corner. Of its 56.6 mW, 53.8 mW is the internal energy of the clock
pin, 1.345 pJ on each rising and each falling edge. The SRAM clock pins
are not gated, so each macro draws 2.69 mW from this alone at 1 GHz,
whether it is enabled or not. Leakage adds 128.9 uW per macro (2.6 mW),
and the other input pins and the read-data nets add 0.2 mW. None of it is
at SS or from another corner. Neither figure describes a real SRAM, so
every SRAM figure here is an estimate.

Taken as the requirements intend, with the estimates as the whole power
of the SRAMs, the block draws 27.7 mW in standard cells and 44.0 mW in
SRAMs, 71.7 mW in all on this workload at TT. The sign-off's 128.2 mW
counts the SRAMs once by their Liberty and once more by the estimate, so
it is pessimistic by the 56.6 mW of the SRAM Liberty.

The static IR drop is computed at that 128.2 mW, with each supply held
ideal at its 33 M9 pin shapes. In run r40 it is 1.43% (10.0 mV) on ``VDD`` and 1.83%
(12.8 mV) on ``VSS``, both worst at SRAMs at the east end of the macro
rows, against a limit of 3% per rail. The drop of your grid down to the
M9 straps adds to it, so the block leaves 1.17% of a 3% budget for the
chip if you share that budget between the levels. Because the SRAM power
is counted twice, these drops are upper figures for the given estimates.

What the block does not check
-----------------------------

* The DRC deck checks 65 of the die's 325 windows in each draw. On run
  r40's layouts, three draws covered 136 windows of release 1.1 (41.8% of
  the die) and seven covered 179 of release 1.2 (55.1%), every window
  that holds the ECO's cells among them, with no marker. The other
  windows are unchecked.
  The SRAMs are empty cells, so nothing inside them is checked by DRC or
  LVS.
* SRAM timing and power rest on the typical-only kit view at every
  corner, and power is measured at TT only.
* The worst hold slack at FF is 4.0 ps in run r40, on a scan shift path
  between two flops. At global route the flow delays every hold path into
  an SRAM input to 25 ps of slack at FF, which is 15 ps of margin plus
  10 ps for the error of the global-route estimate. At sign-off every
  SRAM input keeps at least 11.9 ps at FF in run r40, and 6 of them keep
  less than 15 ps. These slacks rest on the typical-only SRAM view.
* The IR drop is static. Dynamic drop is not computed and current density
  is not judged.
* The scan check simulates shift through every chain without delays.
  Capture, at-speed test and stuck-at coverage are not checked.
* The SDC sets no slew limit on clock paths. The sign-off judges the
  register clock pins at TT only, against 60 ps, and reads 42.7 ps in
  run r40. At SS the register clock pins reach 55.6 ps and inner pins of
  the tree 53.8 ps (clock note of run r40).
* The port budgets hold for the drivers and loads of the table above,
  with no source latency at ``clk`` and the SDC's uncertainty of 30 ps for
  setup and 8 ps for hold. The chip's own clock skew to the neighbors is
  yours to add.
* The kit has no antenna rules, so no antenna check is made.
* The sign-off's routing check holds the ``CLOCK_2S`` nets to the LEF's
  spacing, not to the doubled spacing of the rule. The project's own
  spacing check holds them to the rule, and it passed on run r40's
  final databases of both releases.
