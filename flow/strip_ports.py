#!/usr/bin/env python3
"""Turn output ports of a flat structural Verilog netlist into inner wires."""

import argparse
import re
import sys


def strip(text, names):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise ValueError("no such port: " + ", ".join(missing))
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text)
        if count != 1:
            raise ValueError(f"port {name} is not declared once as an output")
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args(argv)
    try:
        with open(args.netlist) as source:
            text = strip(source.read(), args.port)
    except (OSError, ValueError) as error:
        print(f"strip_ports: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
