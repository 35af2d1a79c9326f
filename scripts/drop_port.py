#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()
    head = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"drop_port: no module header in {source}")
    ports = [name.strip() for name in head.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_port: {source} has no port {port}")
    ports.remove(port)
    text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"drop_port: {source} does not declare {port} as an output")
    text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
