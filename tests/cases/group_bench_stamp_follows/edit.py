#!/usr/bin/env python3
# deliberately bad trk_group, whose ev_stamp follows the record being drained between events
import sys

source, target = sys.argv[1:3]
text = open(source).read()
load = "        ev_stamp <= event_stamp;\n"
if text.count(load) != 1:
    sys.exit(f"{source}: no single load of ev_stamp")
text = text.replace(load, "")
text = text.replace("      ev_valid <= event_valid;\n", "      ev_valid <= event_valid;\n      ev_stamp <= event_stamp;\n", 1)
open(target, "w").write(text)
