diff -ruN a/model/gingham_eq.py b/model/gingham_eq.py
--- a/model/gingham_eq.py
+++ b/model/gingham_eq.py
@@ -8,6 +8,7 @@
 # Configuration opcodes
 OP_WRITE_CONTROL = 0x01
 OP_PRELOAD_TAPS = 0x02
+OP_WRITE_FREQ = 0x03
 OP_READ_TAPS = 0x10
 OP_READ_OFFSET = 0x11
 OP_READ_STATUS = 0x12
@@ -98,6 +99,7 @@
     return {
         OP_WRITE_CONTROL: 1,
         OP_PRELOAD_TAPS: 16 * taps,
+        OP_WRITE_FREQ: 1,
         OP_READ_TAPS: 0,
         OP_READ_OFFSET: 0,
         OP_READ_STATUS: 0,
@@ -284,6 +286,7 @@
                       self.parse_count, self.parse_words, self.parse_bad)
         staging_write = None
         control_write = None
+        freq_write = None
         if word_valid:
             if self.parse_header:
                 opcode = (word >> 24) & 0xFF
@@ -309,6 +312,8 @@
                         execute = (opcode, self.parse_index)
                         if opcode == OP_WRITE_CONTROL:
                             control_write = word
+                        if opcode == OP_WRITE_FREQ:
+                            freq_write = word
                     else:
                         reject = True
                     next_parse = (1, opcode, self.parse_index, self.parse_count, n + 1, self.parse_bad)
@@ -347,7 +352,12 @@
         apply = l9_valid and not self.freeze_loop
         theta = self.theta + (freq_int if i0_valid else 0) + ((pd << self.kp) if apply else 0)
         next_theta = theta & 0xFFFFFFFF
-        if apply:
+
+        # A frequency load wins over the integral step of the same edge,
+        # while that symbol's proportional term has already gone into theta.
+        if freq_write is not None:
+            next_freq = signed(freq_write, 32) << 10
+        elif apply:
             next_freq = sat(self.freq + (pd << self.ki), 42)
         else:
             next_freq = self.freq
