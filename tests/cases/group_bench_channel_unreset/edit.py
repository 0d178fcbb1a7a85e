#!/usr/bin/env python3
# deliberately bad trk_group, whose ev_chan keeps its value through rst_n
import sys

source, target = sys.argv[1:3]
text = open(source).read()
clear = "      ev_chan <= '0;\n"
if text.count(clear) != 1:
    sys.exit(f"{source}: no single reset of ev_chan")
open(target, "w").write(text.replace(clear, ""))
