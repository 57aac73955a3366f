# Reset proofs

Some mutants of the reset and clock-gate terms change no port for any legal input, so no bench run can catch them. Each proof here compares one unit from `rtl/` with a copy that make writes into `build/proofs/` with one `sed` edit (the mutation), from any start state of both copies, under the assumptions listed below. The proofs run with SymbiYosys by k-induction, and the copies' own registers are compared as well to make the induction hold.

Run `make proofs` for the proofs and `make proofs-fails` for the variants that must fail. Each run writes its log to `build/proofs/NAME.TASK.log` and takes under a minute.

## Common assumptions

- `rst_n` is held low for at least 4 cycles, except in the read register and updater gate proofs, which need no bound. A reset already running at the start counts only its cycles in the trace.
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
| `updater_gate.prove` | `commit_pending` stuck at 1 in `updater_enable` (draw 3, #103, and ECO configuration, draw 3, #101) | The read selects agree while `read_load` is high, `select_half` in the cycle after a read load or a reset edge, `shadow_k` and the registers that make `shadow_taps` (`halved`, `overflow`, `negative`) while `shadow_we` is high, and every other port but `shadow_taps` at every edge | Both copies read the same sample and error data, because the capture unit clears its error register outside the cycle after a read load, where `select_half` agrees. The 32 multipliers of each copy are replaced by free products that both copies share. `shadow_taps` is taken as equal when its registers are, because both copies compute it from them and the shared active taps with one function | `every_cycle`, a bounded check that compares the read selects, `select_half` and `shadow_k` at every edge |

The ECO's configuration unit is taken from `build/freq/src`, which `make freq-source` writes. The ECO leaves the updater as it is, so the updater gate proof covers both configurations.

A slicer, rotator or detector mutant leaves its valid bit set for one or two cycles after the first edge of a reset. The units that read it are in reset by then, so only a reset of one cycle (two for the rotator) lets the bit through. A capture gate mutant misses the first edge of a reset, and a capture start opens the gate at the second edge. A read register mutant keeps stale data after a reset until the first read, which overwrites it before any product of it is used. The ECO's gate mutant only opens the configuration clock more often, which changes nothing while no word, preload or response is in progress.

The updater gate mutant keeps the updater clock running while the updater is idle. The walk, commit and valid registers then load the values that they already hold, and only the tag fields, products and sums change. A tag field is read only while its valid bit is set, and a new position restarts its sum, so none of these values reaches a port before it is loaded again. To keep the induction to two clocks, the proof follows the read index of each tag stage and relates it to the walk counter and to the tag fields. The variant `every_cycle` fails at the first idle edge after a reset, where the mutant loads `tag1_bank`. The same term stuck at 0 is not used as the variant, because it shows only after a full walk of 3,072 reads, far beyond the depth of the base case.
