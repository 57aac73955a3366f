# Survivor proofs

Some mutants that the sign-off's draws leave alive change no port for any legal input, so no testbench run can catch them. Each proof here compares one unit from `rtl/` (or the ECO's patched copy in `build/freq/src`) with a copy that make writes into `build/proofs/` with one `sed` edit, the mutant. SymbiYosys proves the two equal by k-induction. The specification's section Verification lists each proof's claim, the survivor it answers and every assumption.

Run `make proofs` for the proofs and `make proofs-fails` for their variants, each of which drops the assumption that its proof needs, or checks a port that its proof leaves out, and must end in a counterexample. The variant of `detector_radial` forces bit 5 of the radial sum instead of bit 2, which does move it across the compare. Both run in about a minute, and each run leaves its log in `build/proofs/`.

| Files | Unit |
|---|---|
| `proofs.mk`, `models.v`, `*.sby`, `*.sv` | Reset proofs of the slicer, rotator, phase detector, capture unit and the ECO's configuration gate, and the phase detector's radial compare (`detector_radial`) |
| `config.mk`, `config/` | Proofs of the capture read gate and of the configuration unit, on release 1.1's unit and on the ECO's |

The three-tap derivative runs the same proofs on its own patched copy in `build/taps3/src` with `make taps3-proofs` and `make taps3-proofs-fails` (rules in `taps3/proofs.mk`). The updater and configuration proofs there take `TAPS` = 3. `sample_write_enable` and `config_packet_ok` are not run on the derivative, because at three taps their mutants change the ports and its testbench catches them.
