#!/usr/bin/env python3
"""Netlist port removal"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: remove_ports.py NETLIST OUT PORT..", file=sys.stderr)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    for port in ports:
        # Turn the output declaration into a wire
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            print(f"ports: FAIL no output declaration of {port}", file=sys.stderr)
            return 1

        # Take the port off the module header
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            print(f"ports: FAIL {port} is not in the module header", file=sys.stderr)
            return 1
        names.remove(port)
        text = text[: header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        print(f"ports: removed {port}")

    open(target, "w").write(text)
    print(f"ports: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
