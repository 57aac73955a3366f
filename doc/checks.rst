Project checks
==============

The sign-off command judges function, timing, layout and the decks, but
it does not trace scan chains, look for unknown values after reset, or
hold the clock tree and the cell mix to the specification's targets.
The scripts in ``checks/`` cover those items. Each one prints its
progress and its figures, and exits non-zero on a miss or when it cannot
run. Each one is also run once on a faulty input, where it must fail.

Running the checks
------------------

``make checks`` runs every check that applies to the databases present
in ``build/flow``, and ends with a list of what it ran and what it could
not run. A check that is asked for by name runs even when its input is
missing, and then fails. Make stops at the first failed check unless you
give ``-k``, with which every report is written. The reports are written
to ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Input
     - Report
   * - ``checks-scan-place``
     - ``3_3_place.odb``, written out as a netlist
     - ``scan_place.txt``
   * - ``checks-scan-final``
     - ``6_final.v`` against ``6_final.odb``
     - ``scan_final.txt``
   * - ``checks-reset-rtl``
     - the files in ``design.json``
     - ``reset_rtl.txt``
   * - ``checks-reset-synth``, ``-place``, ``-final``
     - ``1_synth.v``, the placed netlist, ``6_final.v``
     - ``reset_synth.txt`` and so on
   * - ``checks-clock-slow-func``, ``-slow-shift``, ``-fast-func``,
       ``-fast-shift``
     - ``6_final.odb``, else ``4_1_cts.odb``
     - ``clock_slow-func.txt`` and so on
   * - ``checks-cells-place``, ``-cts``, ``-final``
     - ``3_3_place.odb``, ``4_1_cts.odb``, ``6_final.odb``
     - ``cells_place.txt`` and so on
   * - ``checks-clock-spacing``
     - ``6_final.odb``
     - ``clock_spacing.txt``
   * - ``checks-floorplan-final``
     - ``6_final.odb``
     - ``floorplan_final.txt``
   * - ``checks-shift-endpoints``
     - ``6_final.odb``, else ``4_1_cts.odb``, with ``shift.sdc``
     - ``shift_endpoints.txt``

``make checks-fails`` runs each check on its faulty input and fails if
the check passes it or fails for another reason. It needs the placed
and final databases and takes about six minutes, most of it in the two scan
simulations. A check prints lines that begin with ``FIGURE`` for the
figures that the README and the run records quote.

Release 1.2 and the three-tap derivative run the same checks on their
own builds. ``make freq-checks`` and ``make freq-checks-fails`` write to
``build/freq/checks``, and ``make taps3-checks`` and
``make taps3-checks-fails`` to ``build/taps3/checks``. The derivative's
faulty inputs also include its placement at release 1.1's outline
(``make taps3-outline-fails``), which the floorplan check must reject.

Scan shift
----------

The block has 8 scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
The check first traces each chain in the database, from its scan input
through buffers and inverters to the ``SI`` pin of each flop in turn,
and records the order and the number of inversions. Every flop of an
ASAP7 scan chain is an ``SDFH`` cell with only a ``QN`` output, so each
flop inverts, and a chain of odd length gives an inverted ``scan_out``.
The trace fails if a chain branches, loops, ends at the wrong port or
misses a flop.

It then simulates the netlist in Icarus with ``scan_en`` at 1 and a
10 ns clock, and shifts a random pattern through all chains at once for
twice the longest chain and a margin. The check finds the shift length
and inversion at which each ``scan_out`` repeats its ``scan_in``, and
compares them with the trace. For 16 cycles after the longest chain is
full, it also reads the ``QN`` output of every flop by name and compares
it with the bit that the traced order puts there. The output stream
alone would not show two flops that have changed places.

