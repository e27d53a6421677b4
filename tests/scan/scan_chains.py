#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
FLAVOURS = ("L", "SL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_models(paths):
    cells = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, flags=re.S):
            name, ports, body = match.groups()
            ports = ports or ""
            directions = {}
            for kind, names in re.findall(r"\b(input|output)\s+([^;]*);", body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in ports.split(",") if port.strip()]
            cells[name] = [(port, directions.get(port, "input")) for port in order]
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, top):
    text = strip_comments(Path(path).read_text())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, flags=re.S)
    if not match:
        sys.exit(f"scan chains: no module {top} in {path}")
    body = match.group(1)
    instances = []
    aliases = {}
    statement = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", flags=re.S)
    for text_statement in body.split(";"):
        words = text_statement.strip()
        if words.startswith("assign"):
            left, right = words[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        if re.match(r"^(input|output|inout|wire|reg|supply[01])\b", words):
            continue
        found = statement.match(words)
        if not found:
            continue
        cell, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if net.strip() and "{" not in net:
                pins[pin] = net_name(net)
        instances.append((cell, net_name(name), pins))
    return instances, aliases


def rvt(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def trace(chain, instances, aliases, cells):
    drivers = {}
    for cell, name, pins in instances:
        directions = dict(cells.get(rvt(cell), []))
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                drivers[net] = (cell, name, pins)

    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    for _ in range(len(instances) + len(aliases) + 1):
        if net == start:
            return flops, inversions % 2
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        cell, name, pins = drivers[net]
        if SCAN_FLOP.match(cell):
            if pins.get("QN") != net or "SI" not in pins:
                raise ValueError(f"chain {chain}: {name} ({cell}) drives {net} from a pin other than QN")
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain}: {name} ({cell}) is neither a scan flop, a buffer nor an inverter")
    raise ValueError(f"chain {chain}: loop")


def wrappers(instances, cells):
    used = sorted({cell for cell, _, _ in instances})
    lines = []
    missing = []
    for cell in used:
        match = re.match(r"^(\w+)_ASAP7_75t_(L|SL)$", cell)
        if not match:
            continue
        model = rvt(cell)
        if model not in cells:
            missing.append(cell)
            continue
        ports = cells[model]
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {cell} ({names});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {model} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines), missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", default="alic")
    args = parser.parse_args()

    cells = read_models(args.models)
    instances, aliases = read_netlist(args.netlist, args.top)
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    text, missing = wrappers(instances, cells)
    (out_dir / "cells_vt.v").write_text(text)
    unknown = sorted({cell for cell, _, _ in instances if rvt(cell) not in cells})
    if missing:
        print("scan chains: no RVT model for " + ", ".join(missing), file=sys.stderr)

    lengths = []
    inverts = []
    failed = False
    for chain in range(CHAINS):
        try:
            flops, parity = trace(chain, instances, aliases, cells)
        except ValueError as error:
            print(f"scan chains: {error}", file=sys.stderr)
            failed = True
            flops, parity = [], 0
        lengths.append(len(flops))
        inverts.append(parity)
        print(f"chain {chain}: {len(flops)} flops, {'inverted' if parity else 'not inverted'} at scan_out")
    scan_flops = sum(1 for cell, _, _ in instances if SCAN_FLOP.match(cell))
    print(f"{sum(lengths)} of {scan_flops} scan flops on the chains, {len(instances)} instances")
    if unknown:
        print("cells without a model (macros come from their own models): " + ", ".join(unknown))

    header = [
        f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(str(n) for n in lengths)}}};",
        f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(str(p) for p in inverts)}}};",
        "",
    ]
    (out_dir / "scan_chains.svh").write_text("\n".join(header))

    if failed or missing or 0 in lengths or sum(lengths) != scan_flops:
        print("FAIL scan chains: the netlist does not hold eight complete chains", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
