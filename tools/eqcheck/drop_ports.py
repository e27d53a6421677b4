#!/usr/bin/env python3
import re
import sys


def drop_ports(text, top, names):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_ports: no module {top}")
    close = text.index(");", start.end())
    ports = [port.strip() for port in text[start.end():close].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    body = text[close + 2:]
    for name in names:
        body, count = re.subn(r"^(\s*)output(\s[^;]*\b" + re.escape(name) + r"\s*;)", r"\1wire\2", body, count=1,
                              flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text[:start.end()] + kept + ");" + body


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST OUT TOP PORT..")
    source, target, top, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as out:
        out.write(drop_ports(text, top, names))


if __name__ == "__main__":
    main()
