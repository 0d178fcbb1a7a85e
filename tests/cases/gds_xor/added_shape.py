# deliberately changed layout: one 2 x 0.2 um box added on Metal4 (50/0) at the middle of the top cell
# python3 tests/cases/gds_xor/added_shape.py IN.gds OUT.gds [LAYER/DATATYPE], then compare IN.gds with OUT.gds
import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
layer, datatype = (int(v) for v in (sys.argv[3] if len(sys.argv) > 3 else "50/0").split("/"))
layout = kdb.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    sys.exit(f"{source} has {len(layout.top_cells())} top cells")
top = layout.top_cells()[0]
centre = top.dbbox().center()
top.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(centre.x - 1.0, centre.y - 0.1, centre.x + 1.0, centre.y + 0.1))
layout.write(target)
print(f"added a 2 x 0.2 um box on {layer}/{datatype} at ({centre.x:.3f}, {centre.y:.3f}) in {top.name}: {target}")
