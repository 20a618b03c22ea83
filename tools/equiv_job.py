#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_128x64"]
CLOCKS = ["clk_core", "cfg_clk"]
SCAN_OUTPUTS = ["scan_out"]


def libraries():
    found = []
    for vt in ("LVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    found += [LIB_DIR / f"{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in found if not path.is_file()]
    if missing or len(found) != 14:
        sys.exit(f"equiv: libraries missing: {missing or 'the ASAP7 NLDM folder'}")
    return [str(path) for path in found]


def without_ports(text, names):
    """The netlist with the named outputs turned into inner wires."""
    header = re.search(r"\bmodule\s+awsb\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv: no module awsb in the netlist")
    ports = [port.strip() for port in header[1].split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit(f"equiv: the netlist lacks some of the ports {names}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){name}\s*;", rf"wire \g<1>{name};", text)
        if count != 1:
            sys.exit(f"equiv: no single output declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove a placed netlist equal to the RTL, with scan held off.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ct-depth", default="32")
    parser.add_argument("--threads", default="3")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = Path(args.out).resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages")
    netlist = Path(args.netlist).resolve().read_text()
    (inputs / "net.v").write_text(without_ports(netlist, SCAN_OUTPUTS))
    rtl = [str(Path(path).resolve()) for path in args.rtl]
    libs = libraries()

    # REFERENCE
    reference = ["gatesyn", "ref", "--top", "awsb", "-G", f"CT_DEPTH={args.ct_depth}", "--threads", args.threads,
                 "-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt")]
    reference += [word for port in SCAN_OUTPUTS for word in ("--remove-port", port)]
    reference += [word for lib in libs for word in ("--lib", lib)]
    subprocess.run(reference + rtl, check=True)

    # An x, an undriven net or a case pragma of the reference may take any value in the netlist.
    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    if loose:
        print(f"equiv: the reference has {', '.join(loose)}, so its x may take any value")

    # JOB
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'awsb'",
        "verilog_design2_top: 'awsb'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # PROOF
    # Only exit 0 is a proof: 1 is a difference, 2 no answer, and higher codes a refused input.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equiv: eqcheck exit {result.returncode}" + ("" if result.returncode else ", proved"))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
