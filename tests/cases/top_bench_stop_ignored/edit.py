#!/usr/bin/env python3
# deliberately bad trk_group, in which engine 1 ignores every stop
import sys

source, target = sys.argv[1:3]
text = open(source).read()
stops = [".first_stop    (first_hit & slot_stop[slot_pointer]),", ".second_stop   (second_hit & slot_stop[~slot_pointer]),"]
for stop in stops:
    if text.count(stop) != 1:
        sys.exit(f"{source}: no single connection {stop}")
    text = text.replace(stop, stop.replace("]),", "] & (e == 0)),"))
open(target, "w").write(text)
