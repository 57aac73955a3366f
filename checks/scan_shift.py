# Scan shift simulation

import argparse
import json
import os
import random
import subprocess
import sys

# Cycles in which every flop is compared. Two swapped flops hold equal bits
# in about half of the cycles, so one snapshot would miss them.
SNAPSHOTS = 16

PORTS = """    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_data       (64'd0),
    .out_valid     (),
    .out_data      (),
    .cfg_in_valid  (1'b0),
    .cfg_in_data   (32'd0),
    .cfg_in_last   (1'b0),
    .cfg_in_ready  (),
    .cfg_out_valid (),
    .cfg_out_data  (),
    .cfg_out_last  (),
    .cfg_out_ready (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)"""


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_list(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL no file {path}")
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def write_bench(path, chains, cycles, load, pattern_file):
    states = []
    for chain in chains:
        for index, (name, _) in enumerate(chain["flops"]):
            states.append(f'        $display("state %0d {chain["chain"]} {index} %b", cycle, dut.\\{name} .QN);')
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps

module scan_tb;

  reg        clk = 1'b0;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg  [7:0] pattern [0:{cycles - 1}];
  integer    cycle;

  gingham_eq dut (
{PORTS}
  );

  always #5 clk = ~clk;

  // Shift the pattern in and print every scan output and, for a few cycles
  // once the longest chain is full, the state of every flop
  initial begin
    $readmemh("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      $display("out %0d %b", cycle, scan_out);
      if (cycle >= {load} && cycle < {load + SNAPSHOTS}) begin
{chr(10).join(states)}
      end
    end
    $display("done");
    $finish;
  end

endmodule
""")


# Find the shift length and inversion at which scan_out repeats scan_in
def measure(chain, pattern, outputs, longest):
    for length in range(1, longest + 1):
        for inverted in (0, 1):
            if all(outputs[cycle][7 - chain] == str(pattern[cycle - length + 1][chain] ^ inverted)
                   for cycle in range(length - 1, len(outputs))):
                return length, inverted
    return None, None


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    longest = max(len(chain["flops"]) for chain in chains)
    load = longest + 2
    cycles = load + SNAPSHOTS + longest + 8
    print(f"shifting {cycles} cycles through {len(chains)} chains of up to {longest} flops in {arguments.netlist}")

    # Draw a pattern for each chain
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(8)] for _ in range(cycles)]
    pattern_file = os.path.join(arguments.out, "pattern.hex")
    with open(pattern_file, "w") as handle:
        for bits in pattern:
            handle.write(f"{sum(value << chain for chain, value in enumerate(bits)):02x}\n")

    # Build and run the testbench
    bench = os.path.join(arguments.out, "scan_tb.sv")
    write_bench(bench, chains, cycles, load, os.path.abspath(pattern_file))
    binary = os.path.join(arguments.out, "scan_tb.vvp")
    log = os.path.join(arguments.out, "scan_tb.log")
    sources = [bench, arguments.netlist] + read_list(arguments.models)
    print("compiling with Icarus")
    result = subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-o", binary] + sources, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        sys.exit("FAIL the scan testbench does not compile")
    print("simulating")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT, text=True)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or "done" not in lines:
        print("\n".join(lines[-20:]))
        sys.exit(f"FAIL the scan simulation did not finish, log in {log}")

    outputs = []
    states = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["out"]:
            outputs.append(fields[2])
        elif fields[:1] == ["state"]:
            states[(int(fields[1]), int(fields[2]), int(fields[3]))] = fields[4]
    if len(outputs) != cycles:
        sys.exit(f"FAIL {len(outputs)} of {cycles} shift cycles in {log}")

    # Compare each chain with its stitch
    failures = 0
    for chain in chains:
        index = chain["chain"]
        flops = chain["flops"]
        length, inverted = measure(index, pattern, outputs, longest + 8)
        wrong = []
        for position, (name, parity) in enumerate(flops):
            for cycle in range(load, load + SNAPSHOTS):
                expected = str(pattern[cycle - position][index] ^ parity ^ 1)
                held = states.get((cycle, index, position))
                if held != expected:
                    wrong.append(f"{name} at position {position} holds {held} after cycle {cycle}, expected {expected}")
                    break
        status = "pass"
        if length != len(flops) or inverted != chain["out_parity"] or wrong:
            status = "FAIL"
            failures += 1
        shown = f"{length} flops {'inverted' if inverted else 'upright'}" if length else "no match"
        print(f"{status} chain {index}: stitched {len(flops)} flops {'inverted' if chain['out_parity'] else 'upright'}, "
              f"shifted {shown}, {len(flops) - len(wrong)} of {len(flops)} flops hold their bit")
        for problem in wrong[:5]:
            print(f"     {problem}")
        if len(wrong) > 5:
            print(f"     and {len(wrong) - 5} more")
    flops = sum(len(chain["flops"]) for chain in chains)
    if failures:
        sys.exit(f"SCAN SHIFT FAILED: {failures} of {len(chains)} chains")
    print(f"SCAN SHIFT PASSED: {len(chains)} chains, {flops} flops")


main()
