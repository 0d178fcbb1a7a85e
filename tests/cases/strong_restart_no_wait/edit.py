#!/usr/bin/env python3
# deliberately bad loop engine, whose service that starts again no longer waits for valid views
import sys

source, target = sys.argv[1:3]
text = open(source).read()
wait = "if (views_ready || !lead_again) state <= SERVICE_CHOOSE;"
if text.count(wait) != 1:
    sys.exit(f"{source}: no single wait of a restart for valid views")
open(target, "w").write(text.replace(wait, "if (views_ready || !1'b0) state <= SERVICE_CHOOSE;"))
