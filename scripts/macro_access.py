#!/usr/bin/env python3
"""Reads and writes per cycle of each macro kind at the workload, and reads whose data is not captured."""
import argparse
import os
import re
import shlex
import subprocess
import sys

KINDS = [
    ("256x128", "data banks"),
    ("256x32", "line CRC"),
    ("64x64", "pointer table"),
    ("128x64", "log staging"),
]
MONITOR = "tests/access/awsb_access_monitor.sv"


def fail(message):
    print(f"ACCESS FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="the testbench's files, in its order")
    parser.add_argument("--sim", required=True, help="simulator command line, four-state")
    parser.add_argument("--work", required=True)
    parser.add_argument("--dut", default="awsb_tb.dut", help="hierarchical path of the design")
    parser.add_argument("--period", default="0.909", help="clk_core period in ns")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # RUN
    files = args.files + [MONITOR]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {missing[0]}")
    list_file = os.path.join(args.work, "files.f")
    with open(list_file, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(args.sim) + [f"+define+ACCESS_DUT={args.dut}", "-f", list_file,
                                       "--top", "awsb_tb", "--top", "awsb_access_monitor",
                                       "+test=workload", f"+period_ns={args.period}"]
    log = os.path.join(args.work, "sim.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {args.timeout} s (see {log})")
    text = open(log).read()
    verdicts = re.findall(r"^BENCH (\w+)", text, re.M)
    if result.returncode != 0 or verdicts[-1:] != ["PASS"]:
        fail(f"the workload run failed: exit {result.returncode}, "
             f"last verdict {verdicts[-1] if verdicts else 'none'} (see {log})")

    # COUNTS
    macros = [dict(zip(("name", "kind"), found[:2]), **{key: int(value) for key, value in re.findall(r"(\w+) (\d+)", found[2])})
              for found in re.findall(r"^ACCESS macro (\S+) kind (\S+) (.*)$", text, re.M)]
    readers = {name: (int(total), int(window)) for name, total, window in
               re.findall(r"^ACCESS reader (.+?) total (\d+) window (\d+)$", text, re.M)}
    window = re.search(r"^ACCESS cycles (\d+) window (-?\d+) (-?\d+)$", text, re.M)
    if not macros or window is None:
        fail(f"the monitor printed no counts (see {log})")
    cycles, first, last = map(int, window.groups())
    if first < 0:
        span, field = cycles, ""
        where = f"whole run of {cycles} cycles (no traffic at the ports)"
    else:
        span, field = last - first + 1, "window_"
        where = f"cycles {first} to {last} of {cycles}, first to last handshake at the ports ({span} cycles)"

    # REPORT
    lines = [f"Workload run, {where}. Accesses are summed over the macros of a kind.", "",
             f"{'kind':<8} {'use':<14} {'macros':>6} {'reads':>7} {'writes':>7} {'reads/cycle':>11} "
             f"{'writes/cycle':>12} {'not captured':>12}"]
    whole = ["", f"Whole run ({cycles} cycles)"]
    errors = []
    for kind, use in KINDS:
        group = [macro for macro in macros if macro["kind"] == kind]
        reads = sum(macro[f"{field}reads"] for macro in group)
        writes = sum(macro[f"{field}writes"] for macro in group)
        lost = sum(macro[f"{field}uncaptured"] for macro in group)
        lines.append(f"{kind:<8} {use:<14} {len(group):>6} {reads:>7} {writes:>7} {reads / span:>11.4f} "
                     f"{writes / span:>12.4f} {lost:>12}")
        run_reads = sum(macro["reads"] for macro in group)
        run_writes = sum(macro["writes"] for macro in group)
        whole.append(f"{kind:<8} {use:<14} {len(group):>6} {run_reads:>7} {run_writes:>7} "
                     f"{run_reads / cycles:>11.4f} {run_writes / cycles:>12.4f}")
        if not group:
            errors.append(f"no macro of kind {kind} was monitored")
        elif reads + writes == 0:
            errors.append(f"the {kind} macros ({use}) show no access")
    lines += whole if field else []
    lines += ["", "Reads by reader (pointer words and bank lines)"]
    index = 1 if field else 0
    lines += [f"  {name:<28} {counts[index]:>7}" for name, counts in sorted(readers.items())]

    unknown = [macro for macro in macros if macro["unknown"]]
    uncaptured = [macro for macro in macros if macro["uncaptured"]]
    lines += [""] + [f"unknown control on {macro['name']} in {macro['unknown']} cycles" for macro in unknown]
    lines += [f"{macro['uncaptured']} reads of {macro['name']} not captured" for macro in uncaptured]
    lines += re.findall(r"^ACCESS uncaptured .*$", text, re.M)
    if unknown:
        errors.append(f"{len(unknown)} macros had an unknown control (see {log})")

    report = "\n".join(lines).rstrip() + "\n"
    open(os.path.join(args.work, "access.rpt"), "w").write(report)
    print(report, end="")
    if errors:
        fail("; ".join(errors))
    print(f"ACCESS PASS {len(macros)} macros")


if __name__ == "__main__":
    main()
