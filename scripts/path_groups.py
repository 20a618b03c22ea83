#!/usr/bin/env python3
"""Groups the endpoints of scripts/path_list.tcl by kind and prints one table row per group."""
import argparse
import csv
import sys

CRC_UNITS = ("u_crc", "crc_")


def is_port(name):
    return "/" not in name and "." not in name and "$" not in name


def kind(start, end):
    if is_port(start) and end.endswith("/ENA"):
        return "port input to clock-gate enable"
    if is_port(start):
        return "port input to register"
    if is_port(end):
        return "register to port output"
    if "u_macro" in start or "u_macro" in end:
        return "SRAM macro outputs and inputs"
    if end.endswith("/ENA"):
        return "clock-gate enable"
    text = start + " " + end
    if any(unit in text for unit in CRC_UNITS):
        return "CRC trees"
    for unit, label in (("u_conflict", "conflict table"), ("u_alloc", "allocator"),
                        ("u_ptr_table", "pointer table"), ("u_commit", "commit and drain control"),
                        ("u_drain", "commit and drain control"), ("u_replay", "replay"),
                        ("u_read", "read"), ("u_ingress", "ingress"), ("u_regs", "registers"),
                        ("u_reg_cdc", "registers")):
        if end.startswith(unit):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path_list")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ps")
    args = parser.parse_args()

    groups = {}
    with open(args.path_list) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows and args.below > 0:
        print("path_groups: the list is empty", file=sys.stderr)
    for row in rows:
        slack = float(row["slack"])
        if slack >= args.below:
            continue
        group = groups.setdefault(kind(row["start"], row["end"]), [])
        group.append((slack, int(row["levels"]), float(row["cell_ps"]), float(row["wire_ps"]), row["end"]))

    print(f"{'Group':34} {'Worst':>8} {'Ends':>5} {'Levels':>7} {'Wire':>6}  Worst end")
    for name, paths in sorted(groups.items(), key=lambda item: min(p[0] for p in item[1])):
        worst = min(paths)
        levels = f"{min(p[1] for p in paths)}-{max(p[1] for p in paths)}"
        cell = sum(p[2] for p in paths)
        wire = sum(p[3] for p in paths)
        share = 100.0 * wire / (cell + wire) if cell + wire > 0 else 0.0
        print(f"{name:34} {worst[0]:8.1f} {len(paths):5d} {levels:>7} {share:5.0f}%  {worst[4]}")


if __name__ == "__main__":
    main()
