#!/usr/bin/env python3
"""Tie the named inputs of a flat gate netlist low, as internal wires (stdin to stdout)."""
import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
body = text[header_end:]
for name in names:
    header = re.sub(r",?\s*\b%s\b(?=\s*[,)]|\s*$)" % re.escape(name), "", header)
    header = header.replace("(,", "(")
    body, count = re.subn(r"\binput\s+%s\s*;" % re.escape(name), "wire %s;\n  assign %s = 1'b0;" % (name, name), body)
    if count != 1:
        sys.exit("tie_ports: no one-bit input %s in the netlist" % name)
sys.stdout.write(header + body)