Cell models come from the Liberty files that the flow maps to, read by
Yosys. Liberty gives no function for the clock gate, so
``checks/icg_model.v`` models ``ICGx1_ASAP7_75t_R`` as a latch and an
AND, and every other ICG cell of the Liberty files gets a copy of that
model, because the clock-tree stage resizes and copies the gates. The SRAM models are the kit's, copied without their specify blocks,
which Icarus cannot parse. The simulation has no delays.

The faulty inputs are the placed netlist with the ``SI`` pin of one flop
in the middle of chain 3 tied low, and the placed netlist with two flops
of chain 2 exchanged by name.

Not covered: capture, timing of the shift path (the sign-off timing in
shift mode covers it), and stuck-at fault coverage.

Reset
-----

``checks/reset_tb.sv`` drives every input, ``rst_n`` included, unknown
for 8 cycles and random for 8, so the state is unknown, and then holds
``rst_n`` low for exactly the minimum of 4 cycles with the other inputs
still unknown. ``scan_en`` is held at 0 throughout. From the edge after
the first reset edge to the end of the run, ``cfg_in_ready``,
``cfg_out_valid`` and ``out_valid`` must be known in every cycle, and
``cfg_out_last`` in every cycle in which ``cfg_out_valid`` is high.

After reset the inputs are known. Samples arrive with a random
``in_valid`` while ``cfg_out_ready`` is low, then one READ_STATUS request
is sent, and its response is taken 8 cycles later. The check also
requires that ``out_valid`` rose and that the response had 4 words, so
that both ports were exercised. An assertion of the RTL that fires after
reset fails the check. Those that fire before reset, from the unknown
state, are counted and not judged.

The RTL runs with the kit's SRAM and clock gate models. A netlist runs
with the models of the scan check. The faulty input is a copy of the RTL
in ``build/checks/bad/rtl`` in which the register behind
``cfg_out_valid`` has no reset.

Not covered: data outputs, which are not reset, longer runs, and resets
in mid-traffic, which the testbench covers. Its run reset_start starts the
RTL from a random register and memory state (``+verilator+rand+reset+2``
in the bench settings of ``design.json``), applies three resets of the
minimum length in mid-traffic with a sample and a request word in the first
cycle after each, and compares the ports with the model's vectors from the
first reset on. The run fails if the data ports start at zero, because a
zero start hides a missing reset term. Note that Verilator fills all words
of one SRAM model with the same random value.

Clock tree
----------

The check reads the database with the libraries of one corner (slow SS
or fast FF, the SRAMs with their typical view at both) and the SDC of
one mode, with propagated clocks. It walks the tree from ``clk`` through
buffers, inverters and clock gates to the flop and SRAM clock pins, and
fails if a flop or an SRAM is not reached, if the clock reaches any
other pin, or if the tree holds no buffer, as on the placed database.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Definition
     - Limit
   * - Insertion delay
     - Late rising arrival at each flop and SRAM clock pin, less the
       arrival at ``clk``, with the SDC's derates
     - 350 ps
   * - Skew
     - Spread of the insertion delay over flops and SRAM clock pins
       together
     - 80 ps
   * - Clock slew
     - Late slew at every pin of the tree, sinks included
     - the SDC's ``set_max_transition -clock_path``, if set

The report gives insertion and skew for flops, for SRAM clock pins and
for both together, at each corner and in each mode. Note that
``report_clock_skew`` gives a larger figure, because it sets an early
arrival under the SDC's derate against a late one. The constraints set
no ``-clock_path`` slew limit at present, so the worst clock slew is
reported and not judged.

A routed database is extracted with the platform's RC rules. A
database from the tree stage is estimated from placement, with clock
wires taken as M5.

In shift mode the check reads the SDC as it stands. The SDC holds the
``SE`` pins of the scan flops at 1 and leaves the clock gates' ``SE``
pins free, because OpenSTA passes no rising edge through a clock gate
whose ``SE`` is held at 1. The tree and its delays are the same in both
modes.

Not covered: the early arrival and clock reconvergence pessimism, which
the sign-off timing judges through setup and hold.

Shift-mode endpoints
--------------------

