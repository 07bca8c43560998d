#!/usr/bin/env python3
# Layout with a strap on M8

import sys
from pathlib import Path

import klayout.db as kdb

output = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tests/gds_bad/bad.gds")
output.parent.mkdir(parents=True, exist_ok=True)

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("pibc_bad")

# Draw legal M7 and V6 shapes
top.shapes(layout.layer(70, 0)).insert(kdb.DBox(0.0, 0.0, 0.544, 20.0))
top.shapes(layout.layer(65, 0)).insert(kdb.DBox(0.1, 5.0, 0.132, 5.032))

# Draw the fault: a V7 cut and an M8 strap above the M7 strap
top.shapes(layout.layer(75, 0)).insert(kdb.DBox(0.256, 10.0, 0.288, 10.032))
top.shapes(layout.layer(80, 0)).insert(kdb.DBox(0.0, 9.8, 20.0, 10.2))

layout.write(str(output))
print(f"make_bad_gds: wrote {output} with one V7 cut and one M8 strap")
