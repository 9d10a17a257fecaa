#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as kdb

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# WIDE STRAP
# A 6 um strap with a 2 um line 4 um beside it over 100 um, which TM2.bR forbids
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_wide_strap")
tm2 = layout.layer(134, 0)
top.shapes(tm2).insert(kdb.DBox(0.0, 0.0, 200.0, 6.0))
top.shapes(tm2).insert(kdb.DBox(50.0, 10.0, 150.0, 12.0))
layout.write(str(folder / "tm2_wide_strap.gds"))

# NO TOPMETAL2
# The same straps on TopMetal1 only
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_missing")
tm1 = layout.layer(126, 0)
top.shapes(tm1).insert(kdb.DBox(0.0, 0.0, 200.0, 6.0))
top.shapes(tm1).insert(kdb.DBox(50.0, 10.0, 150.0, 12.0))
layout.write(str(folder / "tm2_missing.gds"))
