# Gingham-EQ

Gingham-EQ is the widely linear dual-polarization equalizer with joint carrier-frequency recovery of a coherent inter-satellite optical modem. It takes one DP-16QAM symbol per clock at 1.0 GHz (two T/2 samples of the rails XI, XQ, YI and YQ), removes the carrier phase with a second-order decision-directed loop, filters the derotated samples with a real 4x4 matrix per tap position, and returns soft symbols. A time-shared updater adapts the taps by block LMS from samples and errors held in 20 SRAM macros. The block is built flat in ASAP7 with the top module `gingham_eq`. Release 2.0 runs three tap positions (`TAPS` = 3), the plan's filter length, in a die of 257.04 x 130.68 um.

![Routed block of release 2.0, the three-tap derivative, run r31; run r33's picture and layout are the same byte for byte](runs/r31_taps3_route.png)

Release 2.0 is the three-tap derivative, signed off as `gingham_eq_taps3`. It is the design of release 1.2, WRITE_FREQ included, at `TAPS` = 3, with the same ports, clock, modes, memories, budgets and latency and an outline of its own. It is run r33, a clean checkout of commit 1d66bef with `build/` empty. One `make signoff` built release 1.1, release 1.2 and the derivative to GDS and ended in **SIGNOFF PASS** for all three by its own verdict, with every own check, hand-off view, model check and survivor proof passing. `signoff run --release` then passed on each of the three with nothing open. The derivative's layout equals run r31's byte for byte. The record is `runs/r33_release.rst`.

Release 1.2.1 (run r26, commit 7a4993f) is the two-tap release, and make still rebuilds it: in run r33 the final DEF and netlist of release 1.1 and of release 1.2 equal r26's byte for byte. Its figures follow the derivative's below.

## Targets and results

### Release 2.0, three taps

Every figure below is from run r33, a clean checkout of commit 1d66bef through one `make signoff`, unless the row names another run. The derivative's layout and sign-off figures equal run r31's, but for the bench's simulation time. Its limits are release 1.1's with `cells` at most 140,000, `TAPS` = 3 and the die-area goal of its outline.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 symbol per clock | 1.0 | bench workload, r33 |
| Tap update interval | 1024 x `TAPS` clocks | 3,072 at `TAPS` = 3 | bench workload, r33 |
| Carrier loop latency | at most 12 cycles | 10 | bench phase_step, r33 |
| Setup at SS, 1.0 GHz with OCV | 0 ps | +5.2 ps | sign-off slack, r33 |
| Hold at FF | 0 ps | +4.0 ps (input ports at least +11.5 ps, SRAM inputs at least +11.4 ps, an estimate) | sign-off slack, r33 |
| Data slew and capacitance | Liberty and SDC | no miss | sign-off electrical, r33 |
| Insertion delay | at most 350 ps | 222.8 ps at SS, 151.7 ps at FF | own clock check, r33 |
| Skew, flops and SRAM clock pins | at most 80 ps | 41.9 ps at SS, 29.7 ps at FF (flops alone 38.4 and 25.8 ps) | own clock check and clock note, r33 |
| Port skew, clock slew at TT | 50 ps, 60 ps | 19.4 ps, 43.4 ps | sign-off clocks, r33 |
| Clock pin | center of the south edge | x = 128.508 um, 12 nm from the center | floorplan check, r33 |
| Clock nets above the leaves | spaced rule | 257 nets on `CLOCK_2S` | own clock spacing check, r33 |
| Hold buffers | under 10% of cell area | 2.82% | own cell check, r33 |
| SLVT share | at most 32% of cells | 19.76% | own cell check, r33 |
| Static IR drop | at most 3% per rail | 1.37% VDD, 1.83% VSS | sign-off ir, r33 |
| DRC | no marker | none in 218 of the 364 windows over nine draws: the default and seeds 5 to 8 on r33's build, seeds 1 to 4 on r31's, whose GDS equals r33's; 146 windows unchecked | sign-off drc and `make taps3-drc-draws`, r31 and r33 |
| RTL proof and equivalence | every register | pass against the patched RTL and its netlist | sign-off rtl and equiv, r33 |
| Die area | goal: at most 33,590 um2 | 33,590.0 um2 (257.04 x 130.68 um) | sign-off goals, r33 |
| Standard cells | at most 140,000 | 61,067 synthesized, 66,210 routed | r33 |
| Line and branch coverage | 90% | 100% of 1,040 lines and 667 branches | sign-off coverage, r33 |
| Testbench | twelve runs under 40 s together | 138,711 cycles in 1.17 s of simulation | sign-off bench, r33 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 20 of 20; with seeds 1 to 6 every survivor is caught or proved on the derivative's source but `update_count` bit 18 | sign-off mutants, r33; `make taps3-mutant-draws`, `make taps3-proofs` |
| Timing models against flat timing | within 3 ps | 1.3 ps at SS, FF and TT | own model check, r33 |

### Release 1.2.1, two taps

Every figure below is from run r26, release 1.2.1 (commit 7a4993f), unless the row names another run. Run r33 rebuilt its final DEF and netlist byte for byte, and its sign-off figures there equal r26's but for the bench's simulation time. Its layout is run r23's, and its sign-off figures for the ECO equal r23's. The ECO leaves release 1.1's figures unchanged wherever the table gives one value. Release 1.1's RTL is frozen at commit 776def5.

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

Runs r01 to r33 are recorded in `runs/`; from run r13 on, each record also gives the worst setup path at SS and the worst hold path at FF.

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
| `make taps3-mutant-draws` | Runs the sign-off's mutant check on the derivative with seeds 1 to 6, each into `build/signoff/taps3_mutants_seedN`. |
| `make taps3-proofs`, `make taps3-proofs-fails` | Runs the survivor proofs on the derivative's patched copy, with its own mutants and `TAPS` = 3, and their variants (`taps3/proofs.mk`). |
| `make taps3-handoff`, `make taps3-model-check` | Writes the derivative's hand-off views into `build/taps3/flow/handoff`, and compares its Liberty models with flat timing of its routed build at SS, FF and TT; `make taps3-model-check-fails` must reject a faulty model. |
| `make taps3-drc-draws` | Runs the derivative's DRC check with seeds 5 to 8 on its routed build and counts the windows that they and `make signoff`'s draw covered. |
| `make taps3-signoff` | Builds the derivative to GDS and runs its whole sign-off into `build/signoff/taps3_full`, its own checks with their faulty inputs, its hand-off views and model check, its clock note and its survivor proofs. |
| `make signoff` | Builds release 1.1, the ECO and the derivative to GDS, and runs each one's whole sign-off, own checks with their faulty inputs, hand-off views and model check, and the survivor proofs with their variants, the ECO's model test and the derivative's clock note. The derivative runs beside release 1.1, and the ECO waits for release 1.1's routed database. It took 190.6 minutes in run r33 at the pinned threads (8 a flow, 7 a sign-off run, 4 for the views) and peaked at 33.9 GB of the machine's memory. |
| `make same-layout` | Compares the final DEF, netlist and GDS of two flow folders (`LAYOUT_A`, `LAYOUT_B`). |
| `make drc-draws` | Runs the sign-off's DRC check with four further seeds on a routed build, each into its own folder, and counts the windows that they and `make signoff`'s draw covered together. |
| `bash .ci/run` | Runs what CI runs: `make flow-ci` in the background, and beside it the vectors, the benches of release 1.1, the ECO and the derivative, mutants, coverage, the proofs of all three configurations and their variants, `make freq-early` and `make taps3-early`. |

`build/` may be a link to a folder elsewhere; a clean checkout builds it from nothing.

## Hand-off views

`make taps3-handoff` (also run by `make signoff`) writes release 2.0's views from the derivative's final database into `build/taps3/flow/handoff`. `make handoff` writes release 1.1's into `build/flow/handoff`, and `make freq-handoff` release 1.2's into `build/freq/flow/handoff`. All three use the names below, because every release's top module is `gingham_eq`, so only one release's views can sit in a library at a time. Nothing built is committed. The integration notes (`doc/integration.rst`) and the clock note (`doc/clock_note.rst`) describe how to use them.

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

Release 2.0 is signed off: run r33 (commit 1d66bef) ended in SIGNOFF PASS for `gingham_eq`, `gingham_eq_freq` and `gingham_eq_taps3` by the verdict of its own `make signoff`, with the own checks, the survivor proofs, the hand-off views, the model checks, the derivative's clock note and the ECO's model test passing, and `signoff run --release` then passed on r33's build for each of the three with nothing open. The figures below are from commit 1d66bef, with the proof fix of commit ff2d36d named where it matters. Release 1.2.1 (run r26, commit 7a4993f) is still rebuilt byte for byte by the same `make signoff`. Release 1.2 is run r23 at commit 6cb775b, release 1.1 run r21 at commit bd27aa3, and release 1.0 run r16 at commit 69ad37b.

`make signoff` took 190.6 minutes of wall time in run r33, with 8 threads for each flow, 7 for each sign-off run and 4 for the hand-off views, two configurations at a time. The machine's used memory peaked at 33.9 GB, and the largest single process reached 14.6 GB.

Closed in release 2.0 (the derivative `gingham_eq_taps3`):
- The derivative's source is a patched copy (`make taps3-source`): the WRITE_FREQ patches, then `taps3/top.patch`, which sets `TAPS` to 3 in the top and the model, and `taps3/model.patch`. Every scenario's corners are derived again at `TAPS` = 3 and printed by the generator. All twelve runs pass on the derivative's RTL with every port compared in every cycle, and the `TAPS` = 2 vectors are unchanged (review case R14).
- The outline follows the rule of release 1.0 from the derivative's 7,935.1 um2 of synthesized cells: core 252.720 x 126.360 um, die 257.040 x 130.680 um (specification, section Three-tap derivative). The die-area goal of at most 33,590 um2 is in the derivative's limits, and r33's sign-off passed it. The floorplan check holds the derivative to its outline and rejects it at release 1.1's.
- Placed timing was -38.9 ps on release 1.1's read-data select path, and the filter's final add of three partials had +47.3 ps, so no register was added and the port latency stays *k* + 10 (review case R15, run r27).
- The clock-tree stage takes gates other than buffers and inverters back out of the pin channels (run r31). The derivative's clock port net runs straight north on M5 over the south SRAM.
- Release run r33: one `make signoff` from a clean checkout built all three configurations to GDS and ended in SIGNOFF PASS for each, setup +5.2 ps at SS and hold +4.0 ps at FF on the derivative. The derivative's final DEF and netlist equal run r31's byte for byte, and release 1.1's and 1.2's equal run r26's (`make same-layout`).
- Hand-off views of the derivative (`make taps3-handoff`) and its model check within 1.3 ps of flat timing at SS, FF and TT (`make taps3-model-check`), which rejects a faulty model. The integration notes give its outline, pins, port timing and what differs from release 1.2, and the clock note its insertion, skew, SRAM lead and hold buffers.
- Mutant draws with seeds 1 to 6 on the derivative (`make taps3-mutant-draws`). Of the 17 survivors of seeds 0 to 6, 16 are proved on the derivative's source by copies of release 1.2.1's proofs at `TAPS` = 3 (`make taps3-proofs`, 15 proofs and 13 variants, in `make signoff` and CI), and `update_count` bit 18 is listed. Two of release 1.2.1's proofs do not hold at three taps, and the derivative's runs catch those mutants (specification, section Verification).
- The `updater_gate` proof elaborated the updater at `TAPS` = 3 in release 1.1's proof as well, so it did not cover release 1.1's updater. It now takes `TAPS` and passes at 2 and 3 (commit ff2d36d, after r33's checkout).
- Nine DRC draws on the derivative's layout (runs r31 and r33) covered 218 of its 364 windows with no marker.
- CI runs the derivative's bench, `--early` and proofs beside the released block's flow through placement (review case R16). A clean clone of commit 8fd9c22 passed all 11 steps with an empty home in 834 s on an idle machine, the proofs of all three configurations in 196 s.

Open in release 2.0:
- 146 of the derivative's 364 DRC windows (40.1% of the die) are unchecked. The last four draws added 30 windows.
- `update_count` bit 18 stuck at 0 survives on the derivative too. It is first set about 805 million cycles after reset at three taps.
- The SRAM clock pins lead the flop mean by 18.6 ps at SS in the derivative, against 30 ps planned. A trial tree with the SRAM buffers four levels above the leaves raised the skew to 107.8 ps and was dropped. Three SRAM inputs keep under 15 ps of hold slack at FF (at least 11.4 ps, an estimate), where release 1.1 keeps 14.6 ps.
- On the west and east edges the derivative's bus bits lie in another order than release 1.1's, so a chip must take the pins from the derivative's own abstract.
- r33's `make signoff` ran release 1.1's `updater_gate` proof at `TAPS` = 3. The proof at 2 ran after it, on a clean clone of commit 535bae8 and in CI.
- In release 1.1 the clock port's net still goes round the south SRAM. The derivative's layout avoided it without a change of script, so no change was made for release 1.1.

Closed in release 1.2.1:
- Every survivor of the sign-off's mutant check with seeds 0 to 6 on both configurations, but one, is caught by a testbench run or has a decided proof that it changes no port (specification, section Verification). New cases inside existing runs catch five of them: full-scale corner symbols that saturate the rotator both ways and an update sum that overflows in bit 12 alone (mixed_polarization), a preload in the clock after a walk's last read (preload_commit), and packets with a bad count and the right length (malformed_packets). A fifth case, `freq` clamped at both ends with `ki` = 31 (low_bandwidth), brings release 1.1's line and branch coverage from 99.6% and 99.7% in run r23 to 100%. Two more updates in mixed_polarization, with a sum inside 12 bits at `mu` = 0 and one that overflows in bit 16 alone at `mu` = 4, catch two survivors of the draws made after the phase detector change. No case was removed or shortened, and the ECO's patches carry the new cases.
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
