#!/usr/bin/env python3
# ------------------------------------------------------------------
# revb_report_broken.py   sign-off report with too many moved cells
# ------------------------------------------------------------------

import json
import sys
from pathlib import Path

revb, base, output = (Path(argument) for argument in sys.argv[1:4])
report = json.loads(revb.read_text())
placed = json.loads(base.read_text())["figures"]["placed_cells"]
placed = placed["value"] if isinstance(placed, dict) else placed

# One cell more than 2% of the base's placed cells, as moved cells
added = report["figures"]["cells_added"]
added = added["value"] if isinstance(added, dict) else added
moved = int(0.02 * placed) + 1 - added
report["figures"]["cells_moved"] = moved
output.write_text(json.dumps(report))
print(f"cells_moved set to {moved} of {placed} placed cells")
