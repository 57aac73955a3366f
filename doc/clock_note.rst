Gingham-EQ clock note
=====================

Gingham-EQ has one clock, ``clk``. In the two-tap block it enters on M5
at the south edge at x = 122.028 um, 12 nm west of the die's center line
(x = 122.040 um). In release 1.0 it entered at x = 131.676 um, in a
macro pin channel. A pin buffer just north of the SRAM at the middle of
the edge drives a trunk to the root of an inverting binary tree over the
core. The last
inverters of that tree (the taps) drive 145 clock gates and 124 leaf
buffers, which clock the 5,403 flops, and each of the 20 SRAM clock pins
has a buffer of its own two levels above the leaves. Every clock net
above the leaves is routed with double spacing on M4 to M7. The same
tree serves the functional mode (``core_clk``, 1.0 ns) and the scan
shift mode (``scan_clk``, 10 ns), in which ``scan_en`` holds every clock
gate open.

Release 2.1 gives the two-tap block a layout and a tree of its own.
Every figure in this note comes from release run r40 (commit 840f3c2)
unless it names another run. The sections before Three-tap derivative
take the two-tap figures from r40's clock notes, which ``make clock-note
CLOCK_NOTE_RUN=r40`` and ``make freq-clock-note CLOCK_NOTE_RUN=r40``
wrote on r40's final databases of release 1.1 and 1.2 after the run.
Section Three-tap derivative gives release 2.1's derivative, with its
figures from run r39, whose layout r40 rebuilt byte for byte.

Release 1.2 leaves the tree as built and adds one sink, the WRITE_FREQ
packet flag, on a clock gate of the configuration unit, so 5,404 flops
are clocked. In run r40 its figures equal release 1.1's to 0.1 ps at
every corner (insertion 217.5 ps at SS and 146.8 ps at FF, skew 37.9 ps
and 25.1 ps), and the ECO added no hold buffer. ``make freq-clock-note`` writes them for the ECO's build into
``build/freq/flow/reports/clock_note.txt``.

You can produce the same figures for any build with::

   make clock-note FLOW_DIR=<build>/flow CLOCK_NOTE_RUN=<run>

which runs ``flow/clock_report.tcl`` on the final database and its
extracted parasitics and writes ``<build>/flow/reports/clock_note.txt``.
Each corner is read in a session of its own: SS (0.63 V, 100 C), TT
(0.7 V, 25 C) and FF (0.77 V, 0 C), all with the one set of RC rules of
the kit. Insertion delay is the late rising arrival at a flop or SRAM
clock pin less the arrival at ``clk``, with the SDC's 5% OCV derate. The
two modes give the same figures to 0.1 ps at every corner, so each
corner appears once below.

The SRAMs have a typical Liberty view only, which the flow and the
sign-off use at every corner under a 10% derate. Figures that depend on
it, such as the clock pin capacitance of the SRAMs, are marked as
estimates.

Insertion and skew
------------------

The limits are 350 ps of insertion delay to every flop and SRAM clock
pin and 80 ps of skew over both together.

.. list-table:: Insertion delay in ps, run r40, both modes
   :header-rows: 1
   :widths: 10 34 10 10 10 10 16

   * - Corner
     - Sinks
     - Min
     - Mean
     - Max
     - Skew
     - Note
   * - SS
     - 5,403 flops
     - 189.1
     - 203.6
     - 217.5
     - 28.4
     -
   * - SS
     - 20 SRAM clock pins
     - 179.5
     - 184.4
     - 188.9
     - 9.4
     - estimate
   * - SS
     - together
     - 179.5
     - 203.6
     - 217.5
     - 37.9
     - estimate
   * - TT
     - flops
     - 148.7
     - 160.3
     - 170.8
     - 22.1
     -
   * - TT
     - SRAM clock pins
     - 141.4
     - 145.2
     - 148.5
     - 7.1
     - estimate
   * - TT
     - together
     - 141.4
     - 160.2
     - 170.8
     - 29.3
     - estimate
   * - FF
     - flops
     - 127.6
     - 137.9
     - 146.8
     - 19.2
     -
   * - FF
     - SRAM clock pins
     - 121.8
     - 125.1
     - 127.9
     - 6.2
     - estimate
   * - FF
     - together
     - 121.8
     - 137.9
     - 146.8
     - 25.1
     - estimate

The earliest SRAM clock pins arrive ahead of the earliest flop at every
corner, so the skew over both together is larger than that of the flops
alone (37.9 against 28.4 ps at SS). At SS the tree leaves 132.5 ps of the
insertion limit and 42.1 ps of the skew limit unused, against 103.9 ps
and 28.5 ps in run r16.

