# Carrier acquisition and pull-in over start phases across a quarter turn
#
# Run in the patched source copy of release 1.2 by make freq-phase-sweep.
# It measures, with the bit-exact model, the figures of the specification,
# section Acquisition, from every start phase of a grid across a quarter
# turn. The phase detector's decisions repeat every quarter turn, so the
# grid covers every start phase to its step. It prints figures and checks
# nothing.

import argparse
import math
import multiprocessing
import sys

from model import gingham_eq as eq
from model.channel import Channel, slice_level, unpack_output
from model.scenarios import ACQUISITIONS, DOPPLER_RAMP, acquire, carrier_error
from model.stimulus import OUTPUT_LATENCY, Run

RESET_GAINS = (eq.KP_RESET, eq.KI_RESET)
RUN_GAINS = (11, 15)

# A trial has locked when every decision from its lock symbol to the end of
# the trial is right under the turn by a multiple of 90 degrees that fits
# the last TAIL_SYMBOLS, no later than the trial's length less TAIL_SYMBOLS,
# and the mean freq error of the last TAIL_SYMBOLS is within LOCK_HZ.
LOCK_HZ = 100e3
TAIL_SYMBOLS = 1000

# Start phases in degrees, PHASE_STEP apart across a quarter turn
PHASE_STEP = 0.5
PHASES = [n * PHASE_STEP for n in range(int(90 / PHASE_STEP))]

# Acquisition: the three steps of section Acquisition at the reset gains,
# both large offsets, a ramp of 200 Hz/us either way
ACQUISITION_ERRORS_HZ = [n * 50e3 for n in range(-10, 11)]
ACQUISITION_NOISE = (1.0, 2.0)
ACQUISITION_SYMBOLS = 6000

# Pull-in of a static offset from a zero freq, without a load
PULL_IN = {
    RESET_GAINS: ([n * 100e3 for n in range(1, 9)], 16000),
    RUN_GAINS: ([n * 200e3 for n in range(1, 14)], 10000),
}
PULL_IN_NOISE = (0.0, 1.0, 2.0)


def lock_symbol(run, release_index, length, mean_error_hz):
    """Symbols from the release to the last wrong decision, or None if the trial has not locked."""
    decisions = []
    for cycle, word in run.outputs:
        index = run.inputs.get(cycle - OUTPUT_LATENCY)
        if index is None or index < release_index:
            continue
        rails = unpack_output(word)
        sent = run.source.sent[index]
        decided = [complex(slice_level(rails[2 * pol]), slice_level(rails[2 * pol + 1])) for pol in range(2)]
        decisions.append((index - release_index, decided, [2 * sent[pol] for pol in range(2)]))

    # the turn of each polarization that fits the tail best
    tail = decisions[-TAIL_SYMBOLS:]
    turns = [min(range(4), key=lambda turn: sum(d[pol] != s[pol] * 1j ** turn for _, d, s in tail))
             for pol in range(2)]
    last_wrong = -1
    for symbol, decided, sent in decisions:
        if any(decided[pol] != sent[pol] * 1j ** turns[pol] for pol in range(2)):
            last_wrong = symbol

    lock = last_wrong + 1
    if lock > length - TAIL_SYMBOLS or abs(mean_error_hz) > LOCK_HZ:
        return None
    return lock


def trial(args):
    """One acquisition or pull-in; return args and (lock symbol or None, final freq error in Hz)."""
    kind, offset_hz, error_hz, ramp_hz_per_s, phase_deg, noise, gains, length, seed = args
    run = Run("phase_sweep", seed=seed)
    run.reset(4)
    channel = Channel(seed, offset_hz=offset_hz, ramp_hz_per_s=ramp_hz_per_s,
                      phase=math.radians(phase_deg), noise=noise)
    acquire(run, channel, error_hz, kp=gains[0], ki=gains[1], load=kind == "acquisition")
    release_index = len(run.source.sent)
    errors_hz = []
    for _ in range(length):
        run.step(in_valid=1)
        errors_hz.append(carrier_error(run, channel, len(run.source.sent)))
    mean_error_hz = sum(errors_hz[-TAIL_SYMBOLS:]) / TAIL_SYMBOLS
    return args, (lock_symbol(run, release_index, length, mean_error_hz), errors_hz[-1])


