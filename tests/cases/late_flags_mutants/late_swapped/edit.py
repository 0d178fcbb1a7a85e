#!/usr/bin/env python3
# deliberately bad loop engine, whose record carries the first strong channel's late flag in bit 3
# and the second one's in bit 2
import sys

source, target = sys.argv[1:3]
text = open(source).read()
word = "{epoch_count, 10'd0, contribute, late, channel_generation}"
if text.count(word) != 1:
    sys.exit(f"{source}: no single record word 1")
open(target, "w").write(text.replace(word, "{epoch_count, 10'd0, contribute, late[0], late[1], channel_generation}"))
