#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

CHAINS = 12
MARGIN = 256


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# NETLIST

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    instances = {}
    aliases = {}
    loads = {}
    instance_pattern = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        word = statement.split(None, 1)[0]
        if word in ("module", "input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if word == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            aliases[target.strip()] = source.strip()
            continue
        match = instance_pattern.match(statement)
        if not match:
            fail(f"unparsed netlist statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return instances, aliases, loads


def net_class(aliases):
    # Nets joined by an assign are one net, named after its source.
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net
    members = {}
    for net in list(aliases):
        members.setdefault(root(net), set()).add(net)
    return root, members


# CHAIN TRACE

def trace_chain(chain, instances, loads, root, members):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master.startswith(("BUF", "CKBUF", "HB")) and pins.get("Y") and pins.get("A"):
            drivers[root(pins["Y"])] = root(pins["A"])

    def buffered_from(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net = drivers[net]
        return net

    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    flops = []
    latches = []
    inverters = 0
    net = root(port_in)
    visited = set()
    while True:
        ends = []
        pending = [(net, 0)]
        seen_nets = set()
        while pending:
            current, parity = pending.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            names = {current} | members.get(current, set())
            if port_out in names and current != root(port_in):
                ends.append(("port", None, parity))
            for alias in names:
                for name, pin in loads.get(alias, []):
                    master, pins = instances[name]
                    if master.startswith("SDF") and pin == "SI":
                        ends.append(("flop", name, parity))
                    elif master.startswith(("DLL", "DHL")) and pin == "D":
                        ends.append(("latch", name, parity))
                    elif master.startswith(("BUF", "CKBUF", "HB")) and pin == "A":
                        pending.append((root(pins["Y"]), parity))
                    elif master.startswith(("INV", "CKINV")) and pin == "A":
                        pending.append((root(pins["Y"]), parity ^ 1))
                    elif master.startswith("AND2") and pin in ("A", "B"):
                        # A scan output gate passes the chain while scan_mode, or a buffer of it, is high.
                        other = pins["B" if pin == "A" else "A"]
                        if buffered_from(root(other)) == root("scan_mode"):
                            pending.append((root(pins["Y"]), parity))
        if not ends:
            others = [port for port in members.get(net, set()) if port.startswith("scan_out[")]
            where = f"at {others[0]}" if others else f"at net {net}"
            return None, f"chain {chain} stops after {len(flops)} flops {where}"
        if len(ends) > 1:
            where = ", ".join(kind if name is None else name for kind, name, _ in ends[:4])
            return None, f"chain {chain} forks after {len(flops)} flops into {where}"
        kind, name, parity = ends[0]
        inverters += parity
        if kind == "port":
            break
        if name in visited:
            return None, f"chain {chain} loops at {name}"
        visited.add(name)
        master, pins = instances[name]
        if kind == "flop":
            flops.append(name)
            net = root(pins["QN"])
        else:
            latches.append(name)
            net = root(pins["Q"])
    # Every QN-only flop and every inverter on the path inverts the data once.
    return {"flops": flops, "latches": latches, "invert": (len(flops) + inverters) % 2}, None


def read_report(path):
    lengths = {}
    pattern = re.compile(r"^chain (\d+) length (\d+) ")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
            elif line.strip() and not line.startswith("cfg_clk segment"):
                fail(f"unparsed line in {path}: {line.strip()}")
    return lengths


# SIMULATION

def prepare_netlist(netlist, work):
    # The cell models exist in the regular threshold voltage only, and the flavours are functionally alike.
    copy = os.path.join(work, "netlist.v")
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_(?:SL|L|S|R)\b", "_ASAP7_75t_R", line))
    return copy


def cell_models(directory):
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    files.append(os.path.join(directory, "empty.v"))
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 2 or missing:
        fail(f"cell models not found in {directory}")
    return files


def simulate(args, netlist_copy, pattern_file, cycles):
    files = cell_models(args.cells)
    files += sorted(glob.glob("tb/macros/*.sv"))
    files.sort(key=lambda path: not path.endswith("awsb_fault_pkg.sv"))
    files += [netlist_copy, "tests/scan/awsb_scan_tb.sv"]
    list_file = os.path.join(args.work, "files.f")
    with open(list_file, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(args.sim) + ["-f", list_file, "--top", "awsb_scan_tb",
                                       f"+pattern={pattern_file}", f"+cycles={cycles}"]
    log = os.path.join(args.work, "sim.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        fail(f"the simulation exited with {result.returncode} (see {log})")
    samples = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("SCAN_OUT "):
                _, cycle, value = line.split()
                samples[int(cycle)] = value
            elif line.startswith("SCAN_DONE"):
                finished = True
    if not finished or len(samples) != cycles:
        fail(f"the simulation printed {len(samples)} of {cycles} cycles (see {log})")
    return samples


# CHECK

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain report of the stitching stage")
    parser.add_argument("--sim", required=True, help="simulator command line")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    report = args.chains or os.path.join(os.path.dirname(args.netlist), "reports", "scan_chains.txt")
    for path in (args.netlist, report):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    expected = read_report(report)
    if sorted(expected) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(expected)}, not 0 to {CHAINS - 1}")

    instances, aliases, loads = read_netlist(args.netlist)
    root, members = net_class(aliases)
    traces = {}
    errors = []
    for chain in range(CHAINS):
        trace, error = trace_chain(chain, instances, loads, root, members)
        if error:
            errors.append(error)
        else:
            traces[chain] = trace
    on_chains = {name for trace in traces.values() for name in trace["flops"]}
    off_chains = sorted(name for name, (master, _) in instances.items()
                        if master.startswith("SDF") and name not in on_chains)
    if off_chains and len(traces) == CHAINS:
        errors.append(f"{len(off_chains)} scan flops are on no chain, e.g. {off_chains[0]}")

    # The pattern goes in on every chain, including a broken one, so that each scan_out is judged.
    cycles = max(expected.values()) + MARGIN
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = os.path.join(args.work, "pattern.hex")
    with open(pattern_file, "w") as handle:
        handle.write("".join(f"{word:03x}\n" for word in pattern))
    samples = simulate(args, prepare_netlist(args.netlist, args.work), pattern_file, cycles)

    print(f"{'chain':>5} {'length':>6} {'traced':>6} {'latches':>7} {'invert':>6} {'seen':>6}  result")
    for chain in range(CHAINS):
        length = expected[chain]
        trace = traces.get(chain)
        out = [samples[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        given = [(word >> chain) & 1 for word in pattern]

        # Delay at which scan_out repeats scan_in, for the report only.
        seen = "-"
        for delay in range(cycles - MARGIN // 2):
            for invert in (0, 1):
                if all(out[cycle] == str(given[cycle - delay] ^ invert) for cycle in range(delay, cycles)):
                    seen = str(delay)
                    break
            if seen != "-":
                break

        problems = []
        if trace is None:
            problems.append("not traced")
            invert = 0
        else:
            invert = trace["invert"]
            if len(trace["flops"]) != length:
                problems.append(f"{len(trace['flops'])} flops in the netlist")
        wrong = [cycle for cycle in range(length, cycles) if out[cycle] != str(given[cycle - length] ^ invert)]
        if wrong:
            problems.append(f"{len(wrong)} of {cycles - length} bits wrong, first at cycle {wrong[0]}"
                            f" ({out[wrong[0]]})")
        traced = len(trace["flops"]) if trace else "-"
        latches = len(trace["latches"]) if trace else "-"
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        print(f"{chain:>5} {length:>6} {traced:>6} {latches:>7} {invert:>6} {seen:>6}  {result}")
        if problems:
            errors.append(f"chain {chain}: " + "; ".join(problems))

    if errors:
        for error in errors:
            print(f"error: {error}")
        fail(f"{len(errors)} errors in {args.netlist}")
    print(f"SCAN PASS {CHAINS} chains, {sum(expected.values())} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