def cases():
    seed = 7000
    for offset_hz, _, _ in ACQUISITIONS:
        for error_hz in ACQUISITION_ERRORS_HZ:
            for ramp in (DOPPLER_RAMP, -DOPPLER_RAMP):
                for noise in ACQUISITION_NOISE:
                    for phase in PHASES:
                        seed += 1
                        yield ("acquisition", offset_hz, error_hz, ramp, phase, noise, RESET_GAINS,
                               ACQUISITION_SYMBOLS, seed)
    for gains, (offsets, length) in PULL_IN.items():
        for magnitude in offsets:
            for sign in (1, -1):
                for noise in PULL_IN_NOISE:
                    for phase in PHASES:
                        seed += 1
                        yield ("pull-in", sign * magnitude, 0.0, 0.0, phase, noise, gains, length, seed)


def describe(args, lock):
    kind, offset_hz, error_hz, ramp, phase, noise, gains, length, _ = args
    what = (f"{offset_hz / 1e6:+.0f} MHz, estimate {error_hz / 1e6:+.2f} MHz off, ramp {ramp / 1e6:+.0f} Hz/us"
            if kind == "acquisition" else f"{offset_hz / 1e6:+.1f} MHz")
    state = f"lock within {lock} symbols" if lock is not None else f"no lock within {length} symbols"
    return (f"phase_sweep: {kind} {what}, kp {gains[0]} ki {gains[1]}, start phase {phase:.1f} degrees, "
            f"noise {noise:.0f}: {state}")


def report(results, kind, gains, key, unit, scale, limit):
    """Print the slowest lock at each magnitude and the largest magnitude that locks within limit."""
    worst = {}
    for args, (lock, _) in results:
        if args[0] != kind or args[6] != gains:
            continue
        magnitude = round(abs(key(args)) / scale, 3)
        slowest, failed, count = worst.get(magnitude, (0, 0, 0))
        if lock is None:
            failed += 1
        else:
            slowest = max(slowest, lock)
        worst[magnitude] = (slowest, failed, count + 1)
    reach = None
    print(f"phase_sweep: {kind} at kp {gains[0]} ki {gains[1]}, slowest lock over every start phase:")
    for magnitude in sorted(worst):
        slowest, failed, count = worst[magnitude]
        note = f"{failed} of {count} trials not locked" if failed else f"all {count} trials locked"
        print(f"phase_sweep:   {magnitude:.2f} {unit}: {note}, the slowest within {slowest} symbols")
        if failed or slowest > limit:
            break
        reach = (magnitude, max(worst[m][0] for m in worst if m <= magnitude))
    if reach is None:
        print(f"phase_sweep:   no magnitude locks within {limit} symbols from every start phase")
    else:
        print(f"phase_sweep:   up to {reach[0]:.2f} {unit} of either sign locks within {reach[1]} symbols "
              f"(limit {limit}) from every start phase")


def main(argv):
    parser = argparse.ArgumentParser(prog="phase_sweep.py")
    parser.add_argument("-j", "--jobs", type=int, default=12)
    parser.add_argument("--quiet", action="store_true", help="print only the trials that do not lock")
    options = parser.parse_args(argv)
    print(f"phase_sweep: {len(PHASES)} start phases {PHASE_STEP} degrees apart from 0 to "
          f"{PHASES[-1]} degrees", flush=True)
    results = []
    with multiprocessing.Pool(options.jobs) as pool:
        for args, result in pool.imap(trial, cases(), chunksize=8):
            results.append((args, result))
            if not options.quiet or result[0] is None:
                print(describe(args, result[0]), flush=True)
    print(f"phase_sweep: {len(results)} trials")
    report(results, "acquisition", RESET_GAINS, lambda args: args[2], "MHz estimate error", 1e6, 3000)
    report(results, "pull-in", RESET_GAINS, lambda args: args[1], "MHz", 1e6, 8000)
    report(results, "pull-in", RUN_GAINS, lambda args: args[1], "MHz", 1e6, 4000)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
