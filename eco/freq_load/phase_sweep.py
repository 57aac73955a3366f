# Carrier acquisition and pull-in over start phases and noise draws
#
# Run in the patched source copy of release 1.2 by make freq-phase-sweep.
# It measures with the bit-exact model the figures of the specification,
# section Acquisition. The phase detector's decisions repeat every quarter
# turn, so the start phases fill a quarter turn: it is cut into bins of
# PHASE_STEP, and each case runs DRAWS trials in every bin, each at its own
# random phase inside the bin and with its own noise draw. It prints
# figures and checks nothing.

import argparse
import math
import multiprocessing
import random
import re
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

# Start phase bins in degrees across a quarter turn
PHASE_STEP = 0.5
PHASE_BINS = int(90 / PHASE_STEP)

# Acquisition: the three steps of section Acquisition at the reset gains,
# both large offsets, a ramp of 200 Hz/us either way
ACQUISITION_ERRORS_HZ = [n * 50e3 for n in range(-10, 11)]
ACQUISITION_NOISE = (1.0, 2.0)
ACQUISITION_SYMBOLS = 6000
ACQUISITION_DRAWS = 2

# Pull-in of a static offset from a zero freq, without a load
PULL_IN = {
    RESET_GAINS: ([n * 100e3 for n in range(1, 9)], 16000),
    RUN_GAINS: ([n * 200e3 for n in range(1, 12)], 10000),
}
PULL_IN_NOISE = (0.0, 1.0, 2.0)
PULL_IN_DRAWS = 3

# The table of section Acquisition: the model test's channel, start phase
# 0.6 rad and noise of 2 codes rms, at the reset gains
TABLE_PHASE_DEG = math.degrees(0.6)
TABLE_ERRORS_HZ = [n * 50e3 for n in range(-20, 21)]
TABLE_NOISE = 2.0
TABLE_SYMBOLS = 11000
TABLE_DRAWS = 100

# Limits of the figures, in symbols
FAST_LIMIT = 3000
SLOW_LIMIT = 9000
NO_LOCK_LIMIT = TABLE_SYMBOLS - TAIL_SYMBOLS
RESET_PULL_IN_LIMIT = 8000
RUN_PULL_IN_LIMIT = 4000

# A figure is stated only where its slowest trial leaves this part of the
# limit to spare, as room for noise draws that the sweep did not try
SPARE = 0.1

# More trials at the largest magnitude of each figure and one step beyond
# it, because a late lock from a cycle slip is rare and most likely there
EDGE_CASES = (
    ("table", 0.40e6),
    ("table", 0.75e6),
    ("acquisition", 0.35e6),
    ("reset pull-in", 0.7e6),
    ("run pull-in", 2.0e6),
    ("table", 0.35e6),
    ("table", 0.70e6),
    ("acquisition", 0.40e6),
    ("reset pull-in", 0.8e6),
    ("run pull-in", 1.8e6),
)
EDGE_TABLE_DRAWS = 300
EDGE_DRAWS = 6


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
    acquire(run, channel, error_hz, kp=gains[0], ki=gains[1], load=kind != "pull-in")
    release_index = len(run.source.sent)
    errors_hz = []
    for _ in range(length):
        run.step(in_valid=1)
        errors_hz.append(carrier_error(run, channel, len(run.source.sent)))
    mean_error_hz = sum(errors_hz[-TAIL_SYMBOLS:]) / TAIL_SYMBOLS
    return args, (lock_symbol(run, release_index, length, mean_error_hz), errors_hz[-1])


def start_phases(seed, draws):
    """Start phases in degrees, draws of them at random inside every bin of the quarter turn."""
    draw = random.Random(seed)
    return [(step + draw.random()) * PHASE_STEP for step in range(PHASE_BINS) for _ in range(draws)]