``checks/shift_endpoints.tcl`` reads the database with the slow
libraries and the shift-mode SDC, and asks the timer for the setup and
the hold slack at the ``SI`` pin of every scan flop. It fails when any of
them is unconstrained. It also counts the flops that a clock gate drives
straight. The faulty input is a copy of ``shift.sdc`` that holds the
``scan_en`` port at 1, which stops the clock at every gate. The check
must reject it.

Not covered: the slack values, which the sign-off timing judges.

Cell mix
--------

The check counts the standard cells in the database, leaving out taps,
fillers, decaps and macros.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Definition
     - Limit
   * - Hold buffers
     - Area of the cells named ``hold`` and a number, as
       ``repair_timing -hold`` names its buffers, or ``hold_eco_*``,
       ``hold_port_*`` and ``hold_sram_*``, as the ECO stage and the port
       and SRAM steps of global route name theirs, over the standard-cell
       area
     - under 10%
   * - SLVT
     - SLVT cells (suffix ``_SL``) over all standard cells, by count
     - 32%
   * - Utilization
     - Standard cells, taps and macros over the core area
     - reported only

Buffers that setup repair or the tree builder insert are not counted as
hold buffers. The faulty
input is a copy of the placed database in which every cell is moved to
its SLVT twin and 12% of the standard-cell area is renamed as hold
buffers.

Clock spacing
-------------

The clock nets above the leaves carry the non-default rule ``CLOCK_2S``,
which doubles their spacing on M4 to M7. The sign-off's routing check
holds nets with a non-default rule to the LEF's spacing, not to the
rule's, so ``clock_spacing.py`` checks the rule itself on the final
database. It takes every routed wire and via of every net, and every
special wire and macro pin, on M4 to M7, and fails when a shape of
another net lies closer to a shape of a net on the rule than the rule's
spacing on that layer. Shapes that run side by side are measured across
the run, and shapes that only face each other corner to corner are held
to the layer's default spacing. Standard cells have no pins on those
layers, and the SRAMs' obstructions are not compared.

The faulty input is a copy of the final database in which the rule asks
1.5 times its spacing, which its wires were not routed to.

Floorplan
---------

``flow/check_floorplan.py`` holds a database to the floorplan. It checks
the core's utilization band and outline, the macro rows, their
orientation and the pin channels, the macros' keep-outs and what the
channels hold, the pins' sides and layers with the clock pin's track, the
scan chains' lengths and the routing layers. ``make flow-check`` runs it
on the placed database and ``checks-floorplan-final`` on the final one.
Fillers and taps fill every row of the final database, right up to the
macros and across the channels, so the keep-out section leaves out
fillers, taps and decap cells. A channel may hold buffers and inverters.

The faulty inputs are copies of the final database with one logic cell
moved onto the north edge of a south-row macro, inside its keep-out, with
a macro flipped, and with the clock pin moved onto an M5 strap.

Timing models
-------------

``make model-check`` compares the Liberty models that ``make handoff``
writes with flat timing of the routed block, at SS, FF and TT. For every
input it compares setup and hold, and for every output the late and the
early clock-to-output, each for a rising and a falling edge, with the
same SPEF, the same port slews and loads and the SDC's derates on both
sides. An arc that differs by more than 3 ps fails. A correct model came
within 1.4 ps in run r13, 1.5 ps in run r15 and 1.2 ps at each of the
three corners in run r21 and in release run r33, and 1.3 ps for the
derivative in run r33 (``make taps3-model-check``), the difference lying
in the output arcs, where the model treats the output net as a lumped load. The
tolerance is about twice that and below the ECO stage's hold margin of
4 ps. Reports go to ``build/checks/model``, with every arc in
``arcs.txt``.

``make model-check-fails`` scales the late rising clock-to-output table
of ``out_data[5]`` in a copy of the SS model by 5%, which moves that arc
by about 19 ps, and the check must fail on it.

