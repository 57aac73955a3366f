# Gingham-EQ test scenarios

import copy
import math
import sys

import numpy as np

from model import gingham_eq as eq
from model.channel import Channel, slice_level, unpack_output
from model.stimulus import OUTPUT_LATENCY, Run, Source, control_word, header, packet

TURN = 1 << 32

# The loop must lock within 3,000 symbols of the first, and every later
# decision must be right up to a turn by a multiple of 90 degrees.
DECISION_START = 3000
DECISION_SYMBOLS = 2000


def read_request(opcode, index=0):
    return packet([header(opcode, index, 0)])


def write_control(index=0, junk=0, **fields):
    return packet([header(eq.OP_WRITE_CONTROL, index, 1), control_word(junk=junk, **fields)])


def preload(taps, index=0, junk=0):
    words = [header(eq.OP_PRELOAD_TAPS, index, len(taps))]
    words += [(tap & 0xFFF) | (junk << 12 & 0xFFFFF000) for tap in taps]
    return packet(words)


def identity_taps(taps, gain=1024):
    return diagonal_taps(taps, [gain] * 4)


def diagonal_taps(taps, gains):
    values = [0] * (16 * taps)
    for o in range(4):
        values[16 + 5 * o] = gains[o]
    return values


def large_step(before, after):
    """True when a tap moved by at least 2048 and stayed inside its range."""
    return any(abs(b - a) >= 2048 and -2048 < b < 2047 for a, b in zip(before, after))


def active_taps(model):
    return [model.active_tap(j) for j in range(16 * model.taps)]


def symbol_errors(run, first_cycle, last_cycle=None):
    """Decision errors of outputs from first_cycle on, allowing a 90 degree turn per polarization."""
    counts = np.zeros((2, 4), dtype=int)
    total = 0
    for cycle, word in run.outputs:
        if cycle < first_cycle or cycle - 9 not in run.inputs:
            continue
        if last_cycle is not None and cycle > last_cycle:
            continue
        symbol = run.source.sent[run.inputs[cycle - 9]]
        rails = unpack_output(word)
        total += 1
        for pol in range(2):
            decided = complex(slice_level(rails[2 * pol]), slice_level(rails[2 * pol + 1]))
            sent = 2 * symbol[pol]
            for turn in range(4):
                if decided != sent * 1j ** turn:
                    counts[pol][turn] += 1
    return total, int(counts[0].min() + counts[1].min())


def check_decisions(run, start, what):
    """Check every decision of the symbols from DECISION_START after start, and mark them for the testbench.

    start is the edge that accepts the segment's first symbol, and the
    segment's symbols run to the present cycle.
    """
    first = start + DECISION_START + OUTPUT_LATENCY
    last = run.cycle - 1
    total, errors = symbol_errors(run, first, last)
    marked = run.mark_decisions(first, last)
    print(f"scenarios: {run.name} {what}: {errors} of {2 * total} polarization decisions wrong "
          f"from symbol {DECISION_START} on (cycles {first} to {last})")
    run.check(total > 0 and marked == total, f"{run.name}: {what}: {marked} of {total} outputs marked")
    run.check(errors == 0, f"{run.name}: {what}: {errors} of {2 * total} polarization decisions wrong "
              f"from symbol {DECISION_START} on under the best turn")
    return errors


def carrier_error(run, channel, index):
    """Offset error of freq against the channel, in Hz at 1 GBd."""
    estimate = (run.model.freq / 1024.0) / TURN
    return (estimate - channel.offset_at(index)) * channel.symbol_rate


def always(cycle):
    return 1


def every(period, phase=0):
    return lambda cycle: int(cycle % period == phase)


def chance(run, probability):
    return lambda cycle: int(run.random.random() < probability)


def advance(run, until, limit, valid=always, ready=always, what="event"):
    if not run.run(limit, valid=valid, ready=ready, until=until):
        raise RuntimeError(f"{run.name}: {what} not reached by cycle {run.cycle}")


def mild_channel(seed, **changes):
    settings = dict(offset_hz=200e3, phase=0.1, mix_angle=0.08, skew=0.05, noise=1.5)
    settings.update(changes)
    return Channel(seed, **settings)


def test_taps(run, spread=24):
    values = identity_taps(run.taps, gain=1000)
    for j in range(16 * run.taps):
        if values[j] == 0:
            values[j] = int(run.random.integers(-spread, spread + 1))
    return values


def junk_word(run):
    return int(run.random.integers(0, 1 << 20))


def response_taps(run):
    words = run.last_response(eq.OP_READ_TAPS)
    return None if words is None else [eq.signed(word, 12) for word in words[1:]]


def response_status(run):
    words = run.last_response(eq.OP_READ_STATUS)
    return None if words is None else words[1:]


def reset_status(status):
    return status is not None and status[0] == 0 and status[1] >> 16 == 0 and status[2] == control_word()


def settle(run, valid=always, ready=always):
    run.wait_idle(valid=valid, ready=ready)


# ---------------------------------------------------------------- workload

