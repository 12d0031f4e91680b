#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the shift simulation's inputs.

usage: scan_shift.py NETLIST OUT_DIR CELL_MODEL_DIR MACRO_MODEL_DIR BENCH [RING_CHAIN]
"""

import glob
import os
import re
import sys

NAME = "scan-shift"


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tokens = tokens_of(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' but read '{token}' near token {position}")
        position += 1
        return token

    def net_name():
        name = take()
        if name.startswith("\\"):
            name = name[1:]
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            name = f"{name}[{index}]"
        return name

    def expression():
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            take("{")
            nets = [net_name()]
            while tokens[position] == ",":
                take(",")
                nets.append(net_name())
            take("}")
            return nets
        return [net_name()]

    take("module")
    top = take()
    take("(")
    while take() != ")":
        pass
    take(";")

    ports = {}
    instances = []
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "wire"):
            width = 1
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = high - low + 1
            names = [take()]
            while tokens[position] == ",":
                take(",")
                names.append(take())
            take(";")
            if keyword != "wire":
                for name in names:
                    ports[name.lstrip("\\")] = (keyword, width)
            continue
        if keyword == "assign":
            left = net_name()
            take("=")
            right = net_name()
            take(";")
            instances.append(("assign", f"assign {left}", {"A": [right], "Y": [left]}))
            continue
        if not re.match(r"[A-Za-z_]", keyword):
            fail(f"{path}: unexpected '{keyword}' near token {position}")
        master = keyword
        name = take().lstrip("\\")
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression()
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        instances.append((master, name, pins))
    return top, ports, instances


def main():
    if len(sys.argv) not in (6, 7):
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    netlist, out_dir, cell_dir, macro_dir, bench = sys.argv[1:6]
    ring_chain = int(sys.argv[6]) if len(sys.argv) == 7 else 7
    os.makedirs(out_dir, exist_ok=True)

    top, ports, instances = read_netlist(netlist)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{netlist} has no scan_in or scan_out port")
    chains = ports["scan_in"][1]

    # loads of each net that a chain can pass through
    loads = {}
    registers = 0
    for master, name, pins in instances:
        if master.startswith("SDF"):
            registers += 1
            for net in pins.get("SI", []):
                loads.setdefault(net, []).append(("register", name, pins))
        elif re.match(r"(BUF|HB|INV|CKINV|assign)", master):
            inverting = master.startswith(("INV", "CKINV"))
            for net in pins.get("A", []):
                loads.setdefault(net, []).append(("buffer", inverting, pins))

    # every scan input or output reached from a net, through buffers
    def next_stops(net, inverted=0, depth=0):
        if depth > 64:
            fail(f"buffer tree deeper than 64 from net {net}")
        stops = []
        if net.startswith("scan_out["):
            stops.append(("port", net, inverted))
        for kind, detail, pins in loads.get(net, []):
            if kind == "register":
                stops.append(("register", detail, inverted))
            else:
                for output in pins.get("Y", []):
                    stops.extend(next_stops(output, inverted ^ detail, depth + 1))
        return stops

    by_name = {name: pins for master, name, pins in instances}
    lengths = []
    inversions = []
    seen = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = f"scan_in[{chain}]" if length == 0 else f"register {length} ({previous})"
                fail(f"chain {chain} has {len(stops)} scan loads after {where}")
            kind, detail, link_inverted = stops[0]
            inverted ^= link_inverted
            if kind == "port":
                if detail != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {detail}")
                break
            if detail in seen:
                fail(f"chain {chain} reaches register {detail} a second time")
            seen.add(detail)
            previous = detail
            length += 1
            inverted ^= 1
            outputs = by_name[detail].get("QN", [])
            if len(outputs) != 1:
                fail(f"register {detail} of chain {chain} has no QN net")
            net = outputs[0]
        lengths.append(length)
        inversions.append(inverted)
        clock = "ring_clk" if chain == ring_chain else "clk"
        plural = "" if length == 1 else "s"
        polarity = "inverted" if inverted else "as shifted in"
        print(f"chain {chain} on {clock}: {length} register{plural}, scan_out is scan_in {polarity}")
    print(f"{sum(lengths)} of {registers} scan registers are on a chain")

    # cell models: the kit's models are for the regular threshold, and the
    # other flavours are copies under their own names
    models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not models:
        fail(f"no cell models in {cell_dir}")
    files = []
    known = set()
    for model in models:
        text = open(model).read()
        known.update(re.findall(r"^module\s+(\w+)", text, re.M))
        files.append(model)
        for flavour in ("L", "SL"):
            copy = os.path.join(out_dir, os.path.basename(model).replace("RVT", flavour + "VT"))
            renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
            with open(copy, "w") as handle:
                handle.write(f"// written by scripts/scan_shift.py from {model}\n")
                handle.write(renamed)
            known.update(re.findall(r"^module\s+(\w+)", renamed, re.M))
            files.append(copy)
    macro_models = sorted(glob.glob(os.path.join(macro_dir, "*.sv")))
    for model in macro_models:
        known.update(re.findall(r"^module\s+(\w+)", open(model).read(), re.M))
    missing = sorted({master for master, name, pins in instances if master != "assign" and master not in known})
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")

    # chain table and port wrapper for the bench
    generated = os.path.join(out_dir, "scan_chains.sv")
    with open(generated, "w") as handle:
        handle.write(f"// written by scripts/scan_shift.py from {netlist}\n\n")
        handle.write("package scan_chains_pkg;\n\n")
        handle.write(f"  localparam int CHAINS = {chains};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        ring = ", ".join("1" if chain == ring_chain else "0" for chain in range(chains))
        handle.write(f"  localparam bit RING [CHAINS] = '{{{ring}}};\n\n")
        handle.write("endpackage\n\n")
        handle.write("module scan_shift_dut (\n")
        handle.write("  input  logic clk,\n  input  logic ring_clk,\n")
        handle.write(f"  input  logic [{chains - 1}:0] scan_in,\n  output logic [{chains - 1}:0] scan_out\n);\n\n")
        held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
        connections = []
        for port, (direction, width) in ports.items():
            if port in ("clk", "ring_clk", "scan_in", "scan_out"):
                connections.append(f"    .{port} ({port})")
            elif direction == "input":
                connections.append(f"    .{port} ({width}'d{held.get(port, 0)})")
            else:
                connections.append(f"    .{port} ()")
        handle.write(f"  {top} u_netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    with open(os.path.join(out_dir, "files.f"), "w") as handle:
        for path in files + macro_models + [netlist, generated, bench]:
            handle.write(path + "\n")


if __name__ == "__main__":
    main()
