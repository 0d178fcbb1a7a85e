#!/usr/bin/env python3
"""Turn an output port of a netlist's top module into a plain wire, for an equivalence job
whose reference leaves that port out (gatesyn ref --remove-port)."""
import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"no module {top} in {source}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"no port {port} on {top}")
ports.remove(port)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port}")
open(target, "w").write(text)
