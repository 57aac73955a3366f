#!/usr/bin/env python3
# Faulty decision files for the bench's decision check

import os
import shutil
import sys

# variant, whether the check must pass, and the message that a failure must print
VARIANTS = (
    ("one_wrong", False, "decision check: 1 wrong decisions under the best turn"),
    ("mirrored", False, "wrong decisions under the best turn"),
    ("past_end", False, "before the window of cycles"),
    ("no_file", False, "cannot open"),
    ("turned", True, ""),
)


def rails(word):
    return [((word >> (8 * r)) & 0xFF) - (256 if (word >> (8 * r)) & 0x80 else 0) for r in range(4)]


def pack(values):
    word = 0
    for r, value in enumerate(values):
        word |= (value & 0xFF) << (8 * r)
    return word


def turn(values):
    """Both polarizations turned by 90 degrees, which the check must accept."""
    xi, xq, yi, yq = values
    return [-xq, xi, -yq, yi]


def mirror(values):
    """Both polarizations conjugated, which no turn undoes."""
    xi, xq, yi, yq = values
    return [xi, -xq, yi, -yq]


def neighbour(values):
    """XI moved to the next level, a single wrong decision."""
    xi = values[0]
    return [xi - 64 if xi > 0 else xi + 64] + values[1:]


def rewrite(lines, variant):
    out = []
    data = [n for n, line in enumerate(lines) if line[0].isdigit()]
    middle = data[len(data) // 2]
    for n, line in enumerate(lines):
        fields = line.split()
        if variant == "past_end" and fields[0] == "window":
            fields[2] = str(int(fields[2]) + 100)
            line = " ".join(fields) + "\n"
        elif line[0].isdigit():
            values = rails(int(fields[1], 16))
            if variant == "turned":
                values = turn(values)
            elif variant == "mirrored":
                values = mirror(values)
            elif variant == "one_wrong" and n == middle:
                values = neighbour(values)
            line = f"{fields[0]} {pack(values):08x}\n"
        out.append(line)
    return out


def main(argv):
    if len(argv) != 4:
        print("usage: break_decisions.py CASES TEST OUTDIR")
        return 2
    cases, test, outdir = argv[1:]
    with open(os.path.join(cases, test, "decisions.txt")) as handle:
        lines = handle.readlines()
    for variant, passes, message in VARIANTS:
        folder = os.path.join(outdir, variant, test)
        shutil.copytree(os.path.join(cases, test), folder)
        if variant == "no_file":
            os.remove(os.path.join(folder, "decisions.txt"))
        else:
            with open(os.path.join(folder, "decisions.txt"), "w") as handle:
                handle.writelines(rewrite(lines, variant))
        print(f"{variant} {'pass' if passes else 'fail'} {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