SRAM lead
~~~~~~~~~

.. list-table:: SRAM clock pins ahead of the flop mean in ps, run r40 (estimates)
   :header-rows: 1

   * - Corner
     - Mean
     - Least
     - Most
   * - SS
     - 19.2
     - 14.7
     - 24.1
   * - TT
     - 15.1
     - 11.8
     - 18.9
   * - FF
     - 12.8
     - 10.0
     - 16.1

The flow sizes each SRAM buffer towards an arrival 30 ps ahead of the
median register arrival. All 20 of them ended at BUFx16f_ASAP7_75t_SL,
the largest size that the flow offers them. The lead at SS averages
19.2 ps, against 11.9 ps in run r16. Sizing alone cannot bring the SRAM
pins the full 30 ps ahead while their buffers sit two levels above the
leaves.

Clock slew
~~~~~~~~~~

.. list-table:: Worst late clock slew in ps, run r40
   :header-rows: 1

   * - Corner
     - Tree cells
     - Flop clock pins
     - SRAM clock pins (estimate)
   * - SS
     - 53.8
     - 55.6
     - 21.3
   * - TT
     - 42.8
     - 42.7
     - 16.2
   * - FF
     - 42.8
     - 37.2
     - 13.8

The SDC sets no clock-path slew limit. The sign-off judges the register
clock pins at TT against 60 ps and reads 42.7 ps. At SS the worst flop
clock pin is that of ``u_filter.g_shadow[0].taps[102]`` and the worst pin
of the tree is the clock input of the gate
``u_filter.u_active_gate.u_icg_copy10``. At TT and FF the worst flop
clock pin is that of ``u_filter.g_shadow[1].taps[178]`` and the worst pin
of the tree is the input of ``clknode_0`` at level 3. The flow sizes the
leaf drivers and the taps against its 55 ps slew target on the
parasitics that it estimates at placement, so a routed pin can exceed
it, as a flop clock pin does at SS.

Tree structure
--------------

.. list-table:: Cells by level from the clock pin, run r40
   :header-rows: 1
   :widths: 10 60 30

   * - Level
     - Cells
     - Count
   * - 1
     - BUFx16f_ASAP7_75t_SL, the pin buffer (``clktrunk``)
     - 1
   * - 2
     - INVx13_ASAP7_75t_SL, the root (``clkroot``)
     - 1
   * - 3 to 8
     - INVx8_ASAP7_75t_SL, the binary tree
     - 2, 4, 8, 16, 32, 64
   * - 8
     - BUFx16f_ASAP7_75t_SL, one per SRAM clock pin
     - 20
   * - 9
     - taps, INVx3 to INVx13 (37 INVx3, 6 INVx4, 9 INVx5, 3 INVx6,
       18 INVx8, 55 INVx13)
     - 128
   * - 9
     - SRAM clock pins
     - 20
   * - 10
     - clock gates, ICGx2 to ICGx8DC (20 ICGx2, 15 ICGx3, 19 ICGx4,
       32 ICGx5, 31 ICGx6p67DC, 28 ICGx8DC)
     - 145
   * - 10
     - leaf buffers, BUFx2 to BUFx16f (5 BUFx2, 10 BUFx3, 59 BUFx4f,
       21 BUFx6f, 1 BUFx12, 28 BUFx16f)
     - 124
   * - 11
     - flop clock pins
     - 5,403

A flop is clocked through 10 cells and an SRAM through 8. The tree holds
400 buffers and inverters and 145 clock gates, which are copies of the
40 clock gates of the RTL split by location. Each merge point of the
binary tree is placed where the wire reach of its two branches is equal,
so the tree is balanced by wire and not laid out as an H-tree.

Clock pin and trunk
~~~~~~~~~~~~~~~~~~~

The clock pin lies on the M5 track nearest the center of the south edge
that keeps the M5 spacing to the power straps, and the edge of the
nearest strap lies 0.5 um to its west. The middle of the edge lies under
the SRAM ``u_capture.u_sample_b0_even_m1``, so the pin buffer
``clktrunk`` is placed just north of the macro and its 2 um halo. The
SRAM's abstract, like that of every SRAM of the kit, obstructs M1 to M4
only. In run r40 the port's net runs straight north on M5 over the macro,
as planned, and jogs 0.6 um west on M4 to the buffer's input. The pin buffer's input is the only load of the port's net,
and so the only load that your chip-level clock drives. ``clktrunk``
drives the trunk net to the root ``clkroot`` at about (116.2, 59.1) um,
the balance point of the tree.