def cases(only):
    """Every trial of the sweep; the seeds do not depend on the part selected."""
    seed = 20000

    # table at the model test's channel
    for offset_hz, _, _ in ACQUISITIONS:
        for error_hz in TABLE_ERRORS_HZ:
            for ramp in (DOPPLER_RAMP, -DOPPLER_RAMP):
                for _ in range(TABLE_DRAWS):
                    seed += 1
                    if only in (None, "table"):
                        yield ("table", offset_hz, error_hz, ramp, TABLE_PHASE_DEG, TABLE_NOISE, RESET_GAINS,
                               TABLE_SYMBOLS, seed)

    # acquisition from every start phase
    for offset_hz, _, _ in ACQUISITIONS:
        for error_hz in ACQUISITION_ERRORS_HZ:
            for ramp in (DOPPLER_RAMP, -DOPPLER_RAMP):
                for noise in ACQUISITION_NOISE:
                    seed += 1
                    for phase in start_phases(seed, ACQUISITION_DRAWS):
                        seed += 1
                        if only in (None, "acquisition"):
                            yield ("acquisition", offset_hz, error_hz, ramp, phase, noise, RESET_GAINS,
                                   ACQUISITION_SYMBOLS, seed)

    # pull-in from every start phase
    for gains, (offsets, length) in PULL_IN.items():
        for magnitude in offsets:
            for sign in (1, -1):
                for noise in PULL_IN_NOISE:
                    seed += 1
                    for phase in start_phases(seed, PULL_IN_DRAWS):
                        seed += 1
                        if only in (None, "pull-in"):
                            yield ("pull-in", sign * magnitude, 0.0, 0.0, phase, noise, gains, length, seed)

    # more trials at the edge of each figure
    if only not in (None, "edge"):
        return
    for part, magnitude in EDGE_CASES:
        if part == "table":
            for offset_hz, _, _ in ACQUISITIONS:
                for sign in (1, -1):
                    for ramp in (DOPPLER_RAMP, -DOPPLER_RAMP):
                        for _ in range(EDGE_TABLE_DRAWS):
                            seed += 1
                            yield ("table", offset_hz, sign * magnitude, ramp, TABLE_PHASE_DEG, TABLE_NOISE,
                                   RESET_GAINS, TABLE_SYMBOLS, seed)
        elif part == "acquisition":
            for offset_hz, _, _ in ACQUISITIONS:
                for sign in (1, -1):
                    for ramp in (DOPPLER_RAMP, -DOPPLER_RAMP):
                        for noise in ACQUISITION_NOISE:
                            seed += 1
                            for phase in start_phases(seed, EDGE_DRAWS):
                                seed += 1
                                yield ("acquisition", offset_hz, sign * magnitude, ramp, phase, noise,
                                       RESET_GAINS, ACQUISITION_SYMBOLS, seed)
        else:
            gains = RESET_GAINS if part == "reset pull-in" else RUN_GAINS
            for sign in (1, -1):
                for noise in PULL_IN_NOISE:
                    seed += 1
                    for phase in start_phases(seed, EDGE_DRAWS):
                        seed += 1
                        yield ("pull-in", sign * magnitude, 0.0, 0.0, phase, noise, gains, PULL_IN[gains][1], seed)


def describe(args, lock):
    kind, offset_hz, error_hz, ramp, phase, noise, gains, length, seed = args
    what = (f"{offset_hz / 1e6:+.1f} MHz" if kind == "pull-in" else
            f"{offset_hz / 1e6:+.0f} MHz, estimate {error_hz / 1e6:+.2f} MHz off, ramp {ramp / 1e6:+.0f} Hz/us")
    state = f"lock within {lock} symbols" if lock is not None else f"no lock within {length - TAIL_SYMBOLS} symbols"
    return (f"phase_sweep: {kind} {what}, kp {gains[0]} ki {gains[1]}, start phase {phase:.3f} degrees, "
            f"noise {noise:.0f}, seed {seed}: {state}")


def tally(results, select, key):
    """Group the lock symbols of the selected trials by key; None stands for a trial that did not lock."""
    groups = {}
    for args, (lock, _) in results:
        if select(args):
            groups.setdefault(key(args), []).append(lock)
    return groups


def line(label, locks, limits):
    failed = sum(lock is None for lock in locks)
    slowest = max((lock for lock in locks if lock is not None), default=0)
    later = ", ".join(f"{sum(lock is None or lock > limit for lock in locks)} later than {limit}" for limit in limits)
    print(f"phase_sweep:   {label}: {len(locks)} trials, {failed} not locked, slowest {slowest}, {later}")


def reach(groups, limit):
    """Largest magnitude up to which every trial of both signs locked with SPARE of limit to spare."""
    best = None
    for magnitude in sorted({abs(key) for key in groups}):
        locks = [lock for key, series in groups.items() if abs(key) <= magnitude for lock in series]
        if any(lock is None or lock > limit * (1 - SPARE) for lock in locks):
            break
        best = (magnitude, max(locks), len(locks))
    return best


def report_reach(groups, limit, unit):
    best = reach(groups, limit)
    if best is None:
        print(f"phase_sweep:   no magnitude locks within {limit} symbols with {SPARE:.0%} to spare in every trial")
    else:
        print(f"phase_sweep:   figure: up to {best[0]:.2f} {unit} of either sign every one of {best[2]} trials "
              f"locked within {limit} symbols, the slowest within {best[1]}")


