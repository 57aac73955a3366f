# Gingham-EQ

Gingham-EQ is the widely linear dual-polarization equalizer with joint carrier-frequency recovery of a coherent inter-satellite optical modem. It takes one DP-16QAM symbol per clock at 1.0 GHz (two T/2 samples of the rails XI, XQ, YI and YQ), removes the carrier phase with a second-order decision-directed loop, filters the derotated samples with a real 4x4 matrix per tap position (`TAPS` = 2), and returns soft symbols. A time-shared updater adapts the taps by block LMS from samples and errors held in 20 SRAM macros. The block is built flat in ASAP7 with the top module `gingham_eq`, in a die of 244.08 x 124.20 um.

![Routed block of release 1.2 with the ECO's 65 cells ringed in black near the north edge, run r23](runs/r23_route.png)

Release 2.0 adds `gingham_eq_taps3`, a derivative at the plan's filter length of three taps, beside the released block. Its first part is done: the derivative is synthesized (61,087 cells), its outline is derived (die 257.04 x 130.68 um, 33,590.0 um2), and it is routed to GDS. Run r28, its first routed sign-off, passed every check but the missing record row, and the own floorplan check failed on two gates in a pin channel. Run r31 (commit 4ae4896) moved those gates out in the clock-tree stage, and its whole sign-off ended in **SIGNOFF PASS** with every own check passing. The derivative is not released: its die-area goal is not yet in its limits, and its release follows. Release 1.2.1 stays the signed-off release, and make rebuilds its layout byte for byte.

Release 1.2.1 is run r26, commit 7a4993f. It keeps release 1.2's layout byte for byte and adds testbench cases and proofs, so that every surviving mutant of the sign-off's draws with seeds 0 to 6 is caught or proved to change no port, but one long counter bit. One `make signoff` from a clean checkout with `build/` empty ended in **SIGNOFF PASS** for both configurations, and `signoff run --release` passed on both. The record is `runs/r24_r26_release.rst`.

Release 1.2 is run r23, commit 6cb775b. It adds the WRITE_FREQ message, which loads the carrier loop's frequency estimate, as a functional ECO on the routed release 1.1 database. The RTL, bench and model changes are patches in `eco/freq_load/` that make applies to a copy, and the frozen files of release 1.1 are unchanged. One `make signoff` from a clean checkout, with `build/` empty, built release 1.1 and the ECO to GDS, ran the whole sign-off of each configuration, their own checks, hand-off views and model checks, and ended in **SIGNOFF PASS** by its own verdict for both. `signoff run signoff/gingham_eq_freq.toml --release` then passed on the same build with nothing open. The record `runs/r23_release.rst` compares release 1.2 with release 1.1 (run r21, commit bd27aa3).

## Targets and results

Every figure below is from run r26, release 1.2.1 (commit 7a4993f), unless the row names another run. Its layout is run r23's, and its sign-off figures for the ECO equal r23's. The ECO leaves release 1.1's figures unchanged wherever the table gives one value. Release 1.1's RTL is frozen at commit 776def5.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 symbol per clock | 1.0 | bench workload, r26 |
| Tap update interval | 1024 x `TAPS` clocks | 2,048 at `TAPS` = 2 | bench workload, r26 |
| Carrier loop latency | at most 12 cycles | 10 | bench phase_step, r26 |
| Frequency load | a coarse estimate is loaded | +380 MHz and -340 MHz locked with a 200 Hz/us ramp from estimates 1 MHz off | bench offset_ramp, r26 |
| Estimate accuracy at the reset gains | none | 0.25 MHz (model test) | `make freq-pull-in`, r26 |
| Setup at SS, 1.0 GHz with OCV | 0 ps | +5.0 ps (touched endpoints at least +16.5 ps) | sign-off slack, r26 |
| Hold at FF | 0 ps | +4.0 ps (touched endpoints at least +17.4 ps, SRAM inputs at least +14.6 ps, input ports at least +11.9 ps) | sign-off slack, r26 |
| Data slew and capacitance | Liberty and SDC | no miss | sign-off electrical, r26 |
| Insertion delay | at most 350 ps | 231.0 ps at SS, 158.2 ps at FF | own clock check, r26 |
| Skew, flops and SRAM clock pins | at most 80 ps | 44.6 ps at SS, 33.7 ps at FF | own clock check, r26 |
| Port skew, clock slew at TT | 50 ps, 60 ps | 19.5 ps, 44.6 ps | sign-off clocks, r26 |
| Clock pin | center of the south edge | x = 122.028 um, 12 nm from the center | floorplan check, r26 |
| Clock nets above the leaves | spaced rule | 257 nets on `CLOCK_2S`, double spacing on M4 to M7 | own clock spacing check, r26 |
| Hold buffers | under 10% of cell area | 3.13% (the ECO added none) | own cell check, r26 |
| SLVT share | at most 32% of cells | 14.0% | own cell check, r26 |
| ECO change | twice the plan's estimate of about 45 gates and a flop | 65 cells added, 0 removed, 0 moved, 172 nets rerouted | sign-off frozen and goals, r26 |
| Static IR drop | at most 3% per rail | 1.43% VDD, 1.83% VSS | sign-off ir, r26 |
| DRC | no marker | none in 177 of the 325 windows over seven draws, including the 6 windows that hold the ECO's cells | sign-off drc and `make freq-drc-draws`, r22 (same layout as r23) |
| RTL proof and equivalence | every register | pass against the patched RTL and its netlist | sign-off rtl and equiv, r26 |
| Die area | at most 30,315 um2 | 30,314.7 um2 | sign-off goals, r26 |
| Standard cells | about 50,000 | 51,020 synthesized, 57,038 routed | r26 |
| Line and branch coverage | 90% | 100% and 100% on both configurations (run r23: 99.6% and 99.7% on release 1.1) | sign-off coverage, r26 |
| Testbench | twelve runs under 40 s together | 122,116 cycles in 0.88 s of simulation; 18 s for the bench check with its build | sign-off bench, r26; CI |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 20 of 20 on both configurations; with seeds 1 to 6 every survivor is caught or proved but `update_count` bit 18 | sign-off mutants, r26; `make mutant-draws`, `make proofs` |
| Timing models against flat timing | within 3 ps | 1.2 ps at SS, FF and TT | own model check, r26 |

The derivative's figures are from runs r27 (synthesis and placement, commit d19d5ab) and r31 (clock tree to GDS and sign-off, commit 4ae4896), with its RTL at commit d19d5ab. Its limits are release 1.1's with `cells` = 140,000 and `TAPS` = 3, and no die-area goal yet.

| Target | Limit | Derivative | Source |
|---|---|---|---|
| Throughput, update interval, loop latency | 1 symbol per clock, 1024 x `TAPS`, at most 12 | 1.0, 3,072 at `TAPS` = 3, 10 | sign-off bench, r31 |
| Setup at SS, hold at FF | 0 ps | +5.2 ps, +4.0 ps | sign-off slack, r31 |
| Insertion delay, skew at SS | 350 ps, 80 ps | 222.8 ps, 41.9 ps | own clock check, r31 |
| Hold buffers, SLVT | under 10%, at most 32% | 2.82%, 19.76% | own cell check, r31 |
| Static IR drop | at most 3% per rail | 1.37% VDD, 1.83% VSS | sign-off ir, r31 |
| DRC | no marker | none in 184 of the 364 windows over five draws | sign-off drc and `make drc-draws`, r31 |
| Die area | no goal yet | 33,590.0 um2 (257.04 x 130.68 um) | sign-off figures, r31 |
| Standard cells | at most 140,000 | 61,067 synthesized, 66,210 routed | r27, r31 |
| Floorplan, pin channels | only buffers and inverters in the channels | passed | own floorplan check, r31 |
| Testbench | twelve runs under 40 s | 138,711 cycles, 0 mismatches | sign-off bench, r31 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 29 of 30 and 20 of 20 | sign-off, r31 |

Runs r01 to r32 are recorded in `runs/`; from run r13 on, each record also gives the worst setup path at SS and the worst hold path at FF.

## What you need

The tools are those installed on the project's machines: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, a Python with the klayout module named by `PYTHON_EXE`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

## How to build and test

| Command | What it does |
|---|---|
| `make vectors` | Regenerates `tests/cases/` from the reference model (`python3 -m model.scenarios`). |
| `make bench` | Runs the twelve testbench runs on the RTL under `signoff run --only lock,design,bench`. |
| `make mutants`, `make coverage` | Runs the sign-off mutant and coverage checks. |
| `make mutant-draws` | Runs the sign-off's mutant check with seeds 1 to 6 on release 1.1 and on the ECO's configuration, each into its own folder (`build/signoff/mutants_seedN`, `build/signoff/freq_mutants_seedN`). |
| `make proofs`, `make proofs-fails` | Runs the SymbiYosys proofs that the surviving mutants change no port, and their variants, each of which must end in a counterexample (`tests/proofs/`, and the specification's section Verification). |
| `make flow` | Runs synthesis, floorplan, pins, macros, taps, power grid, scan swap, placement, stitching and detailed placement into `build/flow/`. Each stage reruns only when the content of its inputs changes. |
| `make flow-check` | Holds the placed database to the floorplan and scan targets. |
| `make early` | Runs `signoff run --early` on the placed database. |
| `make flow-backend` | Builds the clock tree, routes, runs the ECO stage and the V1 cut stage, fills and writes `build/flow/6_final.odb`, the netlist and the GDS. It first checks that `PYTHON_EXE` names a Python with the klayout module. |
| `make checks` | Runs the own checks: scan shift, four-state reset, insertion and skew, hold-buffer and SLVT shares, the clock nets' spacing, and the floorplan check on the final database (`doc/checks.rst`). |
| `make handoff` | Writes the hand-off views of the routed block into `build/flow/handoff` (below). |
| `make model-check` | Compares the Liberty models with flat timing of the routed block at SS, FF and TT. |
| `make clock-note` | Writes the clock figures of the clock note to `build/flow/reports/clock_note.txt`. |
| `make freq-source`, `make freq-synth` | Copies `rtl/`, `tb/` and `model/` to `build/freq/src`, applies the patches of `eco/freq_load/`, generates the copy's vectors with the patched model, and synthesizes the patched RTL with the frozen script into the ECO's reference netlist `build/freq/flow/1_synth.v`. |
| `make freq-backend` | Runs the ECO stage (`eco/freq_load/eco.tcl`) on `build/flow/6_final.odb`, then the frozen V1 cut, final and GDS stages, all in `build/freq/flow`, and draws the routed picture with the ECO's cells ringed. |
| `make freq-bench`, `make freq-early` | Runs the ECO configuration's bench on the patched copy, and `--early` on its reference netlist. |
| `make freq-checks`, `make freq-handoff`, `make freq-model-check`, `make freq-clock-note` | The own checks, the hand-off views, the model check and the clock note of the ECO's build, in `build/freq/`. |
| `make freq-pull-in` | The model test: a +380 MHz or -340 MHz offset does not lock from a zero estimate and locks from a loaded one. It prints how accurate the estimate must be at the reset gains. |
| `make freq-drc-draws` | Runs the ECO configuration's DRC check with seeds 1 to 6 and lists which windows hold the ECO's cells and which draws judged them. |
| `make taps3-source`, `make taps3-bench` | Copies `rtl/`, `tb/` and `model/` to `build/taps3/src`, applies the patches of `eco/freq_load/` and of `taps3/`, which set `TAPS` to 3, generates the copy's vectors with its model, and runs the derivative's bench into `build/signoff/taps3_bench`. |
| `make taps3-place`, `make taps3-flow-ci`, `make taps3-early` | Synthesizes and places the derivative with the release 1.1 scripts at its own outline into `build/taps3/flow`, holds the placed database to the floorplan and scan targets, and runs `--early` on its synthesized netlist. |
| `make taps3-regions` | Compares the placed density of the west region and of the band between the macro rows with release 1.1's. |
| `make taps3-backend`, `make taps3-checks` | Builds the derivative's clock tree, routing, ECO and V1 cut stages, fill and GDS, and runs the own checks on its build into `build/taps3/checks`. |
| `make taps3-clock-note` | Writes the derivative's clock figures, SRAM lead included, to `build/taps3/flow/reports/clock_note.txt`. |
| `make taps3-mutants`, `make taps3-coverage` | Runs the sign-off's mutant and coverage checks on the derivative. |
| `make taps3-signoff` | Builds the derivative to GDS and runs its whole sign-off into `build/signoff/taps3_full` and its own checks with their faulty inputs. |
| `make signoff` | Builds release 1.1, the ECO and the derivative to GDS, and runs each one's whole sign-off, own checks with their faulty inputs, and, for release 1.1 and the ECO, the hand-off views and model check, the survivor proofs and their variants, and the ECO's model test. The derivative runs beside release 1.1, and the ECO waits for release 1.1's routed database. Release 1.1 and the ECO alone took 109 minutes at 8 threads in run r23 and peak at about 13 GB, in the ECO stages. |
| `make same-layout` | Compares the final DEF, netlist and GDS of two flow folders (`LAYOUT_A`, `LAYOUT_B`). |
| `make drc-draws` | Runs the sign-off's DRC check with four further seeds on a routed build, each into its own folder, and counts the windows that they and `make signoff`'s draw covered together. |
| `bash .ci/run` | Runs what CI runs: `make flow-ci` in the background, and beside it the vectors, the benches of release 1.1, the ECO and the derivative, mutants, coverage, the proofs and their variants, `make freq-early` and `make taps3-early`. |

`build/` may be a link to a folder elsewhere; a clean checkout builds it from nothing.

## Hand-off views

`make handoff` (also run by `make signoff`) writes these from `build/flow/6_final.odb` into `build/flow/handoff`, and `make freq-handoff` writes release 1.2's views under the same names into `build/freq/flow/handoff`. Nothing built is committed. The integration notes (`doc/integration.rst`) and the clock note (`doc/clock_note.rst`) describe how to use them.

| File | View |
|---|---|
| `gingham_eq.gds` | Layout, as the sign-off reads it |
| `gingham_eq.lef` | Abstract: outline, signal pins, VDD and VSS on M9, obstructions on M1 to M8 |
| `gingham_eq_SS.lib`, `gingham_eq_SS_min.lib` | Timing model at SS, late and early arcs, functional mode |
| `gingham_eq_FF.lib`, `gingham_eq_FF_min.lib` | Timing model at FF, for hold |
| `gingham_eq_TT.lib`, `gingham_eq_TT_min.lib` | Timing model at TT |
| `gingham_eq.v`, `gingham_eq.pg.v` | Final netlist without physical-only cells, and with every cell and its supplies |
| `gingham_eq_SS.spef`, `gingham_eq_FF.spef`, `gingham_eq_TT.spef` | Parasitics at each corner (one extraction, since the kit has one set of rules) |
| `gingham_eq_func.sdc`, `gingham_eq_shift.sdc` | Constraints of each mode, written by the tool so that they source nothing |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the SRAMs and clock gates sit behind wrappers. |
| `model/` | The bit-exact reference model, the channel and the scenario generator. |
| `tb/` | The self-checking testbench. |
| `tests/cases/` | Vectors generated by `make vectors`. |
| `tests/proofs/` | The proofs that the surviving mutants change no port, with their make rules. |
| `constraints/` | One SDC per mode, `func` and `shift`. |
| `flow/` | The OpenROAD and Yosys stages, the floorplan check, the hand-off views and the scripts that write the run records' excerpts. |
| `checks/` | The own checks and their faulty inputs. |
| `eco/freq_load/` | Release 1.2: the patches to the RTL, bench and model, the ECO stage, its make rules and the scripts of its own checks. |
| `taps3/` | Release 2.0's derivative at `TAPS` = 3: its patches to the top and the model, and its make rules. |
| `signoff/` | The sign-off configurations of release 1.1 (`gingham_eq.toml`), of the ECO (`gingham_eq_freq.toml`) and of the derivative (`gingham_eq_taps3.toml`), and the specification's limits. |
| `doc/` | The specification, the interface specification, the design review, the checks, the clock note and the integration notes. |
| `runs/` | The run table and a record of each run that decided something. |

## Status

Release 1.2.1 is signed off: run r26 (commit 7a4993f) ended in SIGNOFF PASS for both configurations by the verdict of its own `make signoff`, with the own checks, the survivor proofs, the hand-off views, the model checks and the ECO's model test passing, and `signoff run --release` passed on its build for both configurations with nothing open. Its layout is release 1.2's: the final DEF and netlist of release 1.1 and of the ECO equal those of run r25, a clean rebuild of release 1.2's commit 6cb775b, byte for byte, and so does the GDS apart from its header dates. Release 1.2 is run r23 at commit 6cb775b, release 1.1 run r21 at commit bd27aa3, and release 1.0 run r16 at commit 69ad37b.

Closed in release 2.0, first part (the derivative `gingham_eq_taps3`):
- The derivative's source is a patched copy (`make taps3-source`): the WRITE_FREQ patches, then `taps3/top.patch`, which sets `TAPS` to 3 in the top and the model, and `taps3/model.patch`. Every scenario's corners are derived again at `TAPS` = 3 and printed by the generator: the mixed-polarization update wait, its overflow nudge (-71 on the YQ tap at 3), the first-commit and spacing checks, and the freeze-and-gains load check. All twelve runs pass on the derivative's RTL with every port compared in every cycle, and the `TAPS` = 2 vectors are unchanged (review case R14).
- The sign-off's mutant check with seed 0 catches 29 of 30 and 20 of 20 on the derivative. The survivor is release 1.1's capture-gate reset term, which the proof `capture_gate` answers on the same unit. Coverage is 100% of lines and branches.
- The outline follows the rule of release 1.0 from the derivative's 7,935.1 um2 of synthesized cells: core 252.720 x 126.360 um, die 257.040 x 130.680 um (specification, section Three-tap derivative). The floorplan check holds the derivative to it and rejects it at release 1.1's outline. The west region's and the band's placed densities (47.7% and 37.1%) stay close to release 1.1's (48.0% and 37.7%).
- Placed timing was -38.9 ps, within the stage's 50 ps, on release 1.1's read-data select path. The filter's final add of three partials had +47.3 ps, so no register was added and the port latency stays *k* + 10 (review case R15).
- The derivative is routed to GDS with release 1.1's scripts (run r28), and its sign-off passed every check but the missing record row, which run r29 wrote. The clock port's net runs straight north on M5 over the south SRAM there, where release 1.1's goes round it.
- The clock-tree stage takes gates other than buffers and inverters back out of the pin channels, where its last legalization could slide them one row in (two AO222x2 gates in r28). Run r31 rebuilt the derivative from that stage, and its sign-off ended in SIGNOFF PASS with every own check passing, setup +5.2 ps at SS and hold +4.0 ps at FF.
- Release 1.1 and release 1.2 rebuilt from commit d19d5ab (run r30), and again from the clock tree with the changed clock-tree stage of commit 4ae4896 (run r32), give final DEFs and netlists equal byte for byte to run r26's build of commit 7a4993f, and GDS files equal apart from header dates (`make same-layout`).
- CI runs the derivative's bench and `--early` on its synthesized netlist, and runs the released block's flow through placement beside the other steps (review case R16). It passed on clean clones in 635 s to 825 s, the longer times while layout runs or checks shared the machine (records of runs r28 and r31).

Open in release 2.0:
- The derivative's die-area goal is not yet in its limits, so its SIGNOFF PASS holds no bound on the outline. Its hand-off views and timing models were not built.
- The SRAM clock pins lead the flop mean by 18.6 ps at SS in the derivative, against 30 ps planned. A trial tree with the SRAM buffers four levels above the leaves raised the skew to 107.8 ps and was dropped.
- The derivative's mutants were drawn with seed 0 only. The overflow-bit mutant was not drawn; a copy made by hand fails mixed_polarization at `TAPS` = 3.
- `make signoff` in its form with three configurations was not run end to end. Its parts were run on their own: release 1.1 and 1.2 to GDS (runs r30 and r32), and the derivative's build, sign-off and own checks (runs r28 and r31).
- Five DRC draws on the derivative covered 184 of its 364 windows (50.5% of the die) with no marker. The other windows are unchecked.
- In release 1.1 the clock port's net still goes round the south SRAM. The derivative's layout avoided it without a change of script, so no change was made for release 1.1.

Closed in release 1.2.1:
- Every survivor of the sign-off's mutant check with seeds 0 to 6 on both configurations, but one, is caught by a testbench run or has a decided proof that it changes no port (specification, section Verification). New cases inside existing runs catch five of them: full-scale corner symbols that saturate the rotator both ways and an update sum that overflows in bit 12 alone (mixed_polarization), a preload in the clock after a walk's last read (preload_commit), and packets with a bad count and the right length (malformed_packets). A fifth case, `freq` clamped at both ends with `ki` = 31 (low_bandwidth), brings release 1.1's line and branch coverage from 99.6% and 99.7% in run r23 to 100%. No case was removed or shortened, and the ECO's patches carry the new cases.
- `make proofs` runs 22 SymbiYosys proofs by k-induction for the other survivors, among them the capture gate's reset term that releases 1.0 to 1.2 listed, and `make proofs-fails` 20 variants, each of which ends in a counterexample. Both run in `make signoff` and in CI.
- The floorplan check judges its keep-out section on final databases too, with fillers, taps and decaps left out, and rejects a final database with a cell moved into a keep-out.
- The comments of the pin and clock-tree stage scripts now say that the clock's net goes round the south SRAM, and the rebuilt layout is unchanged.
- The interface specification and the specification gave the first commit after reset at *f* + 4112 and a commit every 3,072 clocks, the figures of `TAPS` = 3. At `TAPS` = 2 they are *f* + 3088 and 2,048 clocks, as the model gives.

Closed in release 1.2:
- WRITE_FREQ (opcode 0x03, one data word, no response) in the interface specification, with its edges and the outcome of each meeting, the acquisition sequence in the specification, and review cases R11 to R13.
- The patches in `eco/freq_load/`. `git diff bd27aa3` of `rtl/`, `tb/`, `model/`, `tests/cases/` and the flow stage scripts is empty, so make still rebuilds release 1.1 exactly.
- The bench keeps its twelve runs. offset_ramp loads estimates 1 MHz off offsets of +380 MHz and -340 MHz with the loop frozen, releases it and locks, freeze_gains covers a load at the loop's update edge, a load while the loop runs, a READ_OFFSET right after a load and both saturation limits, malformed_packets counts 0 and 2, a truncated and an overlong packet, and reset_traffic a reset inside the packet and a load at the first edge after reset. Every port is compared with the model in every cycle. Mutants (29 of 30, and 20 of 20 in control logic) and coverage (100% of lines and branches) run on the ECO's configuration.
- The model test `make freq-pull-in`. Neither offset locks without the load, both lock with it, and at the reset gains an estimate must be within 0.25 MHz (the lock range is -0.25 to +2.35 MHz of error with the ramp). It fails as it must when the load is skipped.
- The ECO stage. It finds every object by query on release 1.1's final database, adds 65 cells (in the configuration unit one scan flop and 19 cells of decode, count check, flag logic and strobe, and in the phase loop 42 hold-side cells, a freeze gate, and a buffer and an inverter for the strobe), legalizes only them, routes the touched nets with 0 violations, times both corners on extracted parasitics and needed no hold buffer. The frozen V1 cut stage found no via to move. The flag sits in chain 3 between two flops of its own clock leaf.
- The sign-off configuration `signoff/gingham_eq_freq.toml` with its frozen table against release 1.1's final database and its bounds on the change, and the ECO's equivalence and RTL proofs against the patched RTL.

Closed in releases 1.0 and 1.1:
- The specification, the interface specification and the review table (cases R1 to R10).
- The bit-exact, cycle-accurate model and twelve scenarios, and the full-size RTL, which passes all of them with every port compared in every cycle, on the RTL and, under gatesim, on the synthesized and final netlists. The run reset_start starts the RTL from a random register and memory state.
- `TAPS` = 2, chosen from the first synthesis count (run r01), and RTL freeze at commit 776def5 with the outline fixed (specification, section RTL freeze). The die area meets the goal of 30,315 um2.
- Synthesis that keeps every register one for one with the RTL, so that the RTL proof passes (runs r06, r13).
- The power grid with M7 straps, clean of M6.W.2 (runs r07, r13).
- The own clock tree with the clock gates at the leaf level, which meets insertion, skew, port skew and clock slew at every corner (runs r09, r15, r21).
- The clock pin at the center of the south edge (run r21). It is on the M5 track nearest the center line that clears the M5 straps, below an SRAM of the south row, and the pin buffer sits on the pin's line just north of that macro. The floorplan check holds the pin to one strap pitch of the center and clear of the straps, and rejects a copy with the pin on a strap.
- The clock nets above the leaves on the spaced rule `CLOCK_2S`, double spacing on M4 to M7 (run r21). The layers' width tables allow no double width. The sign-off's routing check holds such nets to the LEF's spacing only, so the own check `make checks-clock-spacing` holds them to the rule, and it rejects a copy whose rule asks more than the wires keep.
- Hold margin at the SRAM inputs (runs r18 to r21). Every SRAM-input hold path under 25 ps at global route is delayed there, 15 ps of margin plus 10 ps for the global-route estimate, which read the worst such path 11.3 ps slow in run r18. Every SRAM input keeps at least 14.6 ps at FF, where run r16 had 37 of them under 5 ps.
- Hold margin at the input ports (run r15), and the routed stages read the SDC after the parasitics, so the flow's setup and hold equal sign-off's.
- Runs that repeat. Clean checkouts of one commit give the same database at every stage (runs r15 to r17, and r18 to r19). Runs r20 and r21, two commits with the same flow, gave the same final DEF, netlist and sign-off figures.
- The hand-off views (`make handoff`), the timing models' check against flat timing at SS, FF and TT, the clock note and the integration notes.
- The own checks (scan shift, four-state reset, insertion, skew and slew, hold-buffer and SLVT shares, clock spacing, timing models), each seen to fail on a faulty input, and coverage in CI.

Open and known weaknesses:
- `update_count` bit 18 stuck at 0 (seed 5) survives. The bit is first set by the 262,144th commit, about 537 million cycles after reset, against the 65,536 cycles that the testbench takes in one run.
- Four proofs rest on steps that are argued but not proved. The read register proofs assume that the updater uses the read registers only from the first read load after a reset. The updater gate proof takes `shadow_taps` as equal when the registers that make it are, and shares one free product between the copies' multipliers. The SRAM write enable proof covers the capture unit with a real updater and takes the other units' inputs as free. Every proof compares one unit, so that no port of the block changes follows from the units meeting only at their ports.
- The sign-off's own proof sets aside mutants 94 of seed 2 and 31 of seed 3 only when it finishes within its time limit, so those draws show them as survivors on a loaded machine. Both have proofs of their own.
- The survivors before the new cases come from draws at commit a86a573, whose build folders were not kept.
- The plan estimated about 45 muxes and decode gates and one flop. The ECO took 64 gates and the flop, within its bound of 92 cells. The 42 freq bits need a hold-side cell each, and the decode, the count check and the flag's next state take 19 cells, built from the word register's outputs because the synthesized decode of release 1.1 has no net that the new opcode could share.
- The DRC deck runs on 65 of the die's 325 windows in each draw. Seven draws on release 1.1 (run r21) and seven on the ECO (trial run r22, whose final DEF equals r23's) each covered 177 windows, 54.5% of the die, and found no marker. The ECO's 65 cells lie in 6 windows, each judged by 2 to 5 of those draws, but the new cells' nets may run into the 148 windows that no draw covers, which are unchecked.
- Hold at FF rests on the ECO stage's 4 ps margin for 21 scan shift paths between neighbouring flops, which end between +4.0 and +5 ps, on top of the 8 ps hold uncertainty. The SRAM clock pins lead the register mean by about 18 ps, not the 30 ps first planned, because their buffers sit two levels above the leaves and are already at the largest size.
- The clock's net does not cross the SRAM over the pin as planned. The global router takes it 5 um east below the macro, north on M5 in the pin channel beside it and back west above it, about 10 um more than the straight route on M5, which the SRAM's abstract (M1 to M4) would allow. No guide or pre-route for that net was tried.
- The stage databases of runs r20 and r21, and of runs r25 and r26, differ in byte order from global route on, although they hold the same cells, nets, placement and routing guides there and the final DEFs are equal byte for byte. The cause was not found.
- The leaf clock nets, from the leaf buffers and clock gates to the flops and SRAMs, are on the default rule, and no crosstalk delay is computed for any net.
- From a zero estimate the carrier loop pulls in about 1 MHz at the reset gains and about 2.4 MHz at `kp` = 11 and `ki` = 15 (model test). Release 1.1's README gave 2.5 MHz, which was measured at the higher gains. A larger offset needs a loaded estimate, which release 1.2 provides.
- The SRAM views are typical only, so SRAM timing is an estimate at every corner. Sign-off's power figure (128.8 mW) adds the per-macro estimates on top of the kit SRAM view's own power; with the estimates alone as the SRAM power the block draws about 72 mW (integration notes, section Power and IR drop).
- The west region is 89 um wide, against the 114 um of the first estimate, because the macro rows take the east 150.3 um.