The trunk has 64.7 um of wire in run r40 (57.8 um on M5, 5.6 um on M6
and under 1 um each on M3 and M4), against 71.9 um in run r21.

.. list-table:: Routed clock wire in um by layer, run r40
   :header-rows: 1

   * - Layer
     - Trunk
     - Inner levels
     - Leaf nets
     - All
   * - M2
     - 0.0
     - 39.9
     - 3,512.4
     - 3,552.3
   * - M3
     - 0.7
     - 144.9
     - 4,002.6
     - 4,148.2
   * - M4
     - 0.6
     - 1,745.4
     - 365.4
     - 2,111.5
   * - M5
     - 57.8
     - 1,590.5
     - 4.8
     - 1,653.1
   * - M6
     - 5.6
     - 64.7
     - 1.0
     - 71.2
   * - All
     - 64.7
     - 3,585.4
     - 7,886.2
     - 11,536.4
   * - Nets
     - 2
     - 255
     - 289
     - 546

The trunk is the clock port's net and the trunk buffer's net to the root.
Leaf nets are those that reach a flop or an SRAM. No clock wire lies on
M7.

Spaced clock nets
~~~~~~~~~~~~~~~~~

Every clock net above the leaves carries the non-default rule
``CLOCK_2S``. These are the port's net, the trunk buffer's net, the
tree's inner nets and the nets that drive the leaf buffers and clock
gates, 257 nets in all (2 trunk and 255 inner). The 289 leaf nets, which
reach the flops and the SRAM clock pins, keep the default rule.

The rule doubles the spacing on M4 to M7 (0.048 um on M4 and M5,
0.064 um on M6 and M7) and keeps the default width, because the width
tables of those layers allow no double width. After the minimum, the
next legal width is 0.12 um on M4 and M5 and 0.16 um on M6 and M7. M1 to
M3 keep the default spacing, since the tree cells' pins are on M1 and
are reached by short stubs on M2 and M3.

The rule is there for crosstalk. The sign-off timing takes coupling
capacitance as a load to ground and computes no crosstalk delta delay,
so nothing in the flow or the sign-off analyses a clock net routed
beside a switching net, and the 64-bit sample bus crosses the whole
block. Spacing is the protection.

.. list-table:: Clock net wires in um by routing rule, run r40
   :header-rows: 1

   * - Layer
     - CLOCK_2S
     - Default
     - All
   * - M2
     - 39.9
     - 3,512.4
     - 3,552.3
   * - M3
     - 145.6
     - 4,002.6
     - 4,148.2
   * - M4
     - 1,746.1
     - 365.4
     - 2,111.5
   * - M5
     - 1,648.3
     - 4.8
     - 1,653.1
   * - M6
     - 70.2
     - 1.0
     - 71.2
   * - All
     - 3,650.1
     - 7,886.2
     - 11,536.4
   * - Nets
     - 257
     - 289
     - 546

The sign-off's routing check holds nets with a non-default rule to the
LEF's spacing only. The project's own check ``make checks-clock-spacing``
(Project checks, section Clock spacing) checks the rule on the final
database. In run r40 it passes on both releases with 257 nets on the
rule, 243 of them with wire on M4 to M7, and it rejects its faulty input, in which the
rule asks 1.5 times its spacing.

Hold buffers
------------

The count takes every name that the flow gives its hold buffers:
``hold`` and a number from the hold repair of the clock-tree, global-route
and ECO stages, ``hold_port_*`` and ``hold_sram_*`` from the port and
SRAM steps of the global-route stage, and ``hold_eco_*`` from the extra
step of the ECO stage. The port step puts ``hold_port_*`` buffers in
front of flops fed from input ports, and the SRAM step puts
``hold_sram_*`` buffers in front of SRAM inputs.

.. list-table:: Hold buffers against 7,470.9 um2 of standard cells, run r40
   :header-rows: 1

   * - Hold buffers
     - Count
     - Area (um2)
     - Share
   * - ``hold`` and a number, every stage
     - 1,341
     - 97.8
     - 1.31%
   * - ``hold_port_*``, global route
     - 68
     - 5.0
     - 0.07%
   * - ``hold_sram_*``, global route (estimate)
     - 1,518
     - 110.7
     - 1.48%
   * - ``hold_eco_*``, ECO stage
     - 0
     - 0.0
     - 0.00%
   * - on register and port paths
     - 1,332
     - 97.1
     - 1.30%
   * - in front of an SRAM input (estimate)
     - 1,595
     - 116.3
     - 1.56%
   * - all (estimate)
     - 2,927
     - 213.4
     - 2.86%

