#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire: drop_output_port.py PORT IN OUT"""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{port} is not a port of {source}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
if not declaration.search(text):
    sys.exit(f"no output declaration of {port} in {source}")
text = declaration.sub(lambda match: "wire " + (match.group(1) or "") + port + ";", text, count=1)

open(target, "w").write(text)
