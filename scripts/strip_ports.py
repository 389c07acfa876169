#!/usr/bin/env python3
"""Turn the named ports of a flat gate netlist into internal wires (stdin to stdout)."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
for name in names:
    header = re.sub(r",?\s*\b%s\b(?=\s*[,)]|\s*$)" % re.escape(name), "", header)
    header = header.replace("(,", "(")
body = text[header_end:]
for name in names:
    body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(name), r"wire \1%s;" % name, body)
sys.stdout.write(header + body)