diff -ruN a/model/pull_in.py b/model/pull_in.py
--- a/model/pull_in.py
+++ b/model/pull_in.py
@@ -0,0 +1,175 @@
+# Carrier pull-in with and without a frequency load
+
+import argparse
+import multiprocessing
+import sys
+
+from model import gingham_eq as eq
+from model.scenarios import (ACQUISITIONS, DOPPLER_RAMP, acquire, acquisition_channel, carrier_error,
+                             symbol_errors)
+from model.stimulus import Run
+
+# A trial locks when the mean freq error of every block of BLOCK_SYMBOLS is
+# within LOCK_HZ from some block to the end of the trial, reached within
+# LOCK_SYMBOLS of the release of the freeze, and every decision of the last
+# CLEAN_SYMBOLS is right up to a turn by a multiple of 90 degrees. The mean
+# removes the jitter of freq at high ki.
+LOCK_HZ = 100e3
+BLOCK_SYMBOLS = 1000
+LOCK_SYMBOLS = 10000
+HOLD_SYMBOLS = 2000
+CLEAN_SYMBOLS = 1000
+FAST_SYMBOLS = 3000
+
+RUN_GAINS = (11, 15)
+RESET_GAINS = (eq.KP_RESET, eq.KI_RESET)
+ERROR_STEP_HZ = 50e3
+PULL_IN_STEP_HZ = 100e3
+SCAN_LIMIT_HZ = 5e6
+PULL_IN_SEED = 1301
+
+
+def trial(offset_hz, seed, error_hz, gains, load, ramp_hz_per_s):
+    """Acquire one channel; return the lock symbol (or None), the final freq error and the decision errors."""
+    kp, ki = gains
+    run = Run("pull_in", seed=seed)
+    run.reset(4)
+    channel = acquisition_channel(offset_hz, seed, ramp_hz_per_s)
+    acquire(run, channel, error_hz, kp=kp, ki=ki, load=load)
+
+    # track freq against the channel from the release on
+    errors_hz = []
+    for _ in range(LOCK_SYMBOLS + HOLD_SYMBOLS):
+        run.step(in_valid=1)
+        errors_hz.append(carrier_error(run, channel, len(run.source.sent)))
+    means = [sum(errors_hz[n:n + BLOCK_SYMBOLS]) / BLOCK_SYMBOLS
+             for n in range(0, len(errors_hz), BLOCK_SYMBOLS)]
+    settled = len(means)
+    while settled > 0 and abs(means[settled - 1]) < LOCK_HZ:
+        settled -= 1
+    lock = (settled + 1) * BLOCK_SYMBOLS
+    _, wrong = symbol_errors(run, run.cycle - CLEAN_SYMBOLS)
+    return (lock if lock <= LOCK_SYMBOLS and not wrong else None), errors_hz[-1], wrong
+
+
+def fast_limit(series):
+    """Largest estimate error of a scan up to which every trial locks within FAST_SYMBOLS."""
+    reach = 0.0
+    for args, (lock, _, _) in series:
+        if lock > FAST_SYMBOLS:
+            break
+        reach = abs(args[2])
+    return reach
+
+
+def trial_args(args):
+    return args, trial(*args)
+
+
+def describe(args, result):
+    offset_hz, _, error_hz, gains, load, ramp_hz_per_s = args
+    lock, final_hz, wrong = result
+    what = f"estimate {error_hz / 1e6:+.2f} MHz off" if load else "no load"
+    if lock is None:
+        state = (f"no lock, freq {final_hz / 1e6:+.3f} MHz off, "
+                 f"{wrong} decision errors in the last {CLEAN_SYMBOLS}")
+    else:
+        state = f"lock within {lock} symbols"
+    ramp = f"ramp {ramp_hz_per_s / 1e6:.0f} Hz/us" if ramp_hz_per_s else "static"
+    return f"pull_in: {offset_hz / 1e6:+.2f} MHz {ramp}, kp {gains[0]} ki {gains[1]}, {what}: {state}"
+
+
+def scan(pool, make, step_hz):
+    """Step outwards until a trial fails to lock; return every (args, result) that locked before."""
+    locked = []
+    step = 1
+    while step * step_hz <= SCAN_LIMIT_HZ:
+        # run a batch of steps and keep those up to the first failure
+        batch = [make((step + i) * step_hz) for i in range(4)]
+        for args, result in pool.imap(trial_args, batch):
+            print(describe(args, result), flush=True)
+            if result[0] is None:
+                return locked
+            locked.append((args, result))
+        step += 4
+    return locked
+
+
+def main(argv):
+    parser = argparse.ArgumentParser(prog="python3 -m model.pull_in")
+    parser.add_argument("--skip-load", action="store_true", help="send no WRITE_FREQ in the load cases")
+    parser.add_argument("-j", "--jobs", type=int, default=4)
+    options = parser.parse_args(argv)
+    failures = []
+    print(f"pull_in: frequency lock is within {LOCK_HZ / 1e3:.0f} kHz inside {LOCK_SYMBOLS} symbols "
+          f"of the release", flush=True)
+
+    with multiprocessing.Pool(options.jobs) as pool:
+        # large offsets of the offset run, without and with the load
+        cases = []
+        for offset_hz, error_hz, seed in ACQUISITIONS:
+            cases.append((offset_hz, seed, error_hz, RUN_GAINS, False, DOPPLER_RAMP))
+            cases.append((offset_hz, seed, error_hz, RUN_GAINS, not options.skip_load, DOPPLER_RAMP))
+        for index, (args, result) in enumerate(pool.imap(trial_args, cases)):
+            print(describe(args, result), flush=True)
+            lock, _, wrong = result
+            if index % 2 == 0 and lock is not None:
+                failures.append(f"{args[0] / 1e6:+.0f} MHz locks without the load")
+            if index % 2 == 1 and (lock is None or wrong):
+                failures.append(f"{args[0] / 1e6:+.0f} MHz does not lock with the load")
+
+        # estimate accuracy at the reset gains, for each offset and sign of error
+        limits = []
+        for offset_hz, _, seed in ACQUISITIONS:
+            for sign in (1, -1):
+                def make(step_hz):
+                    return (offset_hz, seed, sign * step_hz, RESET_GAINS, True, DOPPLER_RAMP)
+                limits.append(scan(pool, make, ERROR_STEP_HZ))
+
+        # pull-in of a static offset from a zero estimate
+        pull_in = []
+        for gains in (RESET_GAINS, RUN_GAINS):
+            for sign in (1, -1):
+                def make(step_hz):
+                    return (sign * step_hz, PULL_IN_SEED, 0.0, gains, False, 0.0)
+                pull_in.append((gains, scan(pool, make, PULL_IN_STEP_HZ)))
+
+    # report the figures
+    print("pull_in: results")
+    if [] in limits or [] in [series for _, series in pull_in]:
+        failures.append("a scan found no error or offset that locks")
+        limits = [series for series in limits if series]
+        pull_in = [(gains, series) for gains, series in pull_in if series]
+    for series in limits:
+        args, (lock, _, _) = series[-1]
+        print(f"pull_in:   {args[0] / 1e6:+.0f} MHz at the reset gains: lock from estimate errors up to "
+              f"{args[2] / 1e6:+.2f} MHz, the largest within {lock} symbols")
+    if limits:
+        needed = min(abs(series[-1][0][2]) for series in limits)
+        slowest = max(lock for series in limits for args, (lock, _, _) in series if abs(args[2]) <= needed)
+        print(f"pull_in:   estimate accuracy needed at the reset gains: {needed / 1e6:.2f} MHz, "
+              f"every error up to it locks within {slowest} symbols")
+    if limits:
+        fast = min(fast_limit(series) for series in limits)
+        print(f"pull_in:   estimate errors up to {fast / 1e6:.2f} MHz of either sign lock within {FAST_SYMBOLS} "
+              f"symbols at the reset gains")
+    for gains, series in pull_in:
+        args, (lock, _, _) = series[-1]
+        print(f"pull_in:   without a load, kp {gains[0]} ki {gains[1]} pulls in a static {args[0] / 1e6:+.1f} MHz "
+              f"within {lock} symbols")
+    for gains in (RESET_GAINS, RUN_GAINS):
+        both = [series for series_gains, series in pull_in if series_gains == gains]
+        if len(both) == 2:
+            reach = min(abs(series[-1][0][0]) for series in both)
+            slowest = max(lock for series in both for args, (lock, _, _) in series if abs(args[0]) <= reach)
+            print(f"pull_in:   without a load, kp {gains[0]} ki {gains[1]} pulls in at least {reach / 1e6:.1f} MHz "
+                  f"of either sign within {slowest} symbols")
+
+    for failure in failures:
+        print(f"pull_in: FAIL {failure}")
+    print("pull_in: PASS" if not failures else f"pull_in: FAIL, {len(failures)} checks")
+    return 1 if failures else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main(sys.argv[1:]))
diff -ruN a/model/scenarios.py b/model/scenarios.py
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -26,6 +26,15 @@
     return packet([header(eq.OP_WRITE_CONTROL, index, 1), control_word(junk=junk, **fields)])
 
 