The limit is under 10% and the plan was 5%. In run r16 the hold buffers
took 1.56% (1,589 buffers, 94 of them in front of an SRAM input), and
the SRAM step accounts for most of the difference. A buffer counts as in
front of an SRAM input when it, or a hold buffer that it drives, drives
an SRAM pin.

Hold at FF by class
~~~~~~~~~~~~~~~~~~~

You can list the hold endpoints near zero with::

   python3 flow/hold_classes.py <build>/signoff/full/timing

In run r40 the worst hold slack at FF is 4.0 ps, and 27 endpoints lie
under 5 ps, the same in both modes. In run r16 the worst was 3.5 ps,
with 61 endpoints under 5 ps.

.. list-table:: Hold endpoints at FF by class
   :header-rows: 1

   * - Class
     - Under 5 ps, run r40
     - Worst (ps), run r40
     - Under 5 ps, run r16
     - Worst (ps), run r16
   * - flop to SRAM input (estimate)
     - 0
     - 11.9
     - 37
     - 3.5
   * - flop to scan input
     - 27
     - 4.0
     - 23
     - 4.0
   * - flop to data input
     - 0
     - 7.0
     - 1
     - 4.3
   * - input port to flop
     - 0
     - 11.2
     - 0
     - 10.4

The SRAM view gives every SRAM input a flat hold time of 50 ps, and
that view is typical only, so the global-route stage delays every hold
path into an SRAM input pin that is under 25 ps at FF there. The margin
is 15 ps, 30% of the hold time, plus 10 ps because the global-route
estimate read these paths up to 11 ps slower than extraction in trial
run r18. In run r40 the worst SRAM input is write data bit 1 of
``u_capture.u_sample_b1_odd_m3`` at 11.9 ps, 6 SRAM inputs lie under
15 ps and none under 10 ps, where run r16 had 357 under 10 ps.

The endpoints left under 5 ps are scan shift paths between flops that
are neighbours on their chain, held at the ECO stage's 4 ps margin. The
worst runs from ``u_config.snapshot0[11]`` to the SI pin of
``u_updater.update_count[11]``. The worst path into a data input keeps
7.0 ps.

The input ports are delayed to 15 ps at FF in the global-route stage,
before detailed routing, and none falls under 5 ps after it. The lowest
is ``scan_in[6]`` at 11.2 ps, to ``u_capture.sample_read[0][1]``, in
both modes.

The tree against the plan
-------------------------

The first plan put the trunk on M6 and M7 under a non-default rule and
scheduled the SRAM clock pins about 30 ps ahead of the register mean. The
Gingham-EQ specification, section Clocking, describes the tree as built,
and this section compares the two.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - As built, run r40
   * - trunk
     - M6 and M7, non-default rule
     - about 65 um, mostly on M5 over the SRAM, rule ``CLOCK_2S``
   * - rest of the tree
     - balanced H-tree, clock gates at the leaves
     - binary inverter tree balanced by wire reach, clock gates and leaf
       buffers at the leaves, rule ``CLOCK_2S`` and M4 to M6 for inner
       levels, default rule and mostly M2 and M3 for leaf nets
   * - insertion at SS
     - 300 ps
     - 217.5 ps
   * - SRAM lead at SS
     - about 30 ps
     - 19.2 ps (estimate)
   * - hold buffers
     - 5% of cell area
     - 2.86% (estimate)

The tree as built is therefore a wire-balanced inverter tree of 11
levels from pin to flop, routed on M2 to M6. It has the planned rule but
not the planned trunk layers, and it meets the insertion and skew limits
at every corner without the planned SRAM lead. Although the flow gives
clock nets M4 to M7, the nets that reach the sinks run almost entirely on
M2 and M3, and no clock wire reaches M7.

Three-tap derivative
--------------------

Release 2.1's derivative ``gingham_eq_taps3`` (``TAPS`` = 3, with the
repaired phase detector) is built by the flow scripts of release 1.1 on
its own outline, so its tree has the same structure and the same rule.
Every figure in this section comes from run r39, its clock note and its
own clock checks, unless it names another run. Runs r36 and r40 built
the same final DEF and netlist, and r40's clock checks gave the same
figures. You can write the derivative's table with::

   make taps3-clock-note CLOCK_NOTE_RUN=r39

