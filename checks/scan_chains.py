# Scan chain order from a database

import json
import re
import sys

import odb

CHAINS = 8


def verilog_name(name):
    return name.replace("\\", "")


# Follow a net through buffers and inverters to the next scan input or
# scan output port, counting inversions on the way
def next_in_chain(net, chain):
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        net, parity = stack.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append((bterm, parity))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                found.append((inst, parity))
            elif re.match(r"(BUF|HB|INV)", master):
                step = 1 if master.startswith("INV") else 0
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        stack.append((output.getNet(), parity ^ step))
    if len(found) != 1:
        names = [item.getName() for item, _ in found]
        sys.exit(f"FAIL chain {chain} does not continue to exactly one scan input or scan output: {names or 'none'}")
    return found[0]


def trace(block, chain, total):
    start = block.findBTerm(f"scan_in[{chain}]")
    if start is None or start.getNet() is None:
        sys.exit(f"FAIL scan_in[{chain}] drives nothing")
    net = start.getNet()
    flops = []
    seen = set()
    inversions = 0
    while True:
        step, parity = next_in_chain(net, chain)
        inversions ^= parity
        if isinstance(step, odb.dbBTerm):
            if step.getName() != f"scan_out[{chain}]":
                sys.exit(f"FAIL chain {chain} ends at {step.getName()}")
            return {"chain": chain, "flops": flops, "out_parity": inversions}
        if step.getId() in seen or len(flops) > total:
            sys.exit(f"FAIL chain {chain} loops at {step.getName()}")
        seen.add(step.getId())
        flops.append([verilog_name(step.getName()), inversions])
        net = step.findITerm("QN").getNet()
        if net is None:
            sys.exit(f"FAIL chain {chain} ends at {step.getName()}, whose QN is open")
        inversions ^= 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py DATABASE CHAINS.json")
    database, output = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    total = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    print(f"tracing {CHAINS} scan chains through {total} scan flops in {database}")

    chains = [trace(block, chain, total) for chain in range(CHAINS)]
    stitched = sum(len(chain["flops"]) for chain in chains)
    for chain in chains:
        print(f"chain {chain['chain']}: {len(chain['flops'])} flops, output {'inverted' if chain['out_parity'] else 'upright'}")
    if stitched != total:
        sys.exit(f"FAIL the chains hold {stitched} of {total} scan flops")

    with open(output, "w") as handle:
        json.dump({"database": database, "chains": chains}, handle)
    print(f"chain order written to {output}")


main()
