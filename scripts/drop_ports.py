#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into internal wires, for an equivalence check
whose reference leaves those outputs out (scan outputs added in layout)."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN.v OUT.v TOP PORT [PORT ...]")
    source, target, top = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()
    match = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit("drop_ports: module %s not found in %s" % (top, source))
    names = [name.strip() for name in match.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_ports: no port %s in %s" % (", ".join(sorted(missing)), top))
    kept = ", ".join(name for name in names if name not in ports)
    header = "module %s(%s);" % (top, kept)
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body, count=1)
        if count != 1:
            sys.exit("drop_ports: %s is not an output of %s" % (port, top))
    open(target, "w").write(text[:match.start()] + header + body + text[body_end:])


main()
