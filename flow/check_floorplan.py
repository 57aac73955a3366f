# Floorplan and scan check

import os
import re
import sys

import odb

# The core is sized at 52% from the synthesized cells and the macros. Scan
# flops, port buffers and placement repair add about six points by here.
UTILIZATION_BAND = (0.50, 0.60)
CHANNEL_UM = float(os.environ.get("FLOW_CHANNEL_UM", "10"))
HALO_UM = float(os.environ.get("FLOW_MACRO_HALO_UM", "1.08"))
CHAINS = int(os.environ.get("FLOW_SCAN_CHAINS", "8"))
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"

failures = []


def check(name, problems):
    if problems:
        failures.append(name)
        print(f"FAIL {name}")
        for problem in problems[:10]:
            print(f"     {problem}")
        if len(problems) > 10:
            print(f"     and {len(problems) - 10} more")
    else:
        print(f"pass {name}")


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    print(f"checking {path}")
    return db, block


def macro_rows(block, core):
    south, north, problems = [], [], []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if box.yMin() == core.yMin():
            south.append(inst)
        elif box.yMax() == core.yMax():
            north.append(inst)
        else:
            problems.append(f"{inst.getName()} is flush with neither the north nor the south core edge")
    return south, north, problems


# Pin edge of a kit macro: west in R0 and MX, east in MY and R180
def pin_edge_x(inst):
    box = inst.getBBox()
    return box.xMin() if inst.getOrient() in ("R0", "MX") else box.xMax()


def check_utilization(block, core, dbu):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.isFiller():
            continue
        area += master.getWidth() * master.getHeight()
    utilization = area / (core.dx() * core.dy())
    low, high = UTILIZATION_BAND
    print(f"     utilization {100 * utilization:.1f}% of a {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um core")
    problems = []
    if not low <= utilization <= high:
        problems.append(f"utilization {100 * utilization:.1f}% lies outside {100 * low:.0f}% to {100 * high:.0f}%")
    aspect = core.dx() / core.dy()
    if abs(aspect - 2.0) > 0.02:
        problems.append(f"the core is {aspect:.3f}:1, not 2:1")
    frozen = os.environ.get("FLOW_CORE_SIZE", "").split()
    if frozen:
        width, height = (round(float(size) * dbu) for size in frozen)
        if (core.dx(), core.dy()) != (width, height):
            problems.append(f"the core is not the frozen outline of {frozen[0]} x {frozen[1]} um")
    check("utilization and outline", problems)


def check_macros(block, core, dbu):
    south, north, problems = macro_rows(block, core)
    macros = south + north
    if len(macros) != 20:
        problems.append(f"{len(macros)} macros, not 20")
    for inst in macros:
        name = inst.getName()
        match = re.search(r"u_(?:sample|error)_b(\d)", name)
        if not match:
            problems.append(f"{name} is neither a sample nor an error macro")
            continue
        row = "south" if inst in south else "north"
        if (match.group(1) == "0") != (row == "south"):
            problems.append(f"{name} of block {match.group(1)} lies in the {row} row")
        allowed = ("R0", "MY") if row == "south" else ("MX", "R180")
        if inst.getOrient() not in allowed:
            problems.append(f"{name} is {inst.getOrient()} in the {row} row, where {' or '.join(allowed)} is expected")
        clock = inst.findITerm("clk").getBBox()
        box = inst.getBBox()
        if (center(clock)[1] > center(box)[1]) != (row == "south"):
            problems.append(f"{name} has its clock pin away from the band between the rows")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append(f"{name} lies outside the core")

    # Each macro's pin edge faces the pin edge of its partner across a channel
    channel = CHANNEL_UM * dbu
    for row in (south, north):
        for inst in row:
            partners = [other for other in row if other is not inst
                        and abs(abs(pin_edge_x(other) - pin_edge_x(inst)) - channel) <= 0.1 * channel]
            if len(partners) != 1:
                problems.append(f"{inst.getName()} faces no partner across a {CHANNEL_UM:g} um pin channel")
    for first in macros:
        for second in macros:
            if first.getId() < second.getId() and overlaps(first.getBBox(), second.getBBox()):
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    check("macro rows, orientation and pin channels", problems)
    return south, north


def physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP") or "DECAP" in master.getName()


def check_keepouts(block, south, north, dbu):
    problems = []
    halo = round(HALO_UM * dbu)
    keepouts = []
    for inst in south + north:
        box = inst.getBBox()
        keepouts.append((inst.getName(), odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))

    # Channels between facing macros, covered by a soft blockage each
    channels = []
    for row in (south, north):
        for west in row:
            for east in row:
                gap = east.getBBox().xMin() - west.getBBox().xMax()
                if 0 < gap <= 1.5 * CHANNEL_UM * dbu:
                    box = west.getBBox()
                    channels.append(odb.Rect(box.xMax(), box.yMin(), east.getBBox().xMin(), box.yMax()))
    if len(channels) != 10:
        problems.append(f"{len(channels)} pin channels, not 10")
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for channel in channels:
        if not any(b.xMin() <= channel.xMin() and b.xMax() >= channel.xMax() and b.yMin() <= channel.yMin() and b.yMax() >= channel.yMax() for b in soft):
            problems.append(f"the channel at x = {channel.xMin() / dbu:.2f} um has no soft blockage")

    # Skip fillers, taps and decaps, which fill every row of a final database
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical_only(master):
            continue
        box = inst.getBBox()
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                problems.append(f"{inst.getName()} lies inside the keep-out of {name}")
        if re.match(r"(BUF|HB|INV)", master.getName()):
            continue
        for channel in channels:
            if overlaps(box, channel):
                problems.append(f"{inst.getName()} ({master.getName()}) lies in a pin channel, which holds only buffers and inverters")
    check("macro keep-outs and channel contents", problems)


