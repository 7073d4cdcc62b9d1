#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_ports.py   Netlist copy with some output ports made wires
# ----------------------------------------------------------------------------
"""Copy a flat netlist, turning the named output ports of its top into wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", default="wpe")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(arguments.top), text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {arguments.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in arguments.port]
    new_header = f"module {arguments.top} (" + ",\n    ".join(kept) + ");"

    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    for port in arguments.port:
        declaration = re.compile(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        body, count = declaration.subn(lambda match: f"wire{match.group(1)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port}, expected 1")

    with open(arguments.copy, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
