#!/usr/bin/env python3
# deliberately bad trk_group, in which engine 1 drops a stop that waits in the older write slot
import sys

source, target = sys.argv[1:3]
text = open(source).read()
stop = ".first_stop    (first_hit & slot_stop[slot_pointer]),"
if text.count(stop) != 1:
    sys.exit(f"{source}: no single first_stop connection")
open(target, "w").write(text.replace(stop, ".first_stop    (first_hit & slot_stop[slot_pointer] & (e == 0)),"))