which runs the clock note on the derivative's final database and writes
``build/taps3/flow/reports/clock_note.txt``, with the corners and derates
given above. The two modes give the same figures at every corner.

Pin and trunk
~~~~~~~~~~~~~

The clock pin is at x = 128.508 um on M5, 12 nm west of the die's center
line, below the south-row SRAM ``u_capture.u_sample_b0_odd_m0``. The pin
buffer ``clktrunk`` is placed just north of that macro and its halo at
(128.52, 46.31) um, and the root ``clkroot`` beside it at about
(130.6, 49.0) um. The port's net jogs 0.5 um west on M4 at the pin and
then runs straight north on M5 over the macro, as the plan had it for
release 1.1, where the router took it round the macro. The port's net
has 46.3 um of wire, and the trunk, with the trunk buffer's net to the
root, has 50.4 um (48.0 um on M5, 2.0 um on M4 and 0.5 um on M3),
against 71.9 um in run r21 and 57.7 um in release 2.0 (run r31).

Insertion, skew and levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion delay in ps, run r39, both modes
   :header-rows: 1
   :widths: 10 34 10 10 10 10 16

   * - Corner
     - Sinks
     - Min
     - Mean
     - Max
     - Skew
     - Note
   * - SS
     - 6,421 flops
     - 188.4
     - 208.9
     - 221.2
     - 32.8
     -
   * - SS
     - 20 SRAM clock pins
     - 182.3
     - 188.1
     - 193.7
     - 11.4
     - estimate
   * - SS
     - together
     - 182.3
     - 208.8
     - 221.2
     - 38.9
     - estimate
   * - TT
     - flops
     - 148.9
     - 164.9
     - 175.6
     - 26.7
     -
   * - TT
     - SRAM clock pins
     - 144.3
     - 148.2
     - 153.2
     - 8.9
     - estimate
   * - TT
     - together
     - 144.3
     - 164.8
     - 175.6
     - 31.4
     - estimate
   * - FF
     - flops
     - 128.8
     - 142.2
     - 152.9
     - 24.1
     -
   * - FF
     - SRAM clock pins
     - 124.5
     - 127.8
     - 132.6
     - 8.1
     - estimate
   * - FF
     - together
     - 124.5
     - 142.1
     - 152.9
     - 28.3
     - estimate

The own clock checks read the same insertion and skew at SS and FF in
both modes, and passed. At SS the tree leaves 128.8 ps of the insertion limit
and 41.1 ps of the skew limit unused. The earliest SRAM clock pin again
arrives ahead of the earliest flop at every corner.

.. list-table:: SRAM clock pins ahead of the flop mean in ps, run r39 (estimates)
   :header-rows: 1

   * - Corner
     - Mean
     - Least
     - Most
   * - SS
     - 20.7
     - 15.2
     - 26.6
   * - TT
     - 16.7
     - 11.7
     - 20.6
   * - FF
     - 14.4
     - 9.6
     - 17.7

The 20 SRAM buffers are again BUFx16f_ASAP7_75t_SL two levels above the
leaves. The SRAM pins lie closer together than in run r21 (11.4 against
24.5 ps at SS), but their mean lead is still 20.7 ps against the 30 ps
planned.

.. list-table:: Worst late clock slew in ps, run r39
   :header-rows: 1

   * - Corner
     - Tree cells
     - Flop clock pins
     - SRAM clock pins (estimate)
   * - SS
     - 54.6
     - 54.7
     - 21.8
   * - TT
     - 47.8
     - 42.4
     - 16.7
   * - FF
     - 47.9
     - 37.4
     - 14.3

The sign-off judges the flop clock pins at TT against 60 ps. At SS the
worst pins are the output of the clock gate
``u_config.g_staging[35].u_gate.u_icg`` and the clock pin of
``u_config.g_staging[35].tap[9]``, which it clocks. At TT and FF the
worst pin of the tree is the input of ``clknode_0`` and the worst flop
clock pin that of ``u_filter.g_shadow[1].taps[29]``.

The tree keeps the 11 levels of release 1.1. The pin buffer and the root
are followed by six levels of INVx8_ASAP7_75t_SL (2 to 64 cells), the 20
SRAM buffers sit at level 8, 128 taps of INVx3 to INVx13 at level 9, and
188 clock gates (ICGx2 to ICGx8DC) and 157 leaf buffers (BUFx2 to
BUFx16f) at level 10 clock the 6,421 flops. The tree holds 433 buffers
and inverters and 188 clock gates.

