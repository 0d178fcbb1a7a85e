#!/usr/bin/env python3
# deliberately bad loop engine, in which a known epoch exactly at E also makes a strong channel late
import sys

source, target = sys.argv[1:3]
text = open(source).read()
line = "late[j] = contribute[j] && lead_latest[j] < 0;"
if text.count(line) != 1:
    sys.exit(f"{source}: no single late flag assignment")
open(target, "w").write(text.replace(line, "late[j] = contribute[j] && lead_latest[j] <= 0;"))
