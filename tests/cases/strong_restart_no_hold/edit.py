#!/usr/bin/env python3
# deliberately bad loop engine, whose event queue takes a STRONG write while a service runs
import sys

source, target = sys.argv[1:3]
text = open(source).read()
hold = ".config_hold           (state != IDLE),"
if text.count(hold) != 1:
    sys.exit(f"{source}: no single hold of STRONG while the loop engine is busy")
open(target, "w").write(text.replace(hold, ".config_hold           (1'b0),"))
