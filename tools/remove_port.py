#!/usr/bin/env python3
"""Copy a flat gate netlist without one output port, for the equivalence check."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py NETLIST PORT COPY")
    source, port, target = sys.argv[1:]
    text = open(source).read()

    # Drop the port from the module's port list
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    header, count = re.subn(r",\s*\b%s\b" % re.escape(port), "", header)
    if not count:
        header, count = re.subn(r"\b%s\b\s*,\s*" % re.escape(port), "", header)
    if not count:
        sys.exit(f"remove_port.py: {port} is not in the port list of {source}")

    # Turn its declaration into a plain wire that nothing reads
    body, count = re.subn(r"^(\s*)output(\s.*\b%s\s*;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
    if count != 1:
        sys.exit(f"remove_port.py: found {count} declarations of {port} in {source}")

    open(target, "w").write(header + body)
    print(f"remove_port.py: wrote {target} without output {port}")


if __name__ == "__main__":
    main()
