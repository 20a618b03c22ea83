#!/usr/bin/env python3

import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def read_directions(liberty_files):
    """Output pins of every cell, from Liberty."""
    outputs = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    cell = match[1]
                    outputs.setdefault(cell, set())
                elif match := re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line):
                    pin = match[1]
                elif cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def parse(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    aliases = {}
    instances = []
    ports = set()
    for statement in re.sub(r"\bendmodule\b", ";", text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            body = statement.split(None, 1)[1]
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            names = (width[3] if width else body).replace(",", " ").split()
            for name in names:
                if width:
                    high, low = int(width[1]), int(width[2])
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
            continue
        if words[0] == "assign":
            match = re.match(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
            if match:
                aliases[match[1].strip()] = match[2].strip()
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        pins = {}
        for pin, net in PIN.findall(match[3]):
            net = (net or "").strip()
            if net.startswith("{"):
                # A bus pin: each bit gets a pin name of its own.
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        instances.append((match[1], match[2].lstrip("\\").strip(), pins))
    return instances, aliases, ports


def main():
    parser = argparse.ArgumentParser(description="Count registers by unit: hold multiplexers in front of D, clock gates, and the inverters behind QN with what they feed.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json", help="write the figures here as well")
    parser.add_argument("--groups", action="store_true", help="list the registers behind each kind of inverter load")
    args = parser.parse_args()

    outputs = read_directions(args.liberty)
    instances, aliases, ports = parse(Path(args.netlist).read_text())

    def resolve(net):
        seen = 0
        while net in aliases and seen < 50:
            net = aliases[net]
            seen += 1
        return net

    driver = {}
    loads = defaultdict(list)
    unknown_cells = set()
    for cell, name, pins in instances:
        if cell not in outputs:
            # Taps and fillers have no Liberty view and no signal pins.
            if not cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                unknown_cells.add(cell)
            continue
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            net = resolve(net)
            if pin in outputs[cell] or pin.split("[")[0] in outputs[cell]:
                driver[net] = (cell, name, pin)
            else:
                loads[net].append((cell, name, pin))
    if unknown_cells:
        sys.exit(f"register_report: no Liberty for {sorted(unknown_cells)}")
    output_ports = {resolve(port) for port in ports}

    def unit(name):
        return name.split(".", 1)[0] if "." in name else "top"

    def is_flop(cell):
        return cell.startswith(("DFF", "SDF"))

    def is_gate(cell):
        return cell.startswith("ICG")

    def is_inverter(cell):
        return cell.startswith("INV")

    def is_buffer(cell):
        return cell.startswith(("BUF", "HB"))

    inputs_of = {}
    output_of = {}
    instances = [instance for instance in instances if instance[0] in outputs]
    for cell, name, pins in instances:
        is_output = {pin: pin in outputs[cell] or pin.split("[")[0] in outputs[cell] for pin in pins}
        inputs_of[name] = [resolve(net) for pin, net in pins.items() if net and not is_output[pin]]
        output_of[name] = [resolve(net) for pin, net in pins.items() if net and is_output[pin]]

    def gate_behind(clock):
        source = driver.get(clock)
        while source and is_buffer(source[0]):
            source = driver.get(inputs_of[source[1]][0])
        return source if source and is_gate(source[0]) else None

    flops = Counter()
    hold_mux = Counter()
    gated = Counter()
    gates = Counter()
    inverters = Counter()
    feeds = defaultdict(Counter)
    groups = defaultdict(Counter)
    for cell, name, pins in instances:
        if is_gate(cell):
            gates[unit(name)] += 1
        if not is_flop(cell):
            continue
        owner = unit(name)
        flops[owner] += 1
        if gate_behind(resolve(pins.get("CLK", ""))):
            gated[owner] += 1

        # The flop's own output, straight or through one inverter, among the inputs of the cell in front of D.
        own = {resolve(pins[pin]) for pin in ("QN", "Q") if pins.get(pin)}
        inverted = set()
        for net in own:
            for load_cell, load_name, _ in loads.get(net, []):
                if is_inverter(load_cell):
                    inverted.update(output_of[load_name])
                    inverters[owner] += 1
                    for out in output_of[load_name]:
                        kinds = set()
                        if out in output_ports:
                            kinds.add("port")
                        for far_cell, far_name, far_pin in loads.get(out, []):
                            if is_flop(far_cell) and far_pin == "D":
                                kinds.add("flop D")
                            elif far_cell.startswith("fake"):
                                kinds.add("macro pin")
                            else:
                                kinds.add("logic")
                        kind = " + ".join(sorted(kinds)) or "nothing"
                        feeds[owner][kind] += 1
                        groups[kind][re.sub(r"\[\d+\]|\$.*$", "", name)] += 1
        front = driver.get(resolve(pins.get("D", "")))
        if front and not is_flop(front[0]) and set(inputs_of[front[1]]) & (own | inverted):
            hold_mux[owner] += 1

    units = sorted(flops, key=lambda owner: -flops[owner])
    print(f"{'unit':<16} {'flops':>7} {'hold mux':>9} {'gated':>7} {'gates':>6} {'QN inv':>7}")
    for owner in units:
        print(f"{owner:<16} {flops[owner]:>7} {hold_mux[owner]:>9} {gated[owner]:>7} {gates[owner]:>6} {inverters[owner]:>7}")
    total = sum(flops.values())
    print(f"{'total':<16} {total:>7} {sum(hold_mux.values()):>9} {sum(gated.values()):>7} {sum(gates.values()):>6} {sum(inverters.values()):>7}")
    print(f"flops behind a clock gate: {sum(gated.values())} of {total} ({100 * sum(gated.values()) / max(total, 1):.1f}%)")
    print()
    print("Inverters behind a flop output, by what they feed")
    kinds = Counter()
    for owner in units:
        kinds.update(feeds[owner])
    for kind, number in kinds.most_common():
        print(f"  {kind:<40} {number:>7}")
    if args.groups:
        for kind, registers in sorted(groups.items()):
            print()
            print(f"Registers whose inverter feeds {kind}")
            for register, number in registers.most_common():
                print(f"  {register:<60} {number:>6}")
    if args.json:
        figures = {
            "units": {owner: {"flops": flops[owner], "hold_mux": hold_mux[owner], "gated": gated[owner],
                              "gates": gates[owner], "qn_inverters": inverters[owner], "feeds": dict(feeds[owner])}
                      for owner in units},
            "flops": total, "hold_mux": sum(hold_mux.values()), "gated": sum(gated.values()),
            "gates": sum(gates.values()), "qn_inverters": sum(inverters.values()), "feeds": dict(kinds),
        }
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    if total == 0:
        sys.exit("register_report: no flops found")


if __name__ == "__main__":
    main()