+def write_freq(word, index=0):
+    return packet([header(eq.OP_WRITE_FREQ, index, 1), word & 0xFFFFFFFF])
+
+
+def freq_word(offset_hz, symbol_rate=1e9):
+    """freq[41:10] for a carrier offset."""
+    return round(offset_hz / symbol_rate * TURN) & 0xFFFFFFFF
+
+
 def preload(taps, index=0, junk=0):
     words = [header(eq.OP_PRELOAD_TAPS, index, len(taps))]
     words += [(tap & 0xFFF) | (junk << 12 & 0xFFFFF000) for tap in taps]
@@ -283,6 +292,44 @@
 
 # ---------------------------------------------------------------- carrier
 
+# Large offsets of either sign, each with an estimate about 1 MHz off
+ACQUISITIONS = ((380e6, -1.0e6, 403), (-340e6, 1.0e6, 404))
+FREQ_LIMIT = 1 << 41
+ACQUISITION_CYCLES = 2000
+
+# 200 Hz/us, the ramp of the acquisition figures in the specification
+DOPPLER_RAMP = 2e8
+
+
+def acquisition_channel(offset_hz, seed, ramp_hz_per_s=DOPPLER_RAMP):
+    return Channel(seed, offset_hz=offset_hz, ramp_hz_per_s=ramp_hz_per_s, phase=0.6, noise=2.0)
+
+
+def acquire(run, channel, error_hz, kp, ki, index=0, load=True, prompt=False):
+    """Freeze the loop, switch to the channel, load an estimate, read it back and release.
+
+    With prompt, the release follows the load at once and the read comes after it.
+    """
+    run.send(write_control(freeze_loop=1, kp=kp, ki=ki))
+    run.run(8)
+    run.source = Source(channel)
+    run.run(40)
+    estimate = freq_word(channel.offset_at(len(run.source.sent)) * channel.symbol_rate + error_hz)
+    if load:
+        run.send(write_freq(estimate, index=index))
+    if prompt:
+        run.send(write_control(kp=kp, ki=ki))
+        run.send(read_request(eq.OP_READ_OFFSET, index=index))
+        settle(run)
+        return estimate
+    run.send(read_request(eq.OP_READ_OFFSET, index=index))
+    settle(run)
+    run.run(40)
+    run.send(write_control(kp=kp, ki=ki))
+    run.run(4)
+    return estimate
+
+
 def offset_ramp():
     run = Run("offset_ramp", seed=401)
     channel = Channel(402, offset_hz=2.5e6, ramp_hz_per_s=2e11, phase=0.0, noise=2.0)
