#!/usr/bin/env python3
import re
import sys

# turns an output port of a structural netlist into a plain wire, for a check that compares without it
port = sys.argv[1]
text = sys.stdin.read()
text, declared = re.subn(rf"\boutput\s+(\[[^\]]+\]\s*)?{port}\s*;", rf"wire \1{port};", text, count=1)
head = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in head.group(1).split(",")]
if not declared or port not in ports:
    sys.exit(f"drop_port: no output port {port}")
ports.remove(port)
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
sys.stdout.write(text)
