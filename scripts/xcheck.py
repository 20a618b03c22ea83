#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


def design_files(rtl_dir):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
    if rtl_dir:
        files = [os.path.join(rtl_dir, os.path.basename(path)) for path in files]
    return files


def model_files():
    macros = sorted(glob.glob("tb/macros/*.sv"))
    macros.sort(key=lambda path: not path.endswith("awsb_fault_pkg.sv"))
    if not macros:
        fail("no macro models in tb/macros")
    return macros


def netlist_files(netlist, cells, work):
    models = sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*.v")))
    models.append(os.path.join(cells, "empty.v"))
    if len(models) < 2 or not all(os.path.isfile(path) for path in models):
        fail(f"cell models not found in {cells}")

    # The cell models exist in the regular threshold voltage only, and the flavours are functionally alike.
    copy = os.path.join(work, "netlist.v")
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_(?:SL|L|S|R)\b", "_ASAP7_75t_R", line))
    return models + [copy]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command line, four-state")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--rtl-dir", help="folder that replaces rtl/ for the design's files")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail(f"missing {args.netlist}")
        design = netlist_files(args.netlist, args.cells, args.work)
    else:
        design = sorted(glob.glob("tb/cells/*.sv")) + design_files(args.rtl_dir)
    files = model_files() + design + ["tests/xcheck/awsb_xcheck_tb.sv"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {missing[0]}")

    list_file = os.path.join(args.work, "files.f")
    with open(list_file, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(args.sim) + ["-f", list_file, "--top", "awsb_xcheck_tb"]
    log = os.path.join(args.work, "sim.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {args.timeout} s (see {log})")

    lines = [line.rstrip() for line in open(log) if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    passed = bool(lines) and lines[-1].startswith("XCHECK PASS")
    if result.returncode != 0 or not passed:
        fail(f"{args.netlist or 'RTL'}: exit {result.returncode} (see {log})")


if __name__ == "__main__":
    main()
