# Gingham-EQ

Gingham-EQ is the widely linear dual-polarization equalizer with joint carrier-frequency recovery of a coherent inter-satellite optical modem. It takes one DP-16QAM symbol per clock at 1.0 GHz (two T/2 samples of the rails XI, XQ, YI and YQ), removes the carrier phase with a second-order decision-directed loop, filters the derotated samples with a real 4x4 matrix per tap position, and returns soft symbols. A time-shared updater adapts the taps by block LMS from samples and errors held in 20 SRAM macros. The block is built flat in ASAP7 with the top module `gingham_eq`. The release runs three tap positions (`TAPS` = 3), the plan's filter length, in a die of 257.04 x 130.68 um.

![Routed block of the three-tap derivative with the repaired detector, runs r36, r39 and r40 (the same layout)](runs/r36_taps3_route.png)

**Release 2.1 is signed off by run r40** (commit 840f3c2): `make signoff` from a clean checkout ended in **SIGNOFF PASS** for all three configurations that it builds, the three-tap derivative `gingham_eq_taps3`, the two-tap block `gingham_eq` and its frequency-load ECO `gingham_eq_freq`, with every own check passing. Release 2.1 repairs the carrier loop's phase detector, which had stable false lock points (review case R17), and the scan shift mode's constraints, which left every register behind a clock gate untimed in that mode (review case R18).

| Figure, run r40 | `gingham_eq_taps3` | `gingham_eq` | `gingham_eq_freq` |
|---|---|---|---|
| Sign-off | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |
| Setup at SS, functional mode | +2.5 ps | +3.5 ps | +3.2 ps |
| Hold at FF, both modes | +4.0 ps | +4.0 ps | +4.0 ps |
| Scan flops with a setup and a hold check in shift mode | 6,421 of 6,421 | 5,403 of 5,403 | 5,404 of 5,404 |
| Insertion and skew at SS (own clock check) | 221.2 and 38.9 ps | 217.5 and 37.9 ps | 217.5 and 37.9 ps |
| Synthesized and routed cells | 61,663 and 66,163 | 51,741 and 55,971 | 51,751 and 56,042 (71 added by the ECO) |
| Die | 257.04 x 130.68 um | 244.08 x 124.20 um | as `gingham_eq` |
| Static IR drop | 1.83% | 1.83% | 1.83% |
| Timing models against flat timing | within 1.0 ps | within 1.3 ps | within 1.3 ps |

`make signoff` ran twice on r40's checkout and build folder. In the first invocation, release 1.1's ECO stage was killed by the kernel's out-of-memory killer in its third round. The second invocation kept the stages whose inputs had not changed and ran release 1.1's ECO stage and everything after it anew, with the same figures in every round. `signoff run --release` then passed on each configuration's build with nothing open. It is recorded in the run record *Run r40: release 2.1*.

Run r42 (clean checkout of commit 32fa60a, nothing else on the machine) lost release 1.1's ECO stage the same way, which showed the cause: each round started the next from its own session and waited, so the third round ran with three sessions holding the block's database, beside the derivative's sign-off. The rounds now run one after another (commit 09a6681). r42's second invocation, on that commit and the same build folder, gave SIGNOFF PASS for all three configurations, with every final DEF and netlist equal to r40's byte for byte (run record *Run r42: release 2.1 with the ECO rounds run one after another*).

Release 2.0 (run r33, commit 1d66bef) is the previous signed-off release, and the table below gives its figures. Its detector has the false lock of review case R17, so it must not be used where the carrier phase at start or after a freeze is arbitrary.

## Targets and results

### Release 2.0, three taps (run r33)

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

Release 1.2.1 (run r26, commit 7a4993f), the last signed-off two-tap release, is recorded in the run record *Runs r24 to r26: release 1.2.1*. Runs r01 to r39 are recorded in `runs/`; from run r13 on, each record also gives the worst setup path at SS and the worst hold path at FF.

## What you need

The tools are those installed on the project's machines: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, a Python with the klayout module named by `PYTHON_EXE`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

## How to build and test