@@ -304,6 +351,48 @@
     print(f"scenarios: offset_ramp ends with freq {error_hz:+.0f} Hz off the channel")
     run.check(abs(error_hz) < 100e3, f"offset_ramp: freq is {error_hz:.0f} Hz off")
     run.check(errors == 0, f"offset_ramp: {errors} decision errors in the last {total} symbols")
+
+    # acquire a large offset of each sign from a loaded estimate
+    # The second releases the loop in the packet right after the load.
+    for offset, error, seed in ACQUISITIONS:
+        channel = acquisition_channel(offset, seed)
+        estimate = acquire(run, channel, error, kp=11, ki=15, index=seed, prompt=offset < 0)
+        loaded = run.last_response(eq.OP_READ_OFFSET)
+        run.check(loaded is not None and loaded[1] == estimate and loaded[2] & 0x3FF == 0,
+                  f"offset_ramp: READ_OFFSET after the load gives {loaded}, loaded 0x{estimate:08x}")
+        start = run.cycle
+        while run.cycle < start + ACQUISITION_CYCLES:
+            if run.cycle % 512 == 256 and not run.queue:
+                run.send(read_request(eq.OP_READ_OFFSET, index=run.cycle >> 9))
+            run.step(in_valid=1, cfg_out_ready=ready(run.cycle))
+        error_hz = carrier_error(run, channel, len(run.source.sent))
+        total, errors = symbol_errors(run, run.cycle - 1000)
+        print(f"scenarios: offset_ramp loads {offset / 1e6:+.0f} MHz {error / 1e6:+.1f} MHz off, "
+              f"ends {error_hz:+.0f} Hz off")
+        run.check(abs(error_hz) < 100e3, f"offset_ramp: freq is {error_hz:.0f} Hz off at {offset:.0f} Hz")
+        run.check(errors == 0, f"offset_ramp: {errors} decision errors in the last {total} symbols "
+                  f"at {offset:.0f} Hz")
+    run.fact("acquisition_offsets_hz", " ".join(f"{offset:.0f}" for offset, _, _ in ACQUISITIONS))
+    run.fact("estimate_errors_hz", " ".join(f"{error:.0f}" for _, error, _ in ACQUISITIONS))
+
+    # acquire from reset at the reset gains, with the three steps before the first symbol
+    run.reset(4)
+    offset = ACQUISITIONS[0][0]
+    channel = Channel(405, offset_hz=offset, ramp_hz_per_s=DOPPLER_RAMP, phase=0.5, noise=1.0)
+    estimate = freq_word(offset + 0.1e6)
+    run.send(write_control(freeze_loop=1))
+    run.send(write_freq(estimate, index=0x40))
+    run.send(write_control())
+    run.run(12, valid=lambda c: 0)
+    model = run.model
+    run.check(not run.queue and model.freq == eq.signed(estimate, 32) << 10 and not model.freeze_loop,
+              f"offset_ramp: acquisition steps not done by cycle {run.cycle}")
+    run.source = Source(channel)
+    start = run.cycle
+    run.run(DECISION_START + DECISION_SYMBOLS + OUTPUT_LATENCY)
+    check_decisions(run, start, f"acquisition of {offset / 1e6:+.0f} MHz at 200 Hz/us from 0.5 rad")
+    run.fact("reset_gains_offset_hz", f"{offset:.0f}")
+    run.fact("reset_gains_estimate_hz", f"{offset + 0.1e6:.0f}")
     return run
 
 
@@ -807,9 +896,90 @@
     status()
     settle(run, valid=slow)
     run.run(300)