def port_side(bterm, die):
    box = bterm.getBBox()
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


def clock_track_problems(block, clock, clock_x, die, dbu):
    """clk within one M5 strap pitch of the center line, on a track clear of the straps"""
    layer = block.getDataBase().getTech().findLayer("M5")
    straps = sorted(
        (box.xMin(), box.xMax())
        for net_name in ("VDD", "VSS") if block.findNet(net_name)
        for swire in block.findNet(net_name).getSWires()
        for box in swire.getWires()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M5" and box.getDY() > box.getDX())
    lefts = sorted({left for left, right in straps})
    if len(lefts) < 3:
        return ["no M5 power straps found, so the clock track cannot be checked"]
    # Straps come in VDD and VSS pairs: the pitch is the step between
    # every other strap
    pitch = min(b - a for a, b in zip(lefts, lefts[2:]))
    problems = []
    offset = clock_x - die.xMax() / 2
    if abs(offset) > pitch:
        problems.append(f"clk lies {abs(offset) / dbu:.3f} um from the center of the south edge, "
                        f"more than the M5 strap pitch of {pitch / dbu:.2f} um")
    box = clock.getBBox()
    for left, right in straps:
        if box.xMin() - layer.getSpacing() < right and left < box.xMax() + layer.getSpacing():
            problems.append(f"clk's M5 track at x = {clock_x / dbu:.3f} um is within the M5 spacing of a strap "
                            f"at {left / dbu:.3f} to {right / dbu:.3f} um")
    return problems


def check_pins(block, die, south, north, dbu):
    problems = []
    field_x = min(inst.getBBox().xMin() for inst in south + north)
    band = (max(inst.getBBox().yMax() for inst in south), min(inst.getBBox().yMin() for inst in north))
    clock = block.findBTerm("clk")
    clock_x = center(clock.getBBox())[0] if clock else None
    if clock is None or port_side(clock, die) != "south":
        problems.append("clk is not on the south edge")
    else:
        problems += clock_track_problems(block, clock, clock_x, die, dbu)
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or name == "clk":
            continue
        side = port_side(bterm, die)
        x, y = center(bterm.getBBox())
        if name.startswith("in_"):
            if side != "west":
                problems.append(f"{name} is on the {side} edge, not the west")
        elif name.startswith("out_"):
            if side != "east" or not band[0] <= y <= band[1]:
                problems.append(f"{name} is not on the east edge between the macro rows")
        elif name.startswith("cfg_") or name == "rst_n":
            if side != "north" or x > field_x:
                problems.append(f"{name} is not on the north edge over the west region")
        elif name.startswith("scan_"):
            if side != "south" or clock_x is None or x >= clock_x:
                problems.append(f"{name} is not on the south edge west of clk")
        else:
            problems.append(f"{name} belongs to no interface")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if LAYER_ORDER.index(box.getTechLayer().getName()) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
                    problems.append(f"{name} has a pin on {box.getTechLayer().getName()}")
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} if bterm else set()
        if layers != {"M9"}:
            problems.append(f"the {net_name} pins are on {sorted(layers) or 'no layer'}, not M9")
    check("pin sides and layers", problems)


# Follow a net through buffers to the next scan input or scan output port
def next_in_chain(net, visited):
    stack = [net]
    while stack:
        net = stack.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                return bterm
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                return inst
            if re.match(r"(BUF|HB)", master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        stack.append(output.getNet())
    return None


def check_chains(block):
    problems = []
    flops = [inst for inst in block.getInsts() if re.match(r"(SDF|DFF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    problems += [f"{name} is not a scan flop" for name in plain]
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            continue
        net, visited, length = start.getNet(), set(), 0
        while True:
            step = next_in_chain(net, visited)
            if step is None:
                problems.append(f"chain {chain} breaks after {length} flops")
                break
            if isinstance(step, odb.dbBTerm):
                if step.getName() != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {step.getName()}")
                break
            if step.getId() in seen:
                problems.append(f"chain {chain} reaches {step.getName()} a second time")
                break
            seen.add(step.getId())
            length += 1
            net = step.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} ends at {step.getName()}, whose QN is open")
                break
        lengths.append(length)
    missing = len(flops) - len(seen)
    if missing:
        problems.append(f"{missing} scan flops are in no chain")
    if lengths:
        print(f"     chain lengths {' '.join(str(length) for length in lengths)}")
        if max(lengths) - min(lengths) > max(1, 0.01 * max(lengths)):
            problems.append(f"chain lengths differ by {max(lengths) - min(lengths)}")
    check(f"{CHAINS} scan chains of near-equal length", problems)


def check_layers():
    problems = []
    for name in ("FLOW_SIGNAL_LAYERS", "FLOW_CLOCK_LAYERS"):
        value = os.environ.get(name)
        if not value or "-" not in value:
            problems.append(f"{name} is not set as a layer range")
            continue
        bottom, top = value.split("-")
        if top not in LAYER_ORDER or LAYER_ORDER.index(top) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
            problems.append(f"{name} = {value} reaches above {TOP_SIGNAL_LAYER}")
    check("signal routing layers M1 to M7", problems)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py DATABASE")
    db, block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    check_utilization(block, core, dbu)
    south, north = check_macros(block, core, dbu)
    check_keepouts(block, south, north, dbu)
    check_pins(block, die, south, north, dbu)
    check_chains(block)
    check_layers()
    if failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