def workload():
    run = Run("workload", seed=101)
    channel = Channel(102, offset_hz=300e3, ramp_hz_per_s=5e9, phase=0.2, mix_angle=0.1,
                      skew=0.1, noise=2.0)
    run.source = Source(channel)
    run.reset(4)

    # poll status every 8 clocks, read the taps once between updates
    readback_done = False
    while run.cycle < 20000:
        c = run.cycle
        if (not readback_done and len(run.commits) == 3
                and run.cycle - run.commits[-1] >= 1200 and run.idle()):
            run.send(read_request(eq.OP_READ_TAPS, index=0x5A))
            readback_done = True
        elif c % 8 == 0 and not run.queue:
            run.send(read_request(eq.OP_READ_STATUS, index=c // 8 & 0xFF))
        run.step(in_valid=1)

    spacings = [b - a for a, b in zip(run.commits, run.commits[1:])]
    total, errors = symbol_errors(run, run.cycle - 2048)
    start = eq.reset_taps(run.taps)
    changed = sum(1 for j, value in enumerate(active_taps(run.model))
                  if value != start[j // 16][j % 16 // 4][j % 4])
    run.fact("commits", len(run.commits))
    run.fact("update_spacing", spacings[-1] if spacings else 0)
    run.fact("taps_changed", changed)

    # One capture and one walk come before the first commit, with 16 clocks
    # of pipeline and drain.
    first = run.commits[0] - min(run.inputs) if run.commits else None
    print(f"scenarios: workload first commit {first} clocks after the first input, "
          f"then one per {spacings[-1] if spacings else None} clocks")
    run.check(first == 1024 * (run.taps + 1) + 16, f"workload: first commit {first} clocks after the first input")
    run.check(len(run.commits) >= 5, f"workload: {len(run.commits)} updates, at least 5 needed")
    run.check(all(s == 1024 * run.taps for s in spacings), f"workload: update spacings {spacings}")
    run.check(changed >= 8, f"workload: only {changed} taps moved from reset")
    run.check(errors == 0, f"workload: {errors} decision errors in the last {total} symbols")
    run.check(run.last_response(eq.OP_READ_TAPS) is not None, "workload: no tap read-back")
    return run


# ---------------------------------------------------------------- phase step

def step_symbols(constant_count):
    def make(channel, count):
        block = channel.random_symbols(count)
        for n in range(count):
            if channel.symbol_index + n < constant_count:
                block[n] = (48 + 48j, 48 - 48j)
        return block
    return make


def phase_step():
    run = Run("phase_step", seed=201)
    step_symbol = 400
    for segment, step in enumerate((0.25, -0.25)):
        channel = Channel(202 + segment)
        channel.add_phase_step(step_symbol, step)
        run.source = Source(channel, step_symbols(step_symbol + 100))
        start = run.cycle
        run.reset(4)
        run.send(write_control(freeze_taps=1, kp=11, ki=10))
        run.run(900)

        # find the rotated and the corrected output
        outputs = [(c, w) for c, w in run.outputs if c > start]
        reference = outputs[20][1]
        rotated = next(i for i, (c, w) in enumerate(outputs) if w != reference)
        corrected = next(i for i in range(rotated, len(outputs)) if outputs[i][1] != outputs[rotated][1])
        latency = outputs[corrected][0] - outputs[rotated][0]

        def turn(word):
            y = unpack_output(word)
            p = unpack_output(reference)
            return y[1] * p[0] - y[0] * p[1] + y[3] * p[2] - y[2] * p[3]

        before = turn(outputs[rotated][1])
        after = turn(outputs[corrected][1])
        print(f"scenarios: phase_step {step:+.2f} rad, rotation {before} then {after} after {latency} clocks")
        run.check(latency == 10, f"phase_step: correction after {latency} clocks")
        run.check(abs(after) < abs(before) and before * step > 0,
                  f"phase_step: rotation {before} becomes {after}")
        total, errors = symbol_errors(run, run.cycle - 300)
        run.check(errors == 0, f"phase_step: {errors} decision errors after the step")
    run.fact("step_rad", 0.25)
    run.fact("kp", 11)

    # acquire a carrier 0.5 rad off from reset, with no request
    # A purely decision-directed detector has stable false locks near 28 and
    # 36 degrees, and 0.5 rad (28.6 degrees) starts next to one.
    run.source = Source(Channel(204, phase=0.5, noise=1.0))
    run.reset(4)
    start = run.cycle
    run.run(DECISION_START + DECISION_SYMBOLS + OUTPUT_LATENCY)
    check_decisions(run, start, "acquisition from 0.5 rad")
    run.fact("acquisition_phase_rad", 0.5)
    return run


# ---------------------------------------------------------------- bubbles

def bubbles():
    run = Run("bubbles", seed=301)
    run.source = Source(mild_channel(302))
    run.reset(4)
    valid = every(4)
    waiting = 0
    while run.cycle < 16600:
        if run.cycle % 256 == 128 and not run.queue:
            run.send(read_request(eq.OP_READ_STATUS, index=run.cycle >> 8))
        run.step(in_valid=valid(run.cycle))
        model = run.model
        if model.commit_ready and model.cap_active:
            waiting += 1
    spacings = [b - a for a, b in zip(run.commits, run.commits[1:])]
    total, errors = symbol_errors(run, run.cycle - 4096)
    run.fact("commits", len(run.commits))
    run.fact("update_spacing", spacings[-1] if spacings else 0)
    print(f"scenarios: bubbles commits {spacings} clocks apart, held {waiting} clocks in all by captures "
          f"that outlast walks of {1024 * run.taps} reads")
    run.check(len(run.commits) >= 3, f"bubbles: {len(run.commits)} updates")
    run.check(len(set(spacings)) == 1 and spacings[0] >= 4096, f"bubbles: update spacings {spacings}")
    run.check(waiting > 0, "bubbles: no commit ever waited for a capture")
    run.check(errors == 0, f"bubbles: {errors} decision errors in the last {total} symbols")
    return run


# ---------------------------------------------------------------- carrier

def offset_ramp():
    run = Run("offset_ramp", seed=401)
    channel = Channel(402, offset_hz=2.5e6, ramp_hz_per_s=2e11, phase=0.0, noise=2.0)
    run.source = Source(channel)
    run.reset(4)
    run.send(write_control(kp=11, ki=15, junk=junk_word(run)))
    run.run(6, valid=lambda c: 0)
    ready = chance(run, 0.5)
    while run.cycle < 10000:
        if run.cycle % 1024 == 512 and not run.queue:
            run.send(read_request(eq.OP_READ_OFFSET, index=run.cycle >> 10))
        run.step(in_valid=1, cfg_out_ready=ready(run.cycle))
    error_hz = carrier_error(run, channel, len(run.source.sent))
    total, errors = symbol_errors(run, run.cycle - 3000)
    run.fact("offset_start_hz", 2.5e6)
    run.fact("offset_end_hz", round(channel.offset_at(len(run.source.sent)) * 1e9))
    run.fact("kp", 11)
    run.fact("ki", 15)
    print(f"scenarios: offset_ramp ends with freq {error_hz:+.0f} Hz off the channel")
    run.check(abs(error_hz) < 100e3, f"offset_ramp: freq is {error_hz:.0f} Hz off")
    run.check(errors == 0, f"offset_ramp: {errors} decision errors in the last {total} symbols")
    return run


def low_bandwidth():
    run = Run("low_bandwidth", seed=501)
    offset = 20e3
    channel = Channel(502, offset_hz=offset, phase=0.0, noise=1.5)
    run.source = Source(channel)
    run.reset(4)
    run.send(write_control(kp=5, ki=4))
    run.run(6, valid=lambda c: 0)
    trace = []
    while run.cycle < 12000:
        if run.cycle % 1024 == 0 and not run.queue:
            run.send(read_request(eq.OP_READ_OFFSET, index=run.cycle >> 10))
        run.step(in_valid=1)
        if run.cycle % 250 == 0:
            trace.append(run.model.freq / 1024.0 / TURN * 1e9)
    peak = max(trace)
    after_peak = min(trace[trace.index(peak):])
    total, errors = symbol_errors(run, run.cycle - 4000)
    print(f"scenarios: low_bandwidth freq peaks at {peak:.0f} Hz, then no lower than {after_peak:.0f} Hz, "
          f"ends at {trace[-1]:.0f} Hz for {offset:.0f} Hz")
    run.fact("offset_hz", offset)
    run.fact("kp", 5)
    run.fact("ki", 4)
    run.check(peak < 1.15 * offset and after_peak > 0.85 * offset,
              f"low_bandwidth: freq rings between {after_peak:.0f} and {peak:.0f} Hz")
    run.check(abs(trace[-1] - offset) < 0.1 * offset, f"low_bandwidth: freq ends at {trace[-1]:.0f} Hz")
    run.check(errors == 0, f"low_bandwidth: {errors} decision errors in the last {total} symbols")

    # clamp freq at both ends with the largest integral gain
    run.send(write_control(kp=5, ki=31))
    limits = set()
    for _ in range(60):
        run.step(in_valid=1)
        if run.model.freq in (-(1 << 41), (1 << 41) - 1):
            limits.add(run.model.freq)
    run.send(read_request(eq.OP_READ_OFFSET, index=0x20))
    settle(run)
    print(f"scenarios: low_bandwidth at ki = 31 clamps freq at {sorted(limits)}")
    run.check(len(limits) == 2, f"low_bandwidth: freq clamped only at {sorted(limits)}")
    run.run(20)
    return run


# ---------------------------------------------------------------- input headroom

def headroom_symbols(fraction):
    def make(channel, count):
        block = channel.random_symbols(count)
        pick = channel.random.random(count) < fraction
        block[pick, :] = 48 + 48j
        return block
    return make


def unmix_taps(taps, angle, gain=1024):
    values = [0] * (16 * taps)
    c = round(gain * math.cos(angle))
    s = round(gain * math.sin(angle))
    for part in range(2):
        values[16 + 4 * part + part] = c
        values[16 + 4 * part + 2 + part] = s
        values[16 + 4 * (2 + part) + part] = -s
        values[16 + 4 * (2 + part) + 2 + part] = c
    return values


def unmix_angle(values):
    return math.degrees(math.atan2(values[16 + 2], values[16]))


def corner_symbols(channel, count):
    """Full-scale corners in the four quadrants, with Y opposite to X."""
    block = np.empty((count, 2), dtype=complex)
    for n in range(count):
        corner = 200 * 1j ** n * (1 + 1j)
        block[n] = (corner, -corner)
    return block


def rotator_clips(model):
    """(rail, positive) for each rail of the symbol in L3 that the rotator will saturate."""
    valid, products = model.l3
    clips = set()
    if not valid:
        return clips
    for pair in range(4):
        p1, p2, p3, p4 = products[4 * pair:4 * pair + 4]
        for part, total in enumerate((p1 + p2, p3 - p4)):
            rounded = (total + 256) >> 9
            if not -128 <= rounded <= 127:
                clips.add((2 * pair + part, rounded > 0))
    return clips


def overflow_window(value):
    """True when a sum leaves 13 bits but not 14, so that at mu = 0 only bit 12 differs from the sign."""
    return 4096 <= value < 8192 or -8192 <= value < -4096


def update_at_mu(run, values, wait, mu=0, sum_index=15):
    """Preload at mu and run to the update; return the positions' sums of one tap and the clocks it took.

    sum_index is 4 * output rail + input rail, 15 for YQ.
    """
    run.send(write_control(mu=mu))
    count = apply_preload(run, values, 0x46)
    gradients = []
    for clocks in range(wait):
        model = run.model
        if model.update_count != count:
            return gradients, clocks
        if model.done is not None and not model.flush:
            gradients.append(model.acc[sum_index])
        run.step(in_valid=1)
    return gradients, None


def overflow_nudge(run, settled, tap, wait, first=40, trials=8, window=(4096, 8192), mu=0, sum_index=15):
    """Step on one tap that puts a position 0 gradient in a window, by default the YQ one in 4,096 to 8,191.

    Each trial runs a copy of the run. The second trial takes no step, and the
    later ones follow the secant of the last two towards the middle of the
    window.
    """
    low, high = window
    middle = (low + high) // 2
    tried = []
    step = first
    for _ in range(trials):
        values = list(settled)
        values[tap] += step
        gradients, _ = update_at_mu(copy.deepcopy(run), values, wait, mu, sum_index)
        gradient = gradients[0] if gradients else 0
        if low <= gradient < high:
            return step, gradient
        tried.append((step, gradient))
        if len(tried) == 1:
            step -= first
            continue
        (s0, g0), (s1, g1) = tried[-2:]
        slope = (g1 - g0) / (s1 - s0) if g1 != g0 else -1.0
        target = s1 + round((middle - g1) / slope)
        step = target if target not in [s for s, _ in tried] else s1 + (1 if (middle - g1) * slope > 0 else -1)
    return None, None


def mixed_polarization():
    run = Run("mixed_polarization", seed=601)
    channel = Channel(602, mix_angle=math.pi / 4, phase=math.pi / 4, noise=1.0)
    run.source = Source(channel, headroom_symbols(0.25))
    run.reset(4)

    # start from a coarse inverse of the mix, 10 degrees short
    start = unmix_taps(run.taps, math.radians(35))
    run.send(preload(start, junk=junk_word(run)))
    run.run(20000)
    run.send(read_request(eq.OP_READ_TAPS, index=0x45))
    settle(run)
    final = response_taps(run)
    total, errors = symbol_errors(run, run.cycle - 4000)
    angle = unmix_angle(final)
    print(f"scenarios: mixed_polarization taps unmix {angle:.1f} degrees, input peak {run.source.peak}")
    run.fact("start_angle_deg", 35)
    run.fact("final_angle_deg", round(angle, 1))
    run.check(run.source.peak <= 100 and run.source.clipped == 0,
              f"mixed_polarization: input peak {run.source.peak}, {run.source.clipped} clipped")
    run.check(angle > 38.0, f"mixed_polarization: taps unmix only {angle:.1f} degrees")
    run.check(errors == 0, f"mixed_polarization: {errors} decision errors in the last {total} symbols")

    # saturate every rotator rail both ways
    # The loop holds the carrier near 45 degrees here, so full-scale corners
    # rotate past full scale on one rail of each polarization and sample.
    channel_source = run.source
    run.source = Source(Channel(603), corner_symbols)
    clips = set()
    for _ in range(24):
        run.step(in_valid=1)
        clips |= rotator_clips(run.model)
    run.source = channel_source
    run.run(100)
    print(f"scenarios: mixed_polarization corners saturate {len(clips)} of 16 rail and sign pairs")
    run.fact("rotator_clips", len(clips))
    run.check(len(clips) == 16, f"mixed_polarization: corners saturate only {sorted(clips)}")

    # overflow one update sum in bit 12 alone
    # Moving the YQ tap of position 1 off its settled value moves the YQ
    # gradient of position 0 by about 4,000 per step. The step is searched from
    # +40, which suits TAPS = 2, until that gradient lies between 2^12 and 2^13,
    # so that at mu = 0 only the lowest overflow bit saturates the tap.
    diagonal = 16 + 5 * 3
    settled = active_taps(run.model)
    wait = 1024 * (run.taps + 1) + 64
    step, window_gradient = overflow_nudge(run, settled, diagonal, wait)
    run.check(step is not None, "mixed_polarization: no step on the YQ tap puts the gradient in the overflow window")
    nudged = list(settled)
    nudged[diagonal] += step or 0
    print(f"scenarios: mixed_polarization YQ tap of position 1 moved by {step} from {settled[diagonal]}, "
          f"position 0 YQ gradient sum {window_gradient} lies in the 4,096 to 8,191 window")

    # wait for the update at mu = 0 and read it back
    count = run.model.update_count
    gradients, clocks = update_at_mu(run, nudged, wait)
    print(f"scenarios: mixed_polarization update wait {wait} clocks for an update {clocks} after the preload")
    run.check(clocks is not None, f"mixed_polarization: no update within {wait} clocks of the mu = 0 preload")
    run.send(read_request(eq.OP_READ_TAPS, index=0x47))
    settle(run)
    stepped = response_taps(run)
    print(f"scenarios: mixed_polarization YQ gradients {gradients} at mu = 0, "
          f"taps {nudged[15]} and {nudged[diagonal]} become {stepped[15]} and {stepped[diagonal]}")
    run.fact("yq_gradients", " ".join(str(value) for value in gradients))
    run.check(run.model.update_count == count + 1 and overflow_window(gradients[0]) and stepped[15] == 2047,
              f"mixed_polarization: YQ gradients {gradients} at mu = 0 give tap {stepped[15]}")
    run.run(50)

    # keep one update sum inside 12 bits at mu = 0
    # The XQ gradient of position 0 is brought between -2^11 and 2^11 by the
    # XQ tap of position 1. No overflow bit is then set, so the tap takes the
    # whole sum, and overflow bit 1 must stay clear even though the sum's
    # bit 13 equals its sign.
    xq_diagonal = 16 + 5 * 1
    step, window_gradient = overflow_nudge(run, settled, xq_diagonal, wait, window=(-2048, 2048), sum_index=5)
    run.check(step is not None, "mixed_polarization: no step on the XQ tap puts the gradient within 2^11")
    nudged = list(settled)
    nudged[xq_diagonal] += step or 0
    print(f"scenarios: mixed_polarization XQ tap of position 1 moved by {step} from {settled[xq_diagonal]}, "
          f"position 0 XQ gradient sum {window_gradient} lies within 2^11")
    count = run.model.update_count
    gradients, clocks = update_at_mu(run, nudged, wait, sum_index=5)
    run.check(clocks is not None, f"mixed_polarization: no update within {wait} clocks of the second mu = 0 preload")
    run.send(read_request(eq.OP_READ_TAPS, index=0x48))
    settle(run)
    stepped = response_taps(run)
    print(f"scenarios: mixed_polarization XQ gradients {gradients} at mu = 0, tap {nudged[5]} becomes {stepped[5]}")
    run.fact("xq_gradients", " ".join(str(value) for value in gradients))
    run.check(run.model.update_count == count + 1 and gradients and -2048 <= gradients[0] < 2048
              and -2048 < stepped[5] < 2047 and stepped[5] == nudged[5] + gradients[0],
              f"mixed_polarization: XQ gradients {gradients} at mu = 0 give tap {stepped[5]}")
    run.run(50)

    # overflow one update sum in bit 16 alone at mu = 4
    # The YQ gradient of position 0 is stepped into 2^16 to 2^17 - 1. At
    # mu = 4 the shift keeps sum bits 3 to 16, so only overflow bit 4
    # saturates the tap, and the shifted sum alone would wrap negative.
    step, window_gradient = overflow_nudge(run, settled, diagonal, wait, window=(1 << 16, 1 << 17), mu=4)
    run.check(step is not None, "mixed_polarization: no step on the YQ tap puts the gradient in 2^16 to 2^17")
    nudged = list(settled)
    nudged[diagonal] += step or 0
    print(f"scenarios: mixed_polarization YQ tap of position 1 moved by {step} from {settled[diagonal]}, "
          f"position 0 YQ gradient sum {window_gradient} lies in the 65,536 to 131,071 window")
    count = run.model.update_count
    gradients, clocks = update_at_mu(run, nudged, wait, mu=4)
    run.check(clocks is not None, f"mixed_polarization: no update within {wait} clocks of the mu = 4 preload")
    run.send(read_request(eq.OP_READ_TAPS, index=0x49))
    settle(run)
    stepped = response_taps(run)
    print(f"scenarios: mixed_polarization YQ gradients {gradients} at mu = 4, tap {nudged[15]} becomes {stepped[15]}")
    run.fact("yq_gradients_mu4", " ".join(str(value) for value in gradients))
    run.check(run.model.update_count == count + 1 and gradients and (1 << 16) <= gradients[0] < (1 << 17)
              and stepped[15] == 2047,
              f"mixed_polarization: YQ gradients {gradients} at mu = 4 give tap {stepped[15]}")
    run.run(50)
    return run


# ---------------------------------------------------------------- preload

def apply_preload(run, values, index, valid=always):
    """Send a preload and step through the clock that loads it."""
    count = run.model.update_count
    run.send(preload(values, index=index, junk=junk_word(run)))
    advance(run, lambda m: m.preload_go, 400, valid=valid, what="preload")
    run.step(in_valid=valid(run.cycle))
    return count


def preload_commit():
    run = Run("preload_commit", seed=701)
    run.source = Source(mild_channel(702))
    run.reset(4)

    # preload during a walk
    advance(run, lambda m: m.walk_active and m.walk_j >= 1500, 4000, what="first walk")
    first = test_taps(run)
    count = apply_preload(run, first, 1)
    model = run.model
    run.check(active_taps(model) == first, "preload_commit: preload in a walk did not load")
    run.check(not model.walk_active and model.update_count == count,
              "preload_commit: walk survived the preload")
    run.send(read_request(eq.OP_READ_TAPS, index=2))
    run.send(read_request(eq.OP_READ_STATUS, index=3))
    settle(run)
    run.check(response_taps(run) == first, "preload_commit: read-back differs from the preload")

    # preload whose last word lands two edges before a commit
    commit = run.lookahead(6000, until=lambda m: m.commit_now)
    run.run(commit - (16 * run.taps + 2) - run.cycle)
    second = test_taps(run)
    count = run.model.update_count
    run.send(preload(second, index=4, junk=junk_word(run)))
    run.run(commit - run.cycle)
    model = run.model
    run.check(model.preload_go and model.commit_ready, "preload_commit: preload missed the commit clock")
    run.step(in_valid=1)
    model = run.model
    run.check(active_taps(model) == second and model.update_count == count,
              "preload_commit: commit won the tie with the preload")
    run.fact("tie_cycle", commit)

    # preload against a commit held by a slow capture
    advance(run, lambda m: m.walk_active, 2000, what="walk after the tie")
    slow = every(4)
    advance(run, lambda m: m.commit_ready and m.cap_active, 4000, valid=slow, what="held commit")
    run.run(200, valid=slow)
    third = test_taps(run)
    count = apply_preload(run, third, 5, valid=slow)
    model = run.model
    run.check(active_taps(model) == third and model.update_count == count and not model.commit_ready,
              "preload_commit: held commit survived the preload")
    run.fact("held_commit_cycle", run.cycle)
    run.send(read_request(eq.OP_READ_STATUS, index=6))
    run.send(read_request(eq.OP_READ_TAPS, index=7))
    settle(run, valid=slow)
    run.run(600, valid=slow)

    # preload in the clock after a walk's last read
    last_read = run.lookahead(6000, until=lambda m: m.walk_active and m.walk_j == 1024 * run.taps - 1)
    run.run(last_read + 1 - (16 * run.taps + 2) - run.cycle)
    fourth = test_taps(run)
    count = run.model.update_count
    run.send(preload(fourth, index=8, junk=junk_word(run)))
    run.run(last_read + 1 - run.cycle)
    model = run.model
    pins = model.read_pins
    run.check(model.preload_go and pins is not None and pins["k"] == run.taps - 1 and pins["last"],
              "preload_commit: preload missed the clock after the last read")
    run.step(in_valid=1)

    # run past the capture that follows, where a stray commit would land
    advance(run, lambda m: m.walk_active, 2000, what="walk after the last-read preload")
    run.run(20)
    model = run.model
    run.check(active_taps(model) == fourth and model.update_count == count,
              "preload_commit: flushed last read still committed")
    run.fact("last_read_preload_cycle", last_read + 1)
    print(f"scenarios: preload_commit preloads tie a commit at cycle {commit} and land in the clock "
          f"after read {1024 * run.taps - 1} at cycle {last_read + 1}")
    run.send(read_request(eq.OP_READ_TAPS, index=9))
    run.send(read_request(eq.OP_READ_STATUS, index=10))
    settle(run)
    run.check(response_taps(run) == fourth, "preload_commit: read-back differs from the last preload")
    run.run(100)
    return run


# ---------------------------------------------------------------- read-back

def readback_stall():
    run = Run("readback_stall", seed=801)
    run.source = Source(mild_channel(802))
    run.reset(4)
    taps = run.taps

    # These gains sit just above the channel's, so with mu = 1 the first
    # update moves a tap by more than half the range without saturating it.
    run.send(write_control(mu=1))
    start_taps = diagonal_taps(taps, [1043, 1040, 1046, 1045])
    apply_preload(run, start_taps, 1)
    advance(run, lambda m: m.walk_active and m.walk_j >= 100, 2000, what="first walk")
    run.send(write_control(mu=eq.MU_RESET))

    # ask for the taps just before the second walk ends
    advance(run, lambda m: m.update_count == 1, 6000, what="first update")
    run.check(large_step(start_taps, active_taps(run.model)), "readback_stall: no large unsaturated tap step")
    last_read = run.lookahead(4000, until=lambda m: m.walk_active and m.walk_j == 1024 * taps - 1)
    run.run(last_read - 20 - run.cycle)
    before = active_taps(run.model)
    start = run.cycle
    run.send(read_request(eq.OP_READ_TAPS, index=9))

    # take a few words, then hold the rest past the next walk's read 1,023
    def ready(cycle):
        if cycle < start + 60:
            return int(cycle % 3 == 0)
        return int(cycle >= start + 1260)

    stall = 0
    while run.cycle < start + 1400:
        run.step(in_valid=1, cfg_out_ready=ready(run.cycle))
        model = run.model
        if model.walk_active and model.walk_j == 1023 and model.commit_ready:
            stall += 1
    end = run.responses[-1][0]
    run.check(response_taps(run) == before, "readback_stall: read-back mixes tap sets")
    run.check(len(run.commits) == 2 and run.commits[-1] > end,
              f"readback_stall: commits {run.commits}, read-back ends at {end}")
    run.check(stall > 0, "readback_stall: the walk never waited at read 1,023")
    run.fact("stall_cycles", stall)
    print(f"scenarios: readback_stall read-back of {16 * taps} tap words ends at cycle {end} "
          f"and holds the walk {stall} clocks at read 1,023")
    run.fact("readback_end", end)

    # read again and let the held walk finish
    run.send(read_request(eq.OP_READ_TAPS, index=10))
    run.send(read_request(eq.OP_READ_OFFSET, index=11))
    settle(run, ready=chance(run, 0.4))
    run.check(response_taps(run) == active_taps(run.model), "readback_stall: second read-back is stale")
    advance(run, lambda m: m.update_count == 3, 4000, what="update after the stall")
    run.run(20)
    return run


# ---------------------------------------------------------------- freeze and gains

def freeze_gains():
    run = Run("freeze_gains", seed=901)
    run.source = Source(mild_channel(902, offset_hz=400e3))
    run.reset(4)
    taps = run.taps
    control = dict(kp=9, ki=12, mu=3)

    def write(**changes):
        control.update(changes)
        run.send(write_control(junk=junk_word(run), **control))

    def status():
        run.send(read_request(eq.OP_READ_STATUS, index=run.cycle & 0xFF))

    write()

    # With mu = 3 these gains give gradients between -2^15 and -2^14.
    start_taps = diagonal_taps(taps, [1051, 1052, 1046, 1061])
    apply_preload(run, start_taps, 0)

    # freeze in capture
    advance(run, lambda m: m.cap_active and m.cap_n >= 300, 2000, what="capture")
    write(freeze_taps=1)
    run.run(40)
    status()
    run.run(100)
    model = run.model
    run.check(not model.cap_active and model.block_state == [eq.FREE, eq.FREE],
              "freeze_gains: capture survived the freeze")
    write(freeze_taps=0)

    # change mu and hold the loop during the first walk
    advance(run, lambda m: m.walk_active and m.walk_j >= 500, 2000, what="first walk")
    write(mu=15, freeze_loop=1)
    run.run(20)
    frozen = run.model.freq
    run.send(read_request(eq.OP_READ_OFFSET, index=1))
    run.run(300)
    run.send(read_request(eq.OP_READ_OFFSET, index=2))
    run.run(20)
    run.check(run.model.freq == frozen, "freeze_gains: freq moved while the loop was frozen")
    write(freeze_loop=0)
    advance(run, lambda m: m.update_count == 1, 4000, what="first update")
    run.check(large_step(start_taps, active_taps(run.model)), "freeze_gains: no large unsaturated tap step")
    run.run(2)
    run.check(run.model.walk_mu == 15, f"freeze_gains: next walk took mu {run.model.walk_mu}")

    # freeze in a walk
    advance(run, lambda m: m.walk_active and m.walk_j >= 200, 1000, what="second walk")
    write(freeze_taps=1)
    run.run(100)
    status()
    run.run(20)
    model = run.model
    run.check(not model.walk_active and model.update_count == 1, "freeze_gains: walk survived the freeze")
    write(freeze_taps=0)

    # freeze in the drain after the last read
    last_read = run.lookahead(6000, until=lambda m: m.walk_active and m.walk_j == 1024 * taps - 1)
    run.run(last_read - 1 - run.cycle)
    write(freeze_taps=1)
    run.run(3)
    model = run.model
    run.check(model.commit_ready and model.freeze_taps and model.flush,
              "freeze_gains: freeze missed the drain")
    run.run(20)
    model = run.model
    run.check(model.update_count == 1 and not model.commit_ready, "freeze_gains: drain committed")
    run.fact("drain_freeze_cycle", last_read + 2)
    print(f"scenarios: freeze_gains freeze lands in the drain after read {1024 * taps - 1} at cycle {last_read + 2}")
    write(freeze_taps=0)

    # freeze a commit held by a slow capture
    advance(run, lambda m: m.walk_active, 2000, what="walk after the drain")
    slow = every(4)
    advance(run, lambda m: m.commit_ready and m.cap_active, 4000, valid=slow, what="held commit")
    run.run(100, valid=slow)
    write(freeze_taps=1)
    run.run(40, valid=slow)
    model = run.model
    run.check(model.update_count == 1 and not model.commit_ready, "freeze_gains: held commit survived")
    status()
    run.run(60, valid=slow)
    write(freeze_taps=0, kp=eq.KP_RESET, ki=eq.KI_RESET, mu=eq.MU_RESET)
    status()
    settle(run, valid=slow)
    run.run(300)
    return run


# ---------------------------------------------------------------- malformed packets

def malformed_packets():
    run = Run("malformed_packets", seed=1001)
    run.source = Source(mild_channel(1002))
    run.reset(4)
    taps = run.taps
    valid = chance(run, 0.7)
    ready = chance(run, 0.6)
    bad = [
        [(header(0x33, 1, 2), 0), (0x11111111, 0), (0x22222222, 1)],
        [(header(0x00, 2, 0), 1)],
        [(header(eq.OP_WRITE_CONTROL, 3, 2), 0), (control_word(kp=3), 0), (0, 1)],
        [(header(eq.OP_WRITE_CONTROL, 4, 1), 0), (control_word(kp=3), 0), (0, 1)],
        [(header(eq.OP_PRELOAD_TAPS, 5, 16 * taps), 0)] + [(77, 0)] * 9 + [(77, 1)],
        [(header(eq.OP_WRITE_CONTROL, 6, 1), 1)],
        [(header(eq.OP_WRITE_CONTROL, 7, 0), 1)],
        [(header(eq.OP_READ_STATUS, 8, 1), 0), (0, 1)],
        [(header(eq.OP_READ_TAPS, 9, 0), 0), (0, 1)],
        [(header(eq.OP_READ_OFFSET, 10, 5), 1)],
        [(header(eq.OP_PRELOAD_TAPS, 11, 16 * taps), 0)] + [(5, 0)] * (16 * taps) + [(5, 1)],
        [(header(eq.OP_WRITE_CONTROL, 0x21, 2), 0), (control_word(kp=2, ki=5, mu=1), 1)],
        [(header(eq.OP_PRELOAD_TAPS, 0x22, 16 * taps - 1), 0)] + [(0x9A7, 0)] * (16 * taps - 1) + [(0x9A7, 1)],
    ]
    for number, words in enumerate(bad):
        run.send(words)
        if number % 3 == 2:
            run.run(5, valid=valid, ready=ready)
    run.send(write_control(index=12, kp=7, ki=9, mu=13, junk=junk_word(run)))
    run.send(read_request(eq.OP_READ_STATUS, index=13))
    run.send(read_request(eq.OP_READ_TAPS, index=14))
    settle(run, valid=valid, ready=ready)
    status = response_status(run)
    run.check(status is not None and status[1] >> 16 == len(bad),
              f"malformed_packets: reject count {status and status[1] >> 16}, expected {len(bad)}")
    run.check(status is not None and status[2] == control_word(kp=7, ki=9, mu=13),
              "malformed_packets: control write after rejects was lost")
    run.check(response_taps(run) == identity_taps(taps), "malformed_packets: rejected preload changed taps")

    # gaps inside a packet, then every read back to back
    run.send([(header(eq.OP_WRITE_CONTROL, 15, 1), 0)])
    run.run(7, valid=valid, ready=ready)
    run.send([(control_word(kp=6, ki=8, mu=11), 1)])
    for opcode in (eq.OP_READ_OFFSET, eq.OP_READ_STATUS, eq.OP_READ_TAPS, eq.OP_READ_STATUS):
        run.send(read_request(opcode, index=16 + opcode))
    settle(run, valid=valid, ready=ready)
    run.check(response_status(run)[2] == control_word(kp=6, ki=8, mu=11),
              "malformed_packets: split control write was lost")
    run.run(50, valid=valid, ready=ready)
    return run


# ---------------------------------------------------------------- resets

def reset_traffic():
    run = Run("reset_traffic", seed=1101)
    run.source = Source(mild_channel(1102))
    run.reset(4)
    taps = run.taps
    run.send(write_control(kp=9, ki=11, mu=13))
    apply_preload(run, test_taps(run), 1)

    # reset alone during a walk, then read the taps at once
    advance(run, lambda m: m.walk_active and m.walk_j >= 300, 3000, what="walk")
    for _ in range(4):
        run.step(rst_n=0, in_valid=1)
    run.send(read_request(eq.OP_READ_TAPS, index=2))
    run.send(read_request(eq.OP_READ_STATUS, index=3))
    run.send(read_request(eq.OP_READ_OFFSET, index=4))
    settle(run)
    run.check(response_taps(run) == identity_taps(taps), "reset_traffic: taps not reset")
    run.check(reset_status(response_status(run)), "reset_traffic: status not reset")

    # reset in the middle of a preload
    run.send(preload(test_taps(run), index=5))
    run.run(20)
    run.reset(4, in_valid=1)
    run.send(read_request(eq.OP_READ_TAPS, index=6))
    settle(run)
    run.check(response_taps(run) == identity_taps(taps), "reset_traffic: cut preload loaded")

    # reset in the middle of a response under back-pressure
    run.send(read_request(eq.OP_READ_TAPS, index=7))
    run.run(30, ready=every(2))
    responses = len(run.responses)
    run.reset(4, in_valid=1)
    run.send(read_request(eq.OP_READ_STATUS, index=8))
    settle(run)
    run.check(len(run.responses) == responses + 1, "reset_traffic: cut response finished")

    # read whose last word lands one edge before the reset
    run.run(20)
    responses = len(run.responses)
    run.send(read_request(eq.OP_READ_OFFSET, index=9))
    run.step(in_valid=1)
    run.reset(4, in_valid=1)
    run.run(20)
    run.check(len(run.responses) == responses, "reset_traffic: read before the reset was answered")

    # write whose words transfer at the two edges after reset is sampled
    run.send(write_control(kp=2, ki=3, mu=4))
    run.step(rst_n=0, in_valid=1)
    run.step(rst_n=0, in_valid=1)
    run.check(not run.queue, "reset_traffic: write did not transfer during the reset edges")
    run.reset(2, in_valid=1)
    run.send(read_request(eq.OP_READ_STATUS, index=10))
    settle(run)
    run.check(reset_status(response_status(run)), "reset_traffic: write survived the reset")
    run.run(200)
    return run


def reset_start():
    run = Run("reset_start", seed=1201)
    run.source = Source(mild_channel(1202))

    # random traffic before the first reset
    for _ in range(150):
        word = int(run.random.integers(0, 1 << 32))
        if run.random.random() < 0.3:
            run.send([(word, int(run.random.random() < 0.3))])
        run.step(in_valid=int(run.random.random() < 0.8), cfg_out_ready=int(run.random.random() < 0.5))

    # minimum reset with traffic running
    run.queue.clear()
    for _ in range(4):
        run.step(rst_n=0, in_valid=1)
    run.send(read_request(eq.OP_READ_STATUS, index=1))
    run.send(read_request(eq.OP_READ_TAPS, index=2))
    run.send(read_request(eq.OP_READ_OFFSET, index=3))
    settle(run)
    run.check(reset_status(response_status(run)), "reset_start: status not reset")
    run.check(response_taps(run) == identity_taps(run.taps), "reset_start: taps not reset")

    # minimum reset in a capture, then at once a write and a read
    advance(run, lambda m: m.cap_active and m.cap_n > 700, 2000, what="capture")
    for _ in range(4):
        run.step(rst_n=0, in_valid=1)
    run.send(write_control(kp=10, ki=13, mu=0))
    run.send(read_request(eq.OP_READ_STATUS, index=4))
    settle(run)
    run.check(response_status(run)[2] == control_word(kp=10, ki=13, mu=0),
              "reset_start: first write after reset lost")

    # let one update run at the smallest step size
    advance(run, lambda m: m.walk_active and m.walk_j >= 100, 2000, what="first walk")
    run.send(write_control(kp=10, ki=13, mu=eq.MU_RESET))
    advance(run, lambda m: m.update_count == 1, 4000, what="first update")

    # minimum reset in a walk with bubbles
    valid = chance(run, 0.5)
    advance(run, lambda m: m.walk_active and m.walk_j > 100, 6000, valid=valid, what="walk")
    for _ in range(4):
        run.step(rst_n=0, in_valid=valid(run.cycle))
    run.send(read_request(eq.OP_READ_STATUS, index=5))
    settle(run, valid=valid)
    run.check(reset_status(response_status(run)), "reset_start: walk survived reset")
    run.run(300, valid=valid)
    return run

SCENARIOS = [workload, phase_step, bubbles, offset_ramp, low_bandwidth, mixed_polarization,
             preload_commit, readback_stall, freeze_gains, malformed_packets, reset_traffic,
             reset_start]


def main(argv):
    if len(argv) != 2:
        print("usage: python3 -m model.scenarios OUTDIR")
        return 2
    failed = 0
    for scenario in SCENARIOS:
        run = scenario()
        run.write(f"{argv[1]}/{run.name}")
        print(f"scenarios: {run.name}, {run.cycle} cycles")
        for passed, message in run.checks:
            if not passed:
                failed += 1
                print(f"scenarios: CHECK FAIL {message}")
    if failed:
        print(f"scenarios: {failed} scenario checks failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