+
+    # load freq while the loop runs, at an edge without and at an edge with its update
+    write(ki=2)
+    run.run(200, valid=slow)
+    for word, update in ((0x00155555, False), (0x002AAAAA, True)):
+        check_load(run, word, update, valid=slow, index=0x30 + int(update))
+    run.run(200, valid=slow)
+
+    # load both ends of the range, where the next integral steps saturate
+    write(ki=31)
+    for word, index in ((0x7FFFFFFF, 0x32), (0x80000000, 0x33)):
+        run.send(write_freq(word, index=index))
+        run.send(read_request(eq.OP_READ_OFFSET, index=index))
+        limits = set()
+        for _ in range(60):
+            run.step(in_valid=1)
+            if abs(run.model.freq + 0.5) == FREQ_LIMIT - 0.5:
+                limits.add(run.model.freq)
+        run.check(run.last_response(eq.OP_READ_OFFSET)[1] == word,
+                  f"freeze_gains: READ_OFFSET after loading 0x{word:08x} gives another value")
+        run.check(len(limits) == 2, f"freeze_gains: freq reached only {limits} after loading 0x{word:08x}")
+    run.run(100)
     return run
 
 
+def send_load(run, word, index, valid):
+    """Send WRITE_FREQ and READ_OFFSET, and run to the clock before the load edge."""
+    run.send(write_freq(word, index=index))
+    run.send(read_request(eq.OP_READ_OFFSET, index=index))
+    run.run(2, valid=valid)
+
+
+def ready_for_load(run, word, index, valid, update):
+    """True when a load sent now meets a nonzero freq[9:0], and pd if it meets a loop update, from a copy of the run."""
+    shadow = copy.deepcopy(run)
+    send_load(shadow, word, index, valid)
+    return shadow.model.freq & 0x3FF and (shadow.model.l9[1] != 0 or not update)
+
+
+def check_load(run, word, update, valid=always, index=0):
+    """Send WRITE_FREQ and at once READ_OFFSET, with the load on an edge with or without a loop update."""
+    name = run.name
+
+    # The load edge is two edges after the header's, and L9 then holds the
+    # symbol accepted eight edges before the header. The header also waits
+    # until freq[9:0] will not be zero at the load, so that the load is seen
+    # to clear it, and until pd will not be zero at a load with an update.
+    run.run(12, valid=valid)
+    while (not run.idle() or bool(valid(run.cycle - 8)) != update
+           or not ready_for_load(run, word, index, valid, update)):
+        run.step(in_valid=valid(run.cycle))
+    send_load(run, word, index, valid)
+
+    # check the clock before the load edge
+    model = run.model
+    low_bits = model.freq & 0x3FF
+    print(f"scenarios: {name} freq[9:0] = 0x{low_bits:03x} in the clock before the load edge {run.cycle}")
+    run.check(low_bits, f"{name}: freq[9:0] is 0 before a load")
+    l9_valid, pd = model.l9
+    applied = bool(l9_valid and not model.freeze_loop)
+    run.check(model.in_word == (1, word, 1) and model.parse_opcode == eq.OP_WRITE_FREQ,
+              f"{name}: WRITE_FREQ data word not in the parser at cycle {run.cycle}")
+    run.check(applied == update and (pd != 0 or not update),
+              f"{name}: load at cycle {run.cycle} has loop update {applied} and pd {pd}")
+    theta = model.theta + (model.freq >> 10 if model.i0[0] else 0) + (pd << model.kp if applied else 0)
+
+    # load edge: the integral term is dropped, the proportional one kept
+    run.run(1, valid=valid)
+    model = run.model
+    run.check(model.freq == eq.signed(word, 32) << 10, f"{name}: freq after the load is {model.freq:#x}")
+    run.check(model.theta == theta & 0xFFFFFFFF, f"{name}: theta lost its terms at the load edge")
+    run.fact(f"load_{'update' if update else 'idle'}_edge", run.cycle - 1)
+
+    # next edge: theta advances by the loaded value
+    l9_valid, pd = model.l9
+    theta = model.theta + (eq.signed(word, 32) if model.i0[0] else 0) + (pd << model.kp if l9_valid else 0)
+    run.run(1, valid=valid)
+    run.check(run.model.theta == theta & 0xFFFFFFFF, f"{name}: theta does not advance by the loaded freq")
+    settle(run, valid=valid)
+    response = run.last_response(eq.OP_READ_OFFSET)
+    run.check(response[0] & 0xFF0000 == index << 16 and response[1] == word and response[2] & 0x3FF == 0,
+              f"{name}: READ_OFFSET after the load gives {response}")
+
+
 # ---------------------------------------------------------------- malformed packets
 
 def malformed_packets():