| Command | What it does |
|---|---|
| `make vectors` | Regenerates `tests/cases/` from the reference model (`python3 -m model.scenarios`). |
| `make bench` | Runs the twelve testbench runs on the RTL under `signoff run --only lock,design,bench`. The bench top `gingham_eq_bench` holds the testbench and a decision check that reads `out_data` against the sent symbols, not the vectors. |
| `make decisions-fails` | Feeds the bench that `make bench` built faulty copies of phase_step's `decisions.txt`, which the decision check must reject, and one turned by 90 degrees, which it must accept. |
| `make mutants`, `make coverage` | Runs the sign-off mutant and coverage checks. |
| `make mutant-draws` | Runs the sign-off's mutant check with seeds 1 to 6 on release 1.1 and on the ECO's configuration, each into its own folder (`build/signoff/mutants_seedN`, `build/signoff/freq_mutants_seedN`). |
| `make proofs`, `make proofs-fails` | Runs the SymbiYosys proofs that the surviving mutants change no port, and their variants, each of which must end in a counterexample (`tests/proofs/`, and the specification's section Verification). |
| `make count-check`, `make count-check-fails` | Runs the updater alone at `TAPS` = 2 and 3 and checks `update_count` across every carry, with the counter forced to 2^k - 1 before a commit, and runs the same test on three edited updaters, which it must reject (`tests/count/`). |
| `make flow` | Runs synthesis, floorplan, pins, macros, taps, power grid, scan swap, placement, stitching and detailed placement into `build/flow/`. Each stage reruns only when the content of its inputs changes. |
| `make flow-check` | Holds the placed database to the floorplan and scan targets. |
| `make early` | Runs `signoff run --early` on the placed database. |
| `make flow-backend` | Builds the clock tree, routes, runs the ECO stage and the V1 cut stage, fills and writes `build/flow/6_final.odb`, the netlist and the GDS. It first checks that `PYTHON_EXE` names a Python with the klayout module. |
| `make checks` | Runs the own checks: scan shift, four-state reset, insertion and skew, hold-buffer and SLVT shares, the clock nets' spacing, the floorplan check on the final database, and a setup and hold check at every scan flop in shift mode (*Project checks*). |
| `make handoff` | Writes the hand-off views of the routed block into `build/flow/handoff` (below). |
| `make model-check` | Compares the Liberty models with flat timing of the routed block at SS, FF and TT. |
| `make clock-note` | Writes the clock figures of the clock note to `build/flow/reports/clock_note.txt`. |
| `make freq-source`, `make freq-synth` | Copies `rtl/`, `tb/` and `model/` to `build/freq/src`, applies the patches of `eco/freq_load/`, generates the copy's vectors with the patched model, and synthesizes the patched RTL with the frozen script into the ECO's reference netlist `build/freq/flow/1_synth.v`. |
| `make freq-backend` | Runs the ECO stage (`eco/freq_load/eco.tcl`) on `build/flow/6_final.odb`, then the frozen V1 cut, final and GDS stages, all in `build/freq/flow`, and draws the routed picture with the ECO's cells ringed. |
| `make freq-bench`, `make freq-early` | Runs the ECO configuration's bench on the patched copy, and `--early` on its reference netlist. |
| `make freq-checks`, `make freq-handoff`, `make freq-model-check`, `make freq-clock-note` | The own checks, the hand-off views, the model check and the clock note of the ECO's build, in `build/freq/`. |
| `make freq-pull-in` | The model test at a Doppler ramp of 200 Hz/us: a +380 MHz or -340 MHz offset does not lock from a zero estimate and locks from a loaded one. A trial locks only with every decision of its last 1,000 symbols right. It also prints the estimate errors that lock at the reset gains and the pull-in without a load, each from one noise draw, which are not the specification's figures. |
| `make freq-phase-sweep` | Runs the bit-exact model's acquisition and pull-in over noise draws, at the model test's channel and from start phases in 180 bins across a quarter turn, with more trials at the edge of each figure, and prints the slowest lock and the late trials at each estimate error and offset and the figures of the specification's section Acquisition. It checks nothing and took 3 h 14 min at 14 jobs in the two parts of run r43. |
| `make freq-drc-draws` | Runs the ECO configuration's DRC check with seeds 1 to 6 and lists which windows hold the ECO's cells and which draws judged them. |
| `make taps3-source`, `make taps3-bench` | Copies `rtl/`, `tb/` and `model/` to `build/taps3/src`, applies the patches of `eco/freq_load/` and `taps3/top.patch`, which sets `TAPS` to 3, generates the copy's vectors with its model, and runs the derivative's bench into `build/signoff/taps3_bench`. |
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
| `bash .ci/run` | Runs what CI runs: `make flow-ci` in the background, and beside it the vectors, the benches of release 1.1, the ECO and the derivative, the decision check's faulty inputs, mutants, coverage, the count test and its edited updaters, the proofs of all three configurations and their variants, `make freq-early` and `make taps3-early`. |

`build/` may be a link to a folder elsewhere; a clean checkout builds it from nothing.

## Hand-off views

`make taps3-handoff` (also run by `make signoff`) writes release 2.1's views from the derivative's final database into `build/taps3/flow/handoff`. `make handoff` writes the two-tap block's into `build/flow/handoff`, and `make freq-handoff` the two-tap ECO's into `build/freq/flow/handoff`. All three use the names below, because every configuration's top module is `gingham_eq`, so only one configuration's views can sit in a library at a time. Nothing built is committed. The *Gingham-EQ integration notes* and the *Gingham-EQ clock note* describe how to use them.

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
| `tb/` | The self-checking testbench, and the bench top with the decision check. |
| `tests/cases/` | Vectors generated by `make vectors`. |
| `tests/proofs/` | The proofs that the surviving mutants change no port, with their make rules. |
| `tests/count/` | The updater's count test and its make rules. |
| `constraints/` | One SDC per mode, `func` and `shift`. |
| `flow/` | The OpenROAD and Yosys stages, the floorplan check, the hand-off views and the scripts that write the run records' excerpts. |
| `checks/` | The own checks and their faulty inputs. |
| `eco/freq_load/` | Release 1.2: the patches to the RTL, bench and model, the ECO stage, its make rules and the scripts of its own checks. |
| `taps3/` | The derivative at `TAPS` = 3: its patch to the top and the model, its make rules and its proofs. |
| `signoff/` | The sign-off configurations of release 1.1 (`gingham_eq.toml`), of the ECO (`gingham_eq_freq.toml`) and of the derivative (`gingham_eq_taps3.toml`), and the specification's limits. |
| `doc/` | The specification, the interface specification, the design review, the checks, the clock note and the integration notes. |
| `runs/` | The run table and a record of each run that decided something. |

## Status

Release 2.1 is signed off: run r40 (commit 840f3c2) ended in SIGNOFF PASS for `gingham_eq`, `gingham_eq_freq` and `gingham_eq_taps3`, with every own check passing (top of this file). Release 2.0 (run r33, commit 1d66bef) is the previous signed-off release, and the statements about release 2.0 below describe that run, whose RTL carries the old phase detector.

Closed in release 2.1:
- The phase detector uses a polarization only for an inner decision, or for a corner decision whose radial error lies in -32 to 31 (specification, section Slicer and phase detector). Its mean output has the restoring sign everywhere between -45 and +45 degrees, so the loop has no stable point but the four true ones. With the old detector the model left the loop held with most decisions wrong from 19 of 32 start phases 2.8 degrees apart, 19.7 to 70.3 degrees; with the new one all 32 lock with no wrong decision from symbol 3,000 (review case R17). The detector gain halves to 10,240 per radian, so the reset gains move to `kp` = 9 and `ki` = 11 (control word 0x0E0B0900) and the loop keeps its bandwidth, damping and phase margins. The gain table and the ranges of `kp` (6 to 13) and `ki` (5 to 18) are derived again (section Carrier loop gains).
- phase_step acquires a carrier 0.5 rad off with no request, and in release 1.2 and the derivative offset_ramp acquires +380 MHz at 200 Hz/us from 0.5 rad after the three steps of section Acquisition. The generator and the bench's decision check, which reads `out_data` against the sent symbols, require every decision from symbol 3,000 to 4,999 to be right under a turn by a multiple of 90 degrees in each polarization. Both failed on the old detector (3,003 and 3,026 of 4,000 decisions wrong) and pass on the new one in all three configurations. `make decisions-fails` shows the decision check rejecting faulty inputs. The testbench file is locked, so the check sits in the bench top `gingham_eq_bench` beside it.
- The model test `make freq-pull-in` runs at 200 Hz/us, the ramp that the specification states; it ran at 200 Hz/ns before. It counts a trial as locked only with its decisions right. The acquisition and pull-in figures are in the specification's section Acquisition, from the sweep `make freq-phase-sweep` over noise draws and start phases (run r43). Each rests on thousands of trials with their own noise draws, every one of which met it with a tenth of the time to spare.
- The shift mode's SDC holds the scan flops' `SE` pins at 1 in place of the `scan_en` port, so that the timer passes the clock through every gate (review case R18). The hand-off's `gingham_eq_shift.sdc` is written from it. The own check `make checks-shift-endpoints` reads the timer's setup and hold slack at every scan flop's `SI` pin. On release 1.1's placed database of run r34 it found all 5,403 checked with the new SDC, and with the old SDC it found 2,923 without a check, 2,730 of them clocked straight from a clock gate. The check rejects the old SDC as its faulty input. On release 1.1's final database of run r36 the counts are the same, and the sign-off reads shift-mode hold of +4.2 ps at FF on release 1.1 and +4.0 ps on the derivative.
- Mutant draws with seeds 1 to 6 ran again on all three configurations with the new detector. Three survivors were new. One is proved to change no port (`detector_radial`), and new updates in mixed_polarization catch the other two. Every survivor but `update_count` bit 18 is caught or proved by the benches and proofs, and the count test `make count-check` catches that one (specification, section Verification).
- The documents define lock, give the acquisition figures at 200 Hz/us, say that the taps remove receiver IQ imbalance only near zero offset, give the tap update's rounding, and say what a sender may do with a word that is not taken and what must follow scan shift.
- The global-route stage, the ECO stage and release 1.2's ECO take gates other than buffers and inverters back out of the macro pin channels after each legalization, as the clock-tree stage does. In r39 the global-route stage moved release 1.1's two `AO222x2` cells of run r36 out, and release 1.1's floorplan check passed.
- Release 1.2's ECO script follows the new synthesis of release 1.1. It takes the first net after `packet_control` whose registers are all those of WRITE_CONTROL's execute strobe, and copies the gates that lead to it onto the new flag. A gate that feeds `freeze_loop` to `freq` and to other registers is copied for `freq`, with the load strobe as one more input. Three earlier versions were tried on r36's database and failed `equiv` or setup (run record *Run r39: release 2.1 from a clean checkout*).
- The clock check writes one parasitics file per corner and mode (commit 8798a92). In r39 and r40 every configuration's clock checks passed at SS and FF in both modes: insertion 217.5 ps and skew 37.9 ps at SS for release 1.1 and 1.2, 221.2 ps and 38.9 ps for the derivative.
- Release 1.1's ECO stage runs up to three rounds (commit 45af05a). In r40 the third round took release 1.1 from -0.4 ps to +3.4 ps by the ECO's own extraction, and the sign-off read +3.5 ps.
- Release run r40: one clean checkout of commit 840f3c2 through `make signoff`, SIGNOFF PASS for all three configurations, every own check passing and rejecting its faulty input, hand-off views and model checks within 1.3 ps of flat timing (run record *Run r40: release 2.1*). The run was started twice on one checkout and build folder, because the first invocation's release 1.1 ECO stage was killed for lack of memory (top of this file).
- Release 1.1's ECO stage runs its rounds one after another from a session that reads no database (commit 09a6681). Before, each round started the next and waited, and in runs r40 and r42 the third round was killed for lack of memory. In r42 the stage printed r40's figures in every round and the final layouts of all three configurations equal r40's byte for byte.
- The integration notes and the clock note give release 2.1's figures: the two-tap block's and release 1.2's from run r40, with the clock notes of release 1.1 and 1.2 written on r40's final databases after the run, and the derivative's from run r39, whose layout r40 rebuilt byte for byte.
- The count test `make count-check` runs the updater alone and checks `update_count` across all 32 carries at `TAPS` = 2 and 3. It catches `update_count` bit 18 stuck at 0, which the benches cannot reach, and rejects bit 31 stuck at 0 and a commit held low (`make count-check-fails`). CI runs both.
- CI passed all 12 steps with an empty home on a clean clone of commit 7def5cc in 1,152 s, on one of commit 63899bc, which changes only the ECO stage and documents, in 1,333 s, on one of commit 9d7d007 in 1,082 s, and on one of commit 45af05a in 995 s, each while layout runs shared the machine. All 13 steps, the count test among them, passed on a clean clone of commit a39f655 in 445 s with DRC draws beside it.

Open in release 2.1:
- No single uninterrupted `make signoff` from an empty build folder has passed for all three configurations in release 2.1. In runs r40 and r42 the first invocation lost release 1.1's ECO stage to the out-of-memory killer, because the ECO rounds nested, and a second invocation on the same checkout and build folder finished the run. The rounds now run one after another, and in r42's second invocation the ECO stage's largest session reached 12.4 GB, but no invocation from an empty build folder has run with the fix.
- The ECO stage's later rounds repair on placement estimates, with the margins raised by one offset for the whole block. In r40 the first round read +5.6 ps on its own extraction before routing and -15.4 ps after it, the second +23.4 ps on estimates and -0.4 ps after routing, and the third +21.5 ps and +3.4 ps, so the offset does not predict the routed result, and release 1.1's +3.5 ps at sign-off is a small margin for any change of the flow.
- The derivative's layout of release 2.1 (runs r36, r39 and r40) was judged by eight DRC draws, the default and seeds 1 to 3 and 5 to 8 on r39's build, with no marker in 213 of its 364 windows (58.5% of the die). The other 151 windows are unchecked. A draw with seed 4 was stopped unfinished. On run r40's build, three draws (the default and seeds 1 and 2) judged 136 of release 1.1's 325 windows (41.8%), and seven (the default and seeds 1 to 6) judged 179 of release 1.2's (55.1%), with every window that holds the ECO's cells among them, with no marker. The other windows are unchecked.
- The acquisition and pull-in figures of the specification's section Acquisition come from the bit-exact model in run r43, not from the RTL, and no test holds the section's figures to the sweep. They rest on the noise draws and start phases that the sweep tried. A cycle slip grows rarer with a smaller estimate error or offset, but a draw that the sweep did not try can still lock later than a figure.
- The mutant draws of seeds 1 to 6 ran at commit 8a5f875. The RTL is unchanged since then and the testbench has only gained checks, so they were not run again. The sign-off's own draw (seed 0) ran in r40 on all three configurations, with every mutant caught or set aside.

Closed in release 2.0 (the derivative `gingham_eq_taps3`, run r33, commit 1d66bef):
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

Open and known weaknesses:
- `update_count` bit 18 stuck at 0 (seed 5) survives the sign-off's mutant check. The bit is first set by the 262,144th commit, about 537 million cycles after reset, against the 65,536 cycles that the testbench takes in one run. The count test runs the updater alone and forces the counter to each carry, which is a reachable state only because no other register reads the counter. It catches the mutant at `TAPS` = 2 and 3, while no test at the block's ports does.
- Four proofs rest on steps that are argued but not proved. The read register proofs assume that the updater uses the read registers only from the first read load after a reset. The updater gate proof takes `shadow_taps` as equal when the registers that make it are, and shares one free product between the copies' multipliers. The SRAM write enable proof covers the capture unit with a real updater and takes the other units' inputs as free. Every proof compares one unit, so that no port of the block changes follows from the units meeting only at their ports.
- The sign-off's own proof sets aside mutants 94 of seed 2 and 31 of seed 3 only when it finishes within its time limit, so those draws show them as survivors on a loaded machine. Both have proofs of their own.
- The survivors before the new cases come from draws at commit a86a573, whose build folders were not kept.
- The plan estimated about 45 muxes and decode gates and one flop. The ECO took 64 gates and the flop, within its bound of 92 cells. The 42 freq bits need a hold-side cell each, and the decode, the count check and the flag's next state take 19 cells, built from the word register's outputs because the synthesized decode of release 1.1 has no net that the new opcode could share.
- The DRC deck runs on 65 of the die's 325 windows in each draw. Seven draws on release 1.1 (run r21) and seven on the ECO (trial run r22, whose final DEF equals r23's) each covered 177 windows, 54.5% of the die, and found no marker. The ECO's 65 cells lie in 6 windows, each judged by 2 to 5 of those draws, but the new cells' nets may run into the 148 windows that no draw covers, which are unchecked.
- Hold at FF rests on the ECO stage's 4 ps margin for 21 scan shift paths between neighbouring flops, which end between +4.0 and +5 ps, on top of the 8 ps hold uncertainty. The SRAM clock pins lead the register mean by about 18 ps, not the 30 ps first planned, because their buffers sit two levels above the leaves and are already at the largest size.
- The clock's net does not cross the SRAM over the pin as planned. The global router takes it 5 um east below the macro, north on M5 in the pin channel beside it and back west above it, about 10 um more than the straight route on M5, which the SRAM's abstract (M1 to M4) would allow. No guide or pre-route for that net was tried.
- The stage databases of runs r20 and r21, and of runs r25 and r26, differ in byte order from global route on, although they hold the same cells, nets, placement and routing guides there and the final DEFs are equal byte for byte. The cause was not found.
- The leaf clock nets, from the leaf buffers and clock gates to the flops and SRAMs, are on the default rule, and no crosstalk delay is computed for any net.
- The SRAM views are typical only, so SRAM timing is an estimate at every corner. Sign-off's power figure (128.8 mW) adds the per-macro estimates on top of the kit SRAM view's own power; with the estimates alone as the SRAM power the block draws about 72 mW (integration notes, section Power and IR drop).
- The west region is 89 um wide, against the 114 um of the first estimate, because the macro rows take the east 150.3 um.
