#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MACROS = {"fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_128x64"}
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
CELL = re.compile(r"\w+_ASAP7_75t_(\w+)")


def count(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    flavours, macros, unknown = Counter(), 0, []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        cell = words[0]
        if cell in MACROS:
            macros += 1
        elif (match := CELL.fullmatch(cell)) and match[1] in FLAVOURS:
            flavours[FLAVOURS[match[1]]] += 1
        else:
            unknown.append(cell)
    return flavours, macros, unknown


def main():
    parser = argparse.ArgumentParser(description="Count the threshold flavours of the standard cells in a netlist and hold SLVT to its share.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    flavours, macros, unknown = count(Path(args.netlist).read_text())
    if unknown:
        sys.exit(f"vt_mix: {len(unknown)} instances of cells that are neither ASAP7 cells nor macros, such as {sorted(set(unknown))[:5]}")
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"vt_mix: no standard cell found in {args.netlist}")

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"{name:8} {flavours[name]:8d} {100 * flavours[name] / total:6.2f}%")
    print(f"{'total':8} {total:8d}, besides {macros} macros")

    share = 100 * flavours["SLVT"] / total
    if share > args.max_slvt_pct:
        sys.exit(f"vt_mix: FAIL, SLVT is {share:.2f}% of cells, above {args.max_slvt_pct:g}%")
    print(f"vt_mix: PASS, SLVT is {share:.2f}% of cells, at most {args.max_slvt_pct:g}%")


if __name__ == "__main__":
    main()
