#!/usr/bin/env python3
"""Write the quarter-wave cosine and sine tables into eq_sincos.sv."""

import math
import pathlib

BEGIN = "  // BEGIN GENERATED TABLES"
END = "  // END GENERATED TABLES"
AMPLITUDE = 511
POINTS = 1024


def entry(function, index):
    return math.floor(AMPLITUDE * function(2 * math.pi * index / POINTS) + 0.5)


def table(name, function):
    lines = [f"  function automatic logic [8:0] {name}(input logic [7:0] index);",
             "    case (index)"]
    for index in range(256):
        lines.append(f"      8'd{index}: {name} = 9'd{entry(function, index)};")
    lines += ["    endcase", "  endfunction"]
    return lines


def main():
    path = pathlib.Path(__file__).with_name("eq_sincos.sv")
    text = path.read_text().split("\n")
    start = text.index(BEGIN)
    stop = text.index(END)
    body = ["  // Written by gen_sincos_table.py, C[i] = floor(511 cos(2 pi i / 1024) + 0.5)"]
    body += table("cos_table", math.cos) + [""] + table("sin_table", math.sin)
    text[start + 1:stop] = body
    path.write_text("\n".join(text))
    print(f"wrote 2 x 256 entries into {path.name}")


if __name__ == "__main__":
    main()
