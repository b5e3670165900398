#!/usr/bin/env python3
import argparse
import re
import sys


def remove_port(text, port):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("remove_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_ports: no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The drivers stay and their nets keep the name, so a pad or an assign that drove the port
    # now drives a wire that nothing reads.
    declaration = re.compile(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", re.M)
    wire = re.compile(rf"^\s*wire\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", re.M)
    if len(declaration.findall(text)) != 1:
        sys.exit(f"remove_ports: {port} is not declared once as an output")
    if wire.search(text):
        return declaration.sub("", text)
    return declaration.sub(r"\1wire\2", text)


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit("remove_ports: the netlist must hold exactly one module")
    for port in args.ports:
        text = remove_port(text, port)
    open(args.copy, "w").write(text)


if __name__ == "__main__":
    main()
