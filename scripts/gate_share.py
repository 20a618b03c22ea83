#!/usr/bin/env python3
"""Open share of each clock-gate class in one bench run, with the registers behind it from a gate report."""
import argparse
import re
import sys


def gate_class(path):
    name = re.sub(r"^.*?\.dut\.", "", path)
    name = re.sub(r"\.u_probe$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_flops(report):
    flops = {}
    for line in open(report):
        fields = line.split()
        if len(fields) == 6 and fields[1].isdigit() and fields[2].isdigit():
            flops[fields[0]] = int(fields[2])
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--gates", help="clock-gate report of a layout, for the registers of each class")
    parser.add_argument("--flop-uw", type=float, default=1.9, help="power of one clocked flop in uW")
    args = parser.parse_args()

    classes = {}
    for line in open(args.log):
        if not line.startswith("GATE_OPEN "):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"gate_share: unparsed line: {line.strip()}")
        opened, cycles = int(fields[2]), int(fields[3])
        if cycles == 0:
            sys.exit(f"gate_share: no cycles counted at {fields[1]}")
        entry = classes.setdefault(gate_class(fields[1]), [0, 0, 0])
        entry[0] += 1
        entry[1] += opened
        entry[2] += cycles
    if not classes:
        sys.exit("gate_share: no GATE_OPEN line in the log")

    flops = read_flops(args.gates) if args.gates else {}
    print(f"{'class':52} {'gates':>5} {'open %':>7} {'flops':>6} {'uW':>7}")
    total = 0.0
    for name in sorted(classes):
        count, opened, cycles = classes[name]
        share = opened / cycles
        row = f"{name:52} {count:5d} {100 * share:7.2f}"
        if name in flops:
            power = flops[name] * share * args.flop_uw
            total += power
            row += f" {flops[name]:6d} {power:7.1f}"
        print(row)
    if flops:
        print(f"clocked flops behind gates at {args.flop_uw} uW each: {total / 1000:.3f} mW (estimate)")


if __name__ == "__main__":
    main()
