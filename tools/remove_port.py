"""Copies a netlist from stdin to stdout with one port of its top made an inner wire."""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header[1].split(",")]
if port not in names:
    sys.exit(f"{port} is not a port of the top")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{port}\s*;", lambda match: f"wire {match[1] or ''}{port};", text, count=1)
if not count:
    sys.exit(f"no output declaration of {port}")
sys.stdout.write(text)
