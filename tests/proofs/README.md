# Reset proofs

Some mutants of the reset and clock-gate terms change no port for any legal input, so no bench run can catch them. Each proof here compares one unit from `rtl/` with a copy that make writes into `build/proofs/` with one `sed` edit (the mutation), from any start state of both copies, under the assumptions listed below. The proofs run with SymbiYosys by k-induction, and the copies' own registers are compared as well to make the induction hold.

Run `make proofs` for the proofs and `make proofs-fails` for the variants that must fail. Each run writes its log to `build/proofs/NAME.TASK.log`, and all of them take about half a minute.

## Common assumptions

- `rst_n` is held low for at least 4 cycles, except in the read register proof, which needs no bound. A reset already running at the start counts only its cycles in the trace.
- Ports are compared from the first unit reset on, as the bench compares them only after the first reset. Before it, every unit's own reset register may hold a different value.
- Every other unit registers `rst1_n` once, as the unit under proof does.
- Clock gates are a latch and an AND (`models.v`). The macros return free read data, and both copies see the same data.

## Proofs

| Proof and task | Mutants | Claim | Further assumptions | Variant that must fail |
|---|---|---|---|---|
| `slicer.prove` | `u_slicer.rst2_n` stuck at 1 (draw 3, #10) | `l8_valid` agrees at every edge where the detector and the capture unit are out of reset, and the data always agrees | `y_valid` is low after every edge of the filter's reset | `short_reset`, a reset of one cycle |
| `rotator.prove` | `u_rotator.rst2_n` stuck at 1 (draw 3, #105) | `l4_valid` agrees at every edge where the filter and the capture unit are out of reset, and `l4_data` with it | `i2_valid` is low after every edge of the input stage's reset | `short_reset` |
| `detector.prove` | `u_detector.rst2_n` stuck at 1 (draw 5, #102) | `pd_valid` agrees at every edge where the carrier loop is out of reset, and `pd` with it | `l8_valid` is low after every edge of the slicer's reset | `short_reset` |
| `capture_read.stuck_low`, `.inverted`, `.reset_stuck_high` | `!rst2_n` in `read_enable` stuck at 0 (draw 1, #24), inverted (draw 4, #17), `rst2_n` there stuck at 1 (draw 4, #99) | `read_sample` and `read_error` agree from the first read load after a reset | The updater uses the read registers only from that load on, because the first read of a walk restarts every sum | `from_reset`, which compares from the end of the reset |
| `capture_gate.prove` | `rst2_n` inverted in `capture_enable` (default draw, #29) | Every port and every macro request agrees | After each edge of their reset the updater keeps `commit_pending`, `walk_start`, `walk_end`, `read_fetch` and `read_load` low, the configuration unit `freeze_taps` and `preload`, and the data path `l4_valid` and `l8_valid`. The filter and the slicer carry `l4_valid` to `l8_valid` in 4 cycles | `short_reset` |
| `config_gate.prove` | `!rst2_n` stuck at 1 in `config_enable` of the ECO (ECO configuration, draw 3, #109) | Every port agrees, and the response data while `cfg_out_valid` is high | None | `short_reset` |

The ECO's configuration unit is taken from `build/freq/src`, which `make freq-source` writes.

A slicer, rotator or detector mutant leaves its valid bit set for one or two cycles after the first edge of a reset. The units that read it are in reset by then, so only a reset of one cycle (two for the rotator) lets the bit through. A capture gate mutant misses the first edge of a reset, and a capture start opens the gate at the second edge. A read register mutant keeps stale data after a reset until the first read, which overwrites it before any product of it is used. The ECO's gate mutant only opens the configuration clock more often, which changes nothing while no word, preload or response is in progress.

## Stuck write enable of a sample macro

The mutant `u_capture.u_sample_b1_odd_m2.we_q` stuck at 1 (draw 3, #3, on both configurations) makes the macro write in every cycle in which it is enabled. Each walk read of it therefore also overwrites the word just read with the wrapper's write data register, while the read itself returns the old word. At `TAPS` = 2 a walk reads each odd-sample word once (position 0), and a capture writes every word of a block before the next walk of that block starts, so no overwritten word is ever read.

`sample_write_enable.proof` compares `eq_capture` from `rtl/` with a copy in `build/proofs/sram/` whose wrapper in `u_sample_b1_odd_m2` drives the macro's `we_in` with 1. One `eq_updater` from `rtl/` at `TAPS` = 2 walks both copies. A ghost bit per word of the mutated macro marks the word stale when the mutant writes it at a read, and clears it when a capture writes it. The claim is that in every cycle of the run `cap_active`, `block_state`, `read_sample` and `read_error` agree, every macro pin agrees except the mutated `we_in`, and no read of the mutated macro finds a stale word. The other units see the capture unit only through these ports, so no port of the block changes. The capture and updater sources of the ECO configuration are the same as in `rtl/`.

Run `make proof-sram` for the proof and `make proof-sram-fail` for its variant. Both also run with `make proofs` and `make proofs-fails`.

| Run | Result | Time |
|---|---|---|
| `proof` | PASS by k-induction at depth 6 | about 35 s |
| `read_twice` | FAIL at step 3, a stale word in `read_sample` | about 15 s |

The proof assumes the following:

- The run starts in the first cycle of a unit reset, from one arbitrary state of both copies and the updater, and the macros drive the same read data in both copies. Any word of the mutated macro may differ from the original's at the start.
- `rst_n` is held low for at least 4 cycles at every reset.
- `l4_valid`, `l4_data`, `l8_valid`, `l8_error`, `freeze_taps`, `preload`, `readback_busy` and `mu` are free and change only at the rising edge. `l8_valid` need not follow `l4_valid`.
- `scan_en` is 0, and the updater's `active_taps` are 0 because they reach only the shadow taps.
- An enabled macro returns the word that it held before the edge and a write stores the write data, as the sign-off's corrected fakeram model does. Read data are otherwise free and the same in both copies. The mutant's copy of the mutated macro has free read data after an access to a stale word and after a cycle without access.

The induction needs invariants on the block states, the capture counters and symbol tags, the walk counter, the request registers of the mutated macro and the stale bits. They are stated and checked in `sram/sample_write_enable.sv`.

The variant `read_twice` sets `TAPS` = 3, where position 2 reads every odd-sample word a second time. A walk is more than 3,000 cycles from a reset, so the variant starts from any state that meets the invariants instead of a reset, and it checks only the ports. The same start at `TAPS` = 2 gives no failure in 12 steps, which takes about 4 minutes and is not part of make. The mutant is therefore not equivalent at `TAPS` = 3, and the proof does not cover the scan shift mode.