def report_table(results):
    print(f"phase_sweep: table, start phase 0.6 rad, noise {TABLE_NOISE:.0f}, kp {RESET_GAINS[0]} "
          f"ki {RESET_GAINS[1]}, both ramps:")
    for offset_hz, _, _ in ACQUISITIONS:
        groups = tally(results, lambda args: args[0] == "table" and args[1] == offset_hz,
                       lambda args: round(args[2] / 1e6, 3))
        for error in sorted(groups):
            line(f"{offset_hz / 1e6:+.0f} MHz, estimate {error:+.2f} MHz off", groups[error],
                 (FAST_LIMIT, SLOW_LIMIT, NO_LOCK_LIMIT))
    groups = tally(results, lambda args: args[0] == "table", lambda args: round(args[2] / 1e6, 3))
    for limit in (FAST_LIMIT, SLOW_LIMIT):
        report_reach(groups, limit, "MHz estimate error")


def report_sweep(results, kind, gains, field, unit, limit):
    print(f"phase_sweep: {kind} at kp {gains[0]} ki {gains[1]} from every start phase bin:")
    groups = tally(results, lambda args: args[0] == kind and args[6] == gains,
                   lambda args: round(args[field] / 1e6, 3))
    for magnitude in sorted({abs(key) for key in groups}):
        locks = [lock for key, series in groups.items() if abs(key) == magnitude for lock in series]
        line(f"{magnitude:.2f} {unit}", locks, (limit,))
    report_reach(groups, limit, unit)


TRIAL_LINE = re.compile(
    r"phase_sweep: (?P<kind>table|acquisition|pull-in) (?P<offset>[+-][0-9.]+) MHz"
    r"(?:, estimate (?P<error>[+-][0-9.]+) MHz off, ramp (?P<ramp>[+-][0-9]+) Hz/us)?"
    r", kp (?P<kp>[0-9]+) ki (?P<ki>[0-9]+), start phase (?P<phase>[0-9.]+) degrees, noise (?P<noise>[0-9]+)"
    r", seed (?P<seed>[0-9]+): (?:lock within (?P<lock>[0-9]+)|no lock within [0-9]+) symbols$")


def read_logs(paths):
    """Trials printed by earlier runs; the length and the final error are not printed and stay None."""
    results = []
    for path in paths:
        with open(path) as log:
            for text in log:
                if ", seed " not in text:
                    continue
                match = TRIAL_LINE.match(text.rstrip("\n"))
                if match is None:
                    raise ValueError(f"{path}: cannot read the trial line {text.strip()!r}")
                fields = match.groupdict()
                args = (fields["kind"], float(fields["offset"]) * 1e6, float(fields["error"] or 0) * 1e6,
                        float(fields["ramp"] or 0) * 1e6, float(fields["phase"]), float(fields["noise"]),
                        (int(fields["kp"]), int(fields["ki"])), None, int(fields["seed"]))
                results.append((args, (None if fields["lock"] is None else int(fields["lock"]), None)))
    seeds = [args[8] for args, _ in results]
    if len(set(seeds)) != len(seeds):
        raise ValueError("a seed appears twice in the logs")
    return results


def main(argv):
    parser = argparse.ArgumentParser(prog="phase_sweep.py")
    parser.add_argument("-j", "--jobs", type=int, default=12)
    parser.add_argument("--only", choices=("table", "acquisition", "pull-in", "edge"), help="run one part alone")
    parser.add_argument("--quiet", action="store_true", help="print only the trials that do not lock")
    parser.add_argument("--from-log", nargs="+", metavar="LOG", help="report on the trials of earlier logs")
    options = parser.parse_args(argv)

    # report on earlier runs
    if options.from_log:
        results = read_logs(options.from_log)
        print(f"phase_sweep: {len(results)} trials from {len(options.from_log)} logs")
        report(results)
        return 0

    print(f"phase_sweep: {PHASE_BINS} start phase bins of {PHASE_STEP} degrees across a quarter turn, "
          f"{ACQUISITION_DRAWS} acquisition and {PULL_IN_DRAWS} pull-in trials in each and {EDGE_DRAWS} more at the "
          f"edge of each figure, each with its own phase in the bin and its own noise draw", flush=True)

    # run every trial
    results = []
    with multiprocessing.Pool(options.jobs) as pool:
        for args, result in pool.imap(trial, cases(options.only), chunksize=8):
            results.append((args, result))
            if not options.quiet or result[0] is None:
                print(describe(args, result[0]), flush=True)
    print(f"phase_sweep: {len(results)} trials")
    report(results)
    return 0


def report(results):
    report_table(results)
    report_sweep(results, "acquisition", RESET_GAINS, 2, "MHz estimate error", FAST_LIMIT)
    report_sweep(results, "pull-in", RESET_GAINS, 1, "MHz", RESET_PULL_IN_LIMIT)
    report_sweep(results, "pull-in", RUN_GAINS, 1, "MHz", RUN_PULL_IN_LIMIT)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
