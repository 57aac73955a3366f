# Simulation models for RTL and netlists

import gzip
import json
import os
import re
import subprocess
import sys


def environment(name):
    value = os.environ.get(name, "").split()
    if not value:
        sys.exit(f"FAIL {name} is not set; run this through make")
    return value


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gate_models.py OUT_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    platform = environment("FLOW_PLATFORM")[0]
    here = os.path.dirname(os.path.abspath(__file__))

    # Cell functions from the Liberty files that the flow maps to
    libs = environment("FLOW_LIBS")
    cells = os.path.join(out, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs) + f" write_verilog -noattr {cells}"
    print(f"reading {len(libs)} Liberty files for cell models")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(cells):
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit("FAIL yosys could not write the cell models")
    with open(cells) as handle:
        count = len(re.findall(r"^module ", handle.read(), re.M))
    print(f"wrote {count} cell models to {cells}")

    # Give the cells without logic empty modules
    physical = set()
    for lef in environment("FLOW_LEFS"):
        with open(lef) as handle:
            physical.update(re.findall(r"^MACRO\s+((?:TAPCELL|FILLER|DECAP)\S*)", handle.read(), re.M))
    empty = os.path.join(out, "physical.v")
    with open(empty, "w") as handle:
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n")
    print(f"wrote {len(physical)} empty modules for tap, filler and decap cells")

    # Give every clock gate of the kit the latch-and-AND model, since the
    # flow resizes the gates of the RTL
    gates = set()
    for lib in libs:
        with (gzip.open(lib, "rt") if lib.endswith(".gz") else open(lib)) as handle:
            gates.update(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", handle.read(), re.M))
    if not gates:
        sys.exit("FAIL no clock gate cell in the Liberty files")
    with open(os.path.join(here, "icg_model.v")) as handle:
        template = handle.read()
    if "module ICGx1_ASAP7_75t_R " not in template:
        sys.exit("FAIL icg_model.v does not define ICGx1_ASAP7_75t_R")
    icg = os.path.join(out, "icg.v")
    with open(icg, "w") as handle:
        for name in sorted(gates):
            handle.write(template.replace("module ICGx1_ASAP7_75t_R ", f"module {name} "))
    print(f"wrote {len(gates)} clock gate models to {icg}")

    # Copy the kit's SRAM models without their specify blocks, whose
    # edge-sensitive full paths Icarus cannot parse
    with open("design.json") as handle:
        macros = json.load(handle)["macros"]
    sram_models = []
    for macro in macros:
        source = os.path.join(platform, "verilog", f"{macro}.v")
        if not os.path.isfile(source):
            sys.exit(f"FAIL no kit model {source}")
        with open(source) as handle:
            text = handle.read()
        text, removed = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
        if removed != 1:
            sys.exit(f"FAIL expected one specify block in {source}, found {removed}")
        target = os.path.join(out, f"{macro}.v")
        with open(target, "w") as handle:
            handle.write(text)
        sram_models.append(target)
    print(f"copied {len(sram_models)} SRAM models")

    # List the files for netlist and RTL simulations. The RTL takes the
    # kit's clock gate, whose UDPs are defined in the INVBUF file.
    stdcell = os.path.join(platform, "verilog", "stdcell")
    kit = [os.path.join(stdcell, name) for name in ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    for path in kit:
        if not os.path.isfile(path):
            sys.exit(f"FAIL no kit model {path}")
    lists = {
        "netlist.f": [cells, empty, icg] + sram_models,
        "rtl.f": kit + sram_models,
    }
    for name, files in lists.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join(files) + "\n")
        print(f"wrote {os.path.join(out, name)}")


main()
