# Four-state reset check

import argparse
import json
import os
import re
import subprocess
import sys

RESPONSE_WORDS = 4


def parse_arguments():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, for the RTL")
    source.add_argument("--rtl-list", help="a list of RTL files")
    source.add_argument("--netlist")
    parser.add_argument("--models", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_list(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL no file {path}")
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    if arguments.design:
        with open(arguments.design) as handle:
            design = json.load(handle)["files"]
        label = "RTL"
    elif arguments.rtl_list:
        design = read_list(arguments.rtl_list)
        label = f"RTL from {arguments.rtl_list}"
    else:
        if not os.path.isfile(arguments.netlist):
            sys.exit(f"FAIL no netlist {arguments.netlist}")
        design = [arguments.netlist]
        label = arguments.netlist
    sources = [os.path.join(here, "reset_tb.sv")] + design + read_list(arguments.models)
    print(f"reset check on {label}")

    # Compile and run
    binary = os.path.join(arguments.out, "reset_tb.vvp")
    log = os.path.join(arguments.out, "reset_tb.log")
    result = subprocess.run(["iverilog", "-g2012", "-s", "reset_tb", "-o", binary] + sources, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        sys.exit("FAIL the reset testbench does not compile")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT, text=True)
    with open(log) as handle:
        text = handle.read()
    # Show the run, but count the assertion messages of the unknown state
    # before reset instead of printing them
    lines = text.splitlines()
    start = lines.index("control outputs checked from here") if "control outputs checked from here" in lines else len(lines)
    early = sum(1 for line in lines[:start] if line.startswith("ERROR:"))
    late = [line for line in lines[start:] if line.startswith("ERROR:")]
    if early:
        print(f"  {early} assertion messages before reset took effect, from the unknown state")
    for number, line in enumerate(lines):
        if number >= start or not line.lstrip().startswith(("ERROR:", "Time:")):
            print(f"  {line}")

    # Judge the counts
    match = re.search(r"^RESULT checked (\d+) unknown (\d+) out_valid (\d+) response_words (\d+)$", text, re.M)
    if result.returncode != 0 or not match:
        sys.exit(f"FAIL the reset simulation ended without its result, log in {log}")
    checked, unknown, out_valid, words = (int(value) for value in match.groups())
    problems = []
    if late:
        problems.append(f"{len(late)} assertion messages after reset")
    if unknown:
        problems.append(f"a control output is unknown in {unknown} of {checked} cycles")
    if not out_valid:
        problems.append("out_valid never rose, so the data path was not exercised")
    if words != RESPONSE_WORDS:
        problems.append(f"the READ_STATUS response had {words} words, not {RESPONSE_WORDS}")
    if problems:
        sys.exit("RESET CHECK FAILED: " + "; ".join(problems))
    print(f"RESET CHECK PASSED: {checked} cycles with every control output known, "
          f"out_valid high in {out_valid}, {words} response words")


main()
