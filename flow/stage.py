#!/usr/bin/env python3
# Flow stage runner

import argparse
import hashlib
import os
import resource
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--after", default="")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        parser.error("give the command after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    arguments.command = sys.argv[split + 1:]
    if not arguments.command:
        parser.error("no command given")
    return arguments


# Hash what the stage reads: its files, its settings, the command and the stage before it.
def stage_key(arguments):
    digest = hashlib.sha256()
    digest.update(arguments.name.encode())
    digest.update("\0".join(arguments.command).encode())
    for path in sorted(arguments.inputs):
        if not os.path.isfile(path):
            sys.exit(f"stage {arguments.name}: input {path} is missing")
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for name in sorted(arguments.vars):
        digest.update(f"{name}={os.environ.get(name, '')}".encode())
    if arguments.after:
        before = os.path.join(arguments.dir, arguments.after + ".key")
        if not os.path.isfile(before):
            sys.exit(f"stage {arguments.name}: stage {arguments.after} has not run")
        with open(before) as handle:
            digest.update(handle.read().strip().encode())
    return digest.hexdigest()


def main():
    arguments = parse_arguments()
    os.makedirs(os.path.join(arguments.dir, "logs"), exist_ok=True)
    key_path = os.path.join(arguments.dir, arguments.name + ".key")
    key = stage_key(arguments)

    # Skip a stage whose inputs and outputs are unchanged
    outputs = [os.path.join(arguments.dir, path) for path in arguments.outputs]
    if os.path.isfile(key_path) and all(os.path.isfile(path) for path in outputs):
        with open(key_path) as handle:
            if handle.read().strip() == key:
                print(f"stage {arguments.name}: up to date")
                return 0

    # Run the stage with its log
    if os.path.exists(key_path):
        os.remove(key_path)
    log_path = os.path.join(arguments.dir, "logs", arguments.name + ".log")
    print(f"stage {arguments.name}: running, log in {log_path}", flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
        status = process.wait()
    seconds = time.monotonic() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    if status != 0:
        with open(log_path) as handle:
            tail = handle.readlines()[-25:]
        sys.stdout.write("".join(tail))
        print(f"stage {arguments.name}: FAILED (exit {status}) after {seconds:.0f} s")
        return 1
    missing = [path for path in outputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {arguments.name}: FAILED, no {' '.join(missing)}")
        return 1

    # Record the key, run time and peak memory
    with open(key_path, "w") as handle:
        handle.write(key + "\n")
    with open(os.path.join(arguments.dir, "stages.csv"), "a") as handle:
        handle.write(f"{arguments.name},{time.strftime('%Y-%m-%dT%H:%M:%S')},{seconds:.0f},{peak_mb:.0f}\n")
    print(f"stage {arguments.name}: done in {seconds:.0f} s, peak {peak_mb:.0f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