Wire and rules
~~~~~~~~~~~~~~

.. list-table:: Routed clock wire in um by layer, run r39
   :header-rows: 1

   * - Layer
     - Trunk
     - Inner levels
     - Leaf nets
     - All
   * - M2
     - 0.0
     - 36.6
     - 3,856.6
     - 3,893.2
   * - M3
     - 0.5
     - 169.3
     - 4,223.1
     - 4,392.9
   * - M4
     - 2.0
     - 2,110.9
     - 475.7
     - 2,588.5
   * - M5
     - 48.0
     - 1,861.5
     - 6.1
     - 1,915.7
   * - M6
     - 0.0
     - 111.1
     - 1.9
     - 113.0
   * - M7
     - 0.0
     - 2.9
     - 0.0
     - 2.9
   * - All
     - 50.4
     - 4,292.3
     - 8,563.4
     - 12,906.2
   * - Nets
     - 2
     - 255
     - 365
     - 622

.. list-table:: Clock net wires in um by routing rule, run r39
   :header-rows: 1

   * - Layer
     - CLOCK_2S
     - Default
     - All
   * - M2
     - 36.6
     - 3,856.6
     - 3,893.2
   * - M3
     - 169.8
     - 4,223.1
     - 4,392.9
   * - M4
     - 2,112.8
     - 475.7
     - 2,588.5
   * - M5
     - 1,909.5
     - 6.1
     - 1,915.7
   * - M6
     - 111.1
     - 1.9
     - 113.0
   * - M7
     - 2.9
     - 0.0
     - 2.9
   * - All
     - 4,342.8
     - 8,563.4
     - 12,906.2
   * - Nets
     - 257
     - 365
     - 622

The 257 nets above the leaves (2 trunk and 255 inner) carry ``CLOCK_2S``,
and the 365 leaf nets keep the default rule. As in release 2.0 and unlike
run r21, a little inner clock wire lies on M7. The project's spacing
check (``make taps3-checks``) passes on run r39's final database, with
256 of the 257 nets on the rule having wire on M4 to M7.

Hold buffers and hold slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Hold buffers against 8,956.8 um2 of standard cells, run r39
   :header-rows: 1

   * - Hold buffers
     - Count
     - Area (um2)
     - Share
   * - ``hold`` and a number, every stage
     - 1,502
     - 109.5
     - 1.22%
   * - ``hold_port_*``, global route
     - 86
     - 6.3
     - 0.07%
   * - ``hold_sram_*``, global route (estimate)
     - 1,545
     - 112.6
     - 1.26%
   * - ``hold_eco_*``, ECO stage
     - 0
     - 0.0
     - 0.00%
   * - on register and port paths
     - 1,504
     - 109.6
     - 1.22%
   * - in front of an SRAM input (estimate)
     - 1,629
     - 118.8
     - 1.33%
   * - all (estimate)
     - 3,133
     - 228.4
     - 2.55%

In run r39 the worst hold slack at FF is 4.0 ps, on a scan shift path
from ``u_capture.error_read[35]`` to the SI pin of
``u_updater.product_low[2][9]``, and 19 endpoints lie under 5 ps in both
modes, 18 of them scan inputs and one a data input at 4.8 ps. The worst
SRAM input keeps 13.8 ps (estimate), write data bit 8 of
``u_capture.u_sample_b1_odd_m3``, and 4 SRAM inputs lie under the 15 ps
margin that the global-route stage aims for. The lowest input port is
``scan_in[6]`` at 5.0 ps, to the first flop of chain 6.

Against release 1.1 (run r21), the derivative clocks 6,421 flops in place
of 5,403 through 188 clock gates in place of 146, on 12,906.2 um of clock
wire in place of 11,872.9 um. Its insertion at SS is 221.2 ps against
231.0 ps and its skew over flops and SRAMs 38.9 ps against 44.6 ps, and
its hold buffers take 2.55% of the standard-cell area against 3.13%.

Against release 2.0 (run r31), the tree has 188 clock gates in place of
205 and 157 leaf buffers in place of 160, and 12,906.2 um of clock wire
in place of 14,456.0 um. Insertion at SS falls from 222.8 ps to 221.2 ps
and the skew over flops and SRAMs from 41.9 ps to 38.9 ps, while the
SRAM lead at SS grows from 18.6 ps to 20.7 ps. The hold buffers take
2.55% in place of 2.82%, and the worst SRAM input keeps 13.8 ps in place
of 11.4 ps (estimates).
