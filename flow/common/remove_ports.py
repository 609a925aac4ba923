#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
header = re.search(r"module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {arguments.top} in {arguments.netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
for port in arguments.port:
    if port not in ports:
        sys.exit(f"{port} is not a port of {arguments.top}")
kept = [name for name in ports if name not in arguments.port]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in arguments.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")

open(arguments.output, "w").write(text)
