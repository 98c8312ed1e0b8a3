#!/usr/bin/env python3
"""Drop output ports from a flat netlist, keeping their nets as wires."""

import re
import sys


def drop_ports(text, module, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_port: module {module} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_port: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py MODULE PORT[,PORT..] IN.v OUT.v")
    module, ports, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, module, ports.split(",")))
    print(f"drop_port: {ports} dropped from {module} in {target}")


if __name__ == "__main__":
    main()