@@ -859,6 +1029,33 @@
     run.check(response_status(run)[2] == control_word(kp=6, ki=8, mu=11),
               "malformed_packets: split control write was lost")
     run.run(50, valid=valid, ready=ready)
+
+    # WRITE_FREQ with counts 0 and 2, cut at its header and overlong, then a good one
+    far = (0x40000000, 0xC0000000, 0x1FFFFC00)
+    bad_freq = [
+        [(header(eq.OP_WRITE_FREQ, 20, 0), 1)],
+        [(header(eq.OP_WRITE_FREQ, 21, 0), 0), (far[0], 1)],
+        [(header(eq.OP_WRITE_FREQ, 22, 2), 0), (far[1], 0), (far[2], 1)],
+        [(header(eq.OP_WRITE_FREQ, 23, 1), 1)],
+        [(header(eq.OP_WRITE_FREQ, 24, 1), 0), (far[2], 0), (far[0], 1)],
+    ]
+    for words in bad_freq:
+        run.send(words)
+    run.send(read_request(eq.OP_READ_OFFSET, index=25))
+    run.send(read_request(eq.OP_READ_STATUS, index=26))
+    settle(run, valid=valid, ready=ready)
+    offset = run.last_response(eq.OP_READ_OFFSET)
+    run.check(abs(eq.signed(offset[1], 32) - freq_word(200e3)) < freq_word(1e6),
+              f"malformed_packets: rejected WRITE_FREQ moved freq to 0x{offset[1]:08x}")
+    run.check(response_status(run)[1] >> 16 == len(bad) + len(bad_freq),
+              f"malformed_packets: reject count {response_status(run)[1] >> 16} after bad WRITE_FREQ")
+    good = 0x5C83F1B6
+    run.send(write_freq(good, index=27))
+    run.send(read_request(eq.OP_READ_OFFSET, index=28))
+    settle(run, valid=valid, ready=ready)
+    run.check(run.last_response(eq.OP_READ_OFFSET)[1] == good,
+              "malformed_packets: WRITE_FREQ after the rejected ones did not load")
+    run.run(50, valid=valid, ready=ready)
     return run
 
 
@@ -919,6 +1116,36 @@
     settle(run)
     run.check(reset_status(response_status(run)), "reset_traffic: write survived the reset")
     run.run(200)
+
+    # reset inside a WRITE_FREQ, whose data word transfers at the last edge that takes it
+    run.send([(header(eq.OP_WRITE_FREQ, 11, 1), 0)])
+    run.run(5)
+    run.step(rst_n=0, in_valid=1)
+    run.send([(0x3A5F0C93, 1)])
+    run.step(rst_n=0, in_valid=1)
+    model = run.model
+    run.check(not run.queue and model.in_word == (1, 0x3A5F0C93, 1) and not model.rst2_n,
+              "reset_traffic: WRITE_FREQ data word did not meet the unit reset")
+    run.reset(2, in_valid=1)
+    run.send(read_request(eq.OP_READ_OFFSET, index=12))
+    settle(run)
+    offset = run.last_response(eq.OP_READ_OFFSET)
+    run.check(offset[1] == 0 and offset[2] & 0x3FF == 0, f"reset_traffic: cut WRITE_FREQ loaded, {offset}")
+
+    # WRITE_FREQ in the first cycle after reset, then READ_OFFSET at once
+    run.run(20)
+    run.reset(4, in_valid=1)
+    run.send(write_freq(0xE7B0A36D, index=13))
+    run.send(read_request(eq.OP_READ_OFFSET, index=14))
+    run.run(2)
+    run.check(len(run.queue) == 3, "reset_traffic: request word taken before the reset ended")
+    run.run(1)
+    run.check(len(run.queue) == 2, "reset_traffic: WRITE_FREQ header not taken in the first cycle after reset")
+    settle(run)
+    offset = run.last_response(eq.OP_READ_OFFSET)
+    run.check(offset[1] == 0xE7B0A36D and offset[2] & 0x3FF == 0,
+              f"reset_traffic: WRITE_FREQ after reset gives {offset}")
+    run.run(100)
     return run
 
 
