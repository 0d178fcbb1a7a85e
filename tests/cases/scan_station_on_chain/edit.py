#!/usr/bin/env python3
# deliberately bad trk_group netlist, with the second flop of the reset station made a scan flop
# at the head of chain 0
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# the old head of chain 0 now shifts from the station
head = ".SCD(scan_in[0])"
if text.count(head) != 1:
    sys.exit(f"{source}: chain 0 has no single head flop")
text = text.replace(head, ".SCD(\\u_reset_sync.stage2 )")

# the station flop becomes a scan flop fed by scan_in[0]
station = re.search(r"sg13g2_dfrbpq_(\d) (\\u_reset_sync\.stage2\S*) +\(", text)
if not station:
    sys.exit(f"{source}: no reset station flop u_reset_sync.stage2")
text = text.replace(station.group(0),
                    f"sg13g2_sdfrbpq_{station.group(1)} {station.group(2)}  (.SCD(scan_in[0]),\n    .SCE(scan_en),\n    ", 1)
open(target, "w").write(text)
